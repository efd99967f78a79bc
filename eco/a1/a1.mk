# Revision A1 of the compact, a metal-only change of revision A0

# Keep the including Makefile's default goal
a1_default_goal := $(.DEFAULT_GOAL)

A0_BUILD := build/ssw_compact
A1_BUILD := build/ssw_compact_a1
A1_STAMPS := $(A1_BUILD)/stamps
A1_LOGS := $(A1_BUILD)/logs
A1_SRC := $(A1_BUILD)/src
A1_PATCHES := eco/a1/rtl.patch eco/a1/model.patch eco/a1/tb.patch
A1_PATCH := eco/a1/connections.patch
A1_ORIGINALS := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
A1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/a1/design.json"))["files"]))')
A1_LEVEL_SDC := constraints/ssw_correlated.sdc
A1_COMMON := flow/ssw/setup.tcl flow/ssw/spares.tcl $(FUNC_SDC) $(A1_LEVEL_SDC) $(PNR_SETTINGS)

.PHONY: a1 a1-sources a1-synth a1-derive a1-patch a1-route a1-final a1-hold-selftest signoff-a1 views-a1

# Revision A0's final layout, from its own level
ifneq ($(LEVEL),ssw_compact)
$(A0_BUILD)/6_final.odb $(A0_BUILD)/6_final.def: FORCE
	@$(MAKE) --no-print-directory LEVEL=ssw_compact $@
endif

# Copy the frozen RTL, model and testbench and apply the A1 patches to the
# copies
$(A1_STAMPS)/src.sha: FORCE
	$(call stamp,$@,$(A1_ORIGINALS) $(A1_PATCHES),patch -p1)
$(A1_SRC)/applied: $(A1_STAMPS)/src.sha
	@echo "== A1 sources"
	@rm -rf $(A1_SRC) && mkdir -p $(A1_SRC)
	@cp --parents $(A1_ORIGINALS) $(A1_SRC)/
	@for patch in $(A1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -r - -d $(A1_SRC) < $$patch > $(A1_SRC)/$$(basename $$patch).log \
	    || { cat $(A1_SRC)/$$(basename $$patch).log; echo "A1 sources: $$patch does not apply"; exit 1; }; \
	  grep -h '^patching file' $(A1_SRC)/$$(basename $$patch).log | sed "s|^|A1 sources: $$patch: |"; \
	done
	@touch $@

a1-sources: $(A1_SRC)/applied

# Synthesize the A1 RTL as A0's, for the equivalence of the final netlist
$(A1_STAMPS)/1_synth.sha: $(A1_SRC)/applied FORCE
	$(call stamp,$@,$(A1_RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC),$(SYNTH_RUN))
$(A1_BUILD)/1_synth.v: $(A1_STAMPS)/1_synth.sha
	@mkdir -p $(A1_LOGS) $(A1_BUILD)/1_synth
	@echo "== A1 1_synth"
	@$(SYNTH_RUN) $(A1_BUILD)/1_synth $(firstword $(FUNC_SDC)) $(A1_RTL_FILES) > $(A1_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(A1_LOGS)/1_synth.log; exit 1; }
	@$(call check_sdc_log,$(A1_LOGS)/1_synth.log) || { echo "A1 synthesis: a constraint failed or matched nothing"; exit 1; }
	@cp $(A1_BUILD)/1_synth/ssw.v $@
	@grep -E '^u_regs |^\(top\)' $(A1_BUILD)/1_synth/unit_cells.txt

a1-synth: $(A1_BUILD)/1_synth.v

# Run one A1 stage in the router and time it
define a1_stage
	@mkdir -p $(A1_LOGS)
	@echo "== A1 $(1)"
	@start=$$(date +%s); \
	  BUILD_DIR=$(A1_BUILD) A0_BUILD_DIR=$(A0_BUILD) LEVEL_SDC=$(A1_LEVEL_SDC) A1_PATCH=$(A1_PATCH) \
	    $(PNR_RUN) -log $(A1_LOGS)/$(1).log eco/a1/$(2).tcl > /dev/null \
	    || { grep -E '^(eco|route_changed):' $(A1_LOGS)/$(1).log; tail -10 $(A1_LOGS)/$(1).log; exit 1; }; \
	  grep -E '^(eco|timing|route_changed):|^tns' $(A1_LOGS)/$(1).log || true; \
	  echo "== A1 $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Derive the connection patch again from A0's final netlist and layout, and
# show that the committed one is the derived one
A1_DERIVE_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
a1-derive: $(A0_BUILD)/6_final.def
	@mkdir -p $(A1_BUILD) $(A1_LOGS)
	@python3 -B eco/a1/derive_patch.py --netlist $(A0_BUILD)/6_final.v --def $(A0_BUILD)/6_final.def \
	  $(addprefix --liberty ,$(A1_DERIVE_LIBS)) --avoid eco/a1/blocked_spares.txt --stage eco/a1/staged_nets.txt \
	  --output $(A1_BUILD)/connections.patch \
	  > $(A1_LOGS)/derive.log 2>&1 || { tail -20 $(A1_LOGS)/derive.log; exit 1; }
	@grep -E '^derive: (used|gates|clusters)' $(A1_LOGS)/derive.log || true
	@diff -u $(A1_PATCH) $(A1_BUILD)/connections.patch && echo "a1-derive: $(A1_PATCH) is the derived patch"

# Apply the connection patch to A0's final database and unroute the nets
# that it changes
$(A1_STAMPS)/8_1_patch.sha: $(A0_BUILD)/6_final.odb FORCE
	$(call stamp,$@,$< $(A1_PATCH) $(A1_COMMON) eco/a1/patch.tcl,$(PNR_RUN))
$(A1_BUILD)/8_1_patch.def: $(A1_STAMPS)/8_1_patch.sha
	$(call a1_stage,8_1_patch,patch)

a1-patch: $(A1_BUILD)/8_1_patch.def

# Hold every other wire as a special net, route the changed nets alone on
# Metal2 to Metal4, splice their wiring into the patched DEF, and prove every
# other wire and the layers from Metal5 up unchanged
$(A1_BUILD)/8_2_scratch.def: $(A1_BUILD)/8_1_patch.def $(A0_BUILD)/6_final.def eco/a1/hold_wires.py
	@echo "== A1 8_2_scratch"
	@python3 -B eco/a1/hold_wires.py hold --def $< --changed $(A1_BUILD)/8_1_changed.txt \
	  --base $(A0_BUILD)/6_final.def --out $@ > $(A1_LOGS)/8_2_scratch.log 2>&1 \
	  || { cat $(A1_LOGS)/8_2_scratch.log; rm -f $@; exit 1; }
	@tail -2 $(A1_LOGS)/8_2_scratch.log

$(A1_BUILD)/8_3_routed.def: $(A1_BUILD)/8_2_scratch.def eco/a1/route_changed.tcl $(A1_COMMON)
	@echo "== A1 8_3_route"
	@BUILD_DIR=$(A1_BUILD) A1_SCRATCH_DEF=$< A1_CHANGED=$(A1_BUILD)/8_1_changed.txt \
	  A1_ROUTE_DRC=$(A1_BUILD)/8_3_route_drc.rpt \
	  A1_ROUTED_DEF=$@ $(PNR_RUN) -log $(A1_LOGS)/8_3_route.log eco/a1/route_changed.tcl > /dev/null \
	  || { grep '^route_changed' $(A1_LOGS)/8_3_route.log; tail -5 $(A1_LOGS)/8_3_route.log; rm -f $@; exit 1; }
	@grep '^route_changed' $(A1_LOGS)/8_3_route.log

$(A1_BUILD)/8_4_route.def: $(A1_BUILD)/8_3_routed.def $(A1_BUILD)/8_1_patch.def $(A0_BUILD)/6_final.def $(A1_PATCH) eco/a1/hold_wires.py
	@echo "== A1 8_4_splice"
	@python3 -B eco/a1/hold_wires.py splice --def $(A1_BUILD)/8_1_patch.def --routed $< \
	  --changed $(A1_BUILD)/8_1_changed.txt --base $(A0_BUILD)/6_final.def --out $@.new
	@python3 -B eco/a1/hold_wires.py compare --before $(A1_BUILD)/8_1_patch.def --after $@.new \
	  --changed $(A1_BUILD)/8_1_changed.txt --base $(A0_BUILD)/6_final.def --patch $(A1_PATCH) \
	  --report $(A1_BUILD)/8_4_held_wires.rpt \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

a1-route: $(A1_BUILD)/8_4_route.def

# Final database, DEF and netlist, with timing on the extracted wires
$(A1_BUILD)/6_final.odb: $(A1_BUILD)/8_4_route.def eco/a1/final.tcl $(A1_COMMON)
	$(call a1_stage,6_final,final)

$(A1_BUILD)/6_final.def $(A1_BUILD)/6_final.v: $(A1_BUILD)/6_final.odb

a1-final: $(A1_BUILD)/6_final.odb

# GDS of the A1 layout
$(A1_BUILD)/6_final.gds: $(A1_BUILD)/6_final.odb $(FLOW)/merge_gds.py
	@echo "== A1 gds"
	@$(GDS_MERGE_RUN) $(FLOW)/merge_gds.py $(A1_BUILD)/6_final.def $@ > $(A1_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(A1_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(A1_LOGS)/6_gds.log

a1: $(A1_BUILD)/6_final.gds

# The floorplan check of A1 counts the spares used and left instead of
# requiring every one unused
A1_FLOORPLAN_CHECK_ARGS = $(filter-out --spares-unused,$(FLOORPLAN_CHECK_ARGS)) --spare-usage $(A1_BUILD)/spare_usage.txt

# Whole sign-off of A1 with its figures recorded, the project's own checks,
# its views, and its abstract against A0's. Every check runs, and the
# target fails if any of them did.
signoff-a1: $(A1_BUILD)/6_final.gds $(A1_BUILD)/1_synth.v
	@status=0; \
	  $(SIGNOFF) run signoff/ssw_compact_a1.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/ssw_compact_a1 || status=1; \
	  $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(A1_BUILD)/6_final.v CHECKS_DIR=build/checks_ssw_compact_a1 || status=1; \
	  $(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(A1_BUILD)/6_final.v XCHECK_DESIGN=eco/a1/design.json \
	    CHECKS_DIR=build/checks_ssw_compact_a1 || status=1; \
	  $(MAKE) --no-print-directory clock-gating GATING_NETLIST=$(A1_BUILD)/6_final.v CHECKS_DIR=build/checks_ssw_compact_a1 || status=1; \
	  $(MAKE) --no-print-directory measures FINAL_DEF=$(A1_BUILD)/6_final.def FLOORPLAN_DEF=$(A0_BUILD)/2_1_floorplan.def \
	    MEASURES_DIR=build/measures_ssw_compact_a1 || status=1; \
	  python3 scripts/check_floorplan.py --def $(A1_BUILD)/6_final.def --floorplan $(A0_BUILD)/2_1_floorplan.def --flow $(FLOW) \
	    $(A1_FLOORPLAN_CHECK_ARGS) || status=1; \
	  $(MAKE) --no-print-directory equiv-a1-final || status=1; \
	  $(MAKE) --no-print-directory records RECORD_RUN=build/signoff/ssw_compact_a1 RECORDS_DIR=build/records_ssw_compact_a1 || status=1; \
	  $(MAKE) --no-print-directory views-a1 || status=1; \
	  exit $$status

# A1's views, and its abstract against A0's
views-a1: $(A1_BUILD)/6_final.gds
	$(MAKE) --no-print-directory LEVEL=ssw_compact views
	$(call write_views,$(A1_BUILD),$(A1_LEVEL_SDC))
	$(MAKE) --no-print-directory compare-lef LEF_A=$(A0_BUILD)/views/ssw.lef LEF_B=$(A1_BUILD)/views/ssw.lef

# Show the wire comparison passing on a routed change, and failing on a
# moved held wire, on a changed net on Metal5 and on a changed net whose A0
# wiring used Metal5; and passing on a tapped net that keeps its A0 wiring
# and gains a branch, and failing on one whose Metal5 wire moved
A1_HOLD_CASES := tests/cases/eco_hold
A1_TAP_CASES := tests/cases/eco_tap
A1_TAP_COMPARE = python3 -B eco/a1/hold_wires.py compare --before $(A1_TAP_CASES)/patched.def \
  --changed $(A1_TAP_CASES)/changed.txt --base $(A1_TAP_CASES)/a0.def --patch $(A1_TAP_CASES)/connections.patch
a1-hold-selftest:
	@mkdir -p $(A1_BUILD)
	@$(A1_TAP_COMPARE) --after $(A1_TAP_CASES)/a1_tapped.def > $(A1_BUILD)/hold_case_tapped.log 2>&1 \
	  || { cat $(A1_BUILD)/hold_case_tapped.log; echo "a1-hold-selftest: the tapped net failed"; exit 1; }
	@echo "a1-hold-selftest: the tapped net passed"
	@$(A1_TAP_COMPARE) --after $(A1_TAP_CASES)/a1_tap_moved.def > $(A1_BUILD)/hold_case_tap_moved.log 2>&1; \
	  status=$$?; cat $(A1_BUILD)/hold_case_tap_moved.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL: tapped net .* does not keep its A0 wiring" $(A1_BUILD)/hold_case_tap_moved.log; then \
	    echo "a1-hold-selftest: a1_tap_moved was caught"; \
	  else \
	    echo "a1-hold-selftest: a1_tap_moved was not caught (exit $$status)"; exit 1; \
	  fi
	@$(A1_TAP_COMPARE) --after $(A1_TAP_CASES)/a1_tap_island.def > $(A1_BUILD)/hold_case_tap_island.log 2>&1; \
	  status=$$?; cat $(A1_BUILD)/hold_case_tap_island.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL: tapped net .* lands on A0 metal off its wiring at (926400 584300) on Metal2" \
	       $(A1_BUILD)/hold_case_tap_island.log; then \
	    echo "a1-hold-selftest: a1_tap_island was caught"; \
	  else \
	    echo "a1-hold-selftest: a1_tap_island was not caught (exit $$status)"; exit 1; \
	  fi
	@python3 -B eco/a1/hold_wires.py splice --def $(A1_TAP_CASES)/patched.def --routed $(A1_TAP_CASES)/routed_island.def \
	  --changed $(A1_TAP_CASES)/changed.txt --base $(A1_TAP_CASES)/a0.def --out $(A1_BUILD)/hold_case_joined.def \
	  > $(A1_BUILD)/hold_case_joined.log 2>&1 && $(A1_TAP_COMPARE) --after $(A1_BUILD)/hold_case_joined.def \
	  >> $(A1_BUILD)/hold_case_joined.log 2>&1 && grep -q "1 joins inside A0 metal" $(A1_BUILD)/hold_case_joined.log \
	  || { cat $(A1_BUILD)/hold_case_joined.log; echo "a1-hold-selftest: the branch on a patch was not joined"; exit 1; }
	@echo "a1-hold-selftest: the branch on a patch was joined inside the A0 metal and passed"
	@mkdir -p $(A1_BUILD)
	@python3 -B eco/a1/hold_wires.py compare --before $(A1_HOLD_CASES)/patched.def --after $(A1_HOLD_CASES)/a1_routed.def \
	  --changed $(A1_HOLD_CASES)/changed.txt > $(A1_BUILD)/hold_case_routed.log 2>&1 \
	  || { cat $(A1_BUILD)/hold_case_routed.log; echo "a1-hold-selftest: the routed change failed"; exit 1; }
	@echo "a1-hold-selftest: the routed change passed"
	@for case in a1_moved_wire::'held net srv_pos_err\[2\] differs' a1_changed_on_metal5::'has metal on Metal5' \
	    a1_routed:a0:'lost its wiring on Metal5 Via4'; do \
	  name=$${case%%:*}; rest=$${case#*:}; base=$${rest%%:*}; expected=$${rest#*:}; \
	  python3 -B eco/a1/hold_wires.py compare --before $(A1_HOLD_CASES)/patched.def --after $(A1_HOLD_CASES)/$$name.def \
	    --changed $(A1_HOLD_CASES)/changed.txt $${base:+--base $(A1_HOLD_CASES)/$$base.def} > $(A1_BUILD)/hold_case_$$name$$base.log 2>&1; \
	  status=$$?; cat $(A1_BUILD)/hold_case_$$name$$base.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL: .*$$expected" $(A1_BUILD)/hold_case_$$name$$base.log; then \
	    echo "a1-hold-selftest: $$name $${base:+against $$base }was caught"; \
	  else \
	    echo "a1-hold-selftest: $$name $${base:+against $$base }was not caught (exit $$status)"; exit 1; \
	  fi; \
	done

.DEFAULT_GOAL := $(a1_default_goal)
