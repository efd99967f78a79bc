# Tool commands of the ssw flow

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Placement and routing, which takes OpenROAD's Tcl
PNR := laypnr
PNR_RUN = $(PNR) -threads 8 -no_splash -exit

# Pictures, in OpenROAD's own GUI without a display
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Sign-off
SIGNOFF := signoff

# Fail a stage whose log shows a constraint that matched nothing
SDC_MISSES := STA-[0-9]+\] .*(not found|does nothing)|\[SDC-002\]
check_sdc_log = ! grep -E '$(SDC_MISSES)' $(1)

# Versions, for stamps and records
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>/dev/null | head -1; $(PNR) -version 2>/dev/null | head -1)

# laypnr's detailed routing options for a metal-only change: antennas cured
# by metal bridges alone, and no timing-driven repeaters
export ECO_ROUTE_OPTIONS := -bridge_antennas -no_timing

# laypnr's own settings, sourced by every stage that reads a saved database
export PNR_SETTINGS := tools/pnr_settings.tcl

# GDS merge, in KLayout's Python module
GDS_MERGE_RUN = $(or $(PYTHON_EXE),python3)
