# Bentbill-SSW build

include tools/tools.mk

# The level: ssw, the base, ssw_156, the 156.25 MHz grade, or ssw_compact,
# the compact derivative. Stepping B is an ECO of the base's layout
# (eco/eco.mk). Every setting has the base's value in defaults.mk, and the
# level's own file sets what differs.
LEVEL ?= ssw
LEVEL_MK := flow/ssw/levels/$(LEVEL).mk
LEVEL_FILES := flow/ssw/levels/defaults.mk $(LEVEL_MK)
include $(LEVEL_FILES)
export LEVEL CLK_PERIOD LEVEL_SDC FLOORPLAN_DIE_HEIGHT FLOORPLAN_MARGIN_SITES PINS_TABLE PINS_BASE_DEF SRAM_CLOCK_ADVANCE \
  SRAM_CHANNEL SRAM_HALO PDN_METAL5_PITCH PDN_TOP_PITCH PDN_TOP_OFFSET PDN_SRAM_METAL5_PITCH \
  PLACE_DENSITY PLACE_PADDING PLACE_OPTIONS PAD_MASTERS PAD_MASTER_SITES SCAN_ORDER LATE_SLEW_REPAIR LATE_HOLD_REPAIR POCKET_DENSITY TRUNK_DENSITY TRUNK_BLOCKAGE_SIZE \
  SPARE_GRID SPARE_MIX SPARE_REGISTER_CLUSTERS SPARE_REGISTERS PLACEMENT_LEVEL CTS_CLUSTER_SIZE CTS_WIDE_LEAF CTS_BUFFER_DISTANCE CTS_MAX_SKEW CTS_LEAF_CELLS CTS_TREE_CELLS \
  CTS_LEAF_SLEW CLOCK_LAYERS

DESIGN := ssw
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
FLOW := flow/$(DESIGN)
FLOW_SETUP := $(FLOW)/setup.tcl $(FLOW)/spares.tcl
export BUILD_DIR := $(BUILD)

# Sources from design.json; override RTL_FILES to point at other sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/ssw_func.sdc constraints/ssw_common.sdc constraints/ssw_drivers.sdc $(LEVEL_SDC)

.PHONY: all ci synth floorplan gpl place cts route final gds routed-picture spare-picture doc-pictures route-maps views views-stepb views-all views-grade signoff signoff-base signoff-stepb signoff-grade signoff-lp signoff-compact early picture check-floorplan check-floorplan-final check-floorplan-selftest clean FORCE
all: place

# Rewrite a stamp only when the content of its inputs, or the command, changes
define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; sha256sum $(2) > $$new && echo '$(3)' >> $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# Run one flow stage and time it
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	  $(PNR_RUN) -log $(LOGS)/$(1).log $(FLOW)/$(2).tcl > /dev/null || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	  grep -E '^(floorplan|pins|pdn|macros|scan|timing):|^worst slack|^tns' $(LOGS)/$(1).log || true; \
	  echo "== $(1) done in $$(( $$(date +%s) - start )) s"
endef

# The base's layout, which a level that keeps its pins, outline or placement
# reads. A caller that has built it already sets BASE_READY, so that levels
# made side by side leave it alone.
ifeq ($(filter ssw,$(LEVEL))$(BASE_READY),)
build/ssw/%.def: FORCE
	@$(MAKE) --no-print-directory LEVEL=ssw build/ssw/$*.odb
endif

ifeq ($(PLACEMENT_LEVEL),)

# Synthesis
$(STAMPS)/1_synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	$(call stamp,$@,$(LEVEL_FILES) $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC),$(SYNTH_RUN) $(RTL_FILES))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha
	@mkdir -p $(LOGS) $(BUILD)/1_synth
	@echo "== 1_synth"
	@start=$$(date +%s); \
	  $(SYNTH_RUN) $(BUILD)/1_synth $(firstword $(FUNC_SDC)) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	  $(call check_sdc_log,$(LOGS)/1_synth.log) || { echo "synthesis: a constraint failed or matched nothing"; exit 1; }; \
	  cp $(BUILD)/1_synth/ssw.v $@; \
	  cat $(BUILD)/1_synth/unit_cells.txt; \
	  echo "== 1_synth done in $$(( $$(date +%s) - start )) s"

synth: $(BUILD)/1_synth.v

# Floorplan stages: die, pins, SRAMs, scan flops, grid
$(STAMPS)/2_1_floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/floorplan.tcl,$(PNR_RUN))
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha
	$(call run_stage,2_1_floorplan,floorplan)

$(STAMPS)/2_2_pins.sha: $(BUILD)/2_1_floorplan.odb $(PINS_TABLE) $(PINS_BASE_DEF) FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(PINS_TABLE) $(PINS_BASE_DEF) $(FLOW_SETUP) $(FLOW)/pins.tcl $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/2_2_pins.odb: $(STAMPS)/2_2_pins.sha
	$(call run_stage,2_2_pins,pins)

$(STAMPS)/2_3_macros.sha: $(BUILD)/2_2_pins.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/macros.tcl $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/2_3_macros.odb: $(STAMPS)/2_3_macros.sha
	$(call run_stage,2_3_macros,macros)

$(STAMPS)/2_4_scan_replace.sha: $(BUILD)/2_3_macros.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/scan_replace.tcl $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/2_4_scan_replace.odb: $(STAMPS)/2_4_scan_replace.sha
	$(call run_stage,2_4_scan_replace,scan_replace)

$(STAMPS)/2_5_pdn.sha: $(BUILD)/2_4_scan_replace.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/pdn.tcl $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/2_5_pdn.odb: $(STAMPS)/2_5_pdn.sha
	$(call run_stage,2_5_pdn,pdn)

floorplan: $(BUILD)/2_5_pdn.odb

# Placement stages: spread, stitch the chains, legalize
$(STAMPS)/3_1_global_place.sha: $(BUILD)/2_5_pdn.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/global_place.tcl $(FUNC_SDC) $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.sha
	$(call run_stage,3_1_global_place,global_place)
	@$(call check_sdc_log,$(LOGS)/3_1_global_place.log) || { echo "3_1_global_place: a constraint matched nothing"; exit 1; }

$(STAMPS)/3_2_scan_stitch.sha: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/scan_stitch.tcl $(FUNC_SDC) $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch.sha
	$(call run_stage,3_2_scan_stitch,scan_stitch)
	@$(call check_sdc_log,$(LOGS)/3_2_scan_stitch.log) || { echo "3_2_scan_stitch: a constraint matched nothing"; exit 1; }

gpl: $(BUILD)/3_2_scan_stitch.odb

$(STAMPS)/3_3_detail_place.sha: $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/detail_place.tcl $(FUNC_SDC) $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/3_3_detail_place.odb: $(STAMPS)/3_3_detail_place.sha
	$(call run_stage,3_3_detail_place,detail_place)
	@$(call check_sdc_log,$(LOGS)/3_3_detail_place.log) || { echo "3_3_detail_place: a constraint matched nothing"; exit 1; }
	@cat $(BUILD)/3_3_worst_paths.txt

else

# Take another level's placed database with the netlist and floorplan that it
# came from; a copy follows their content
PLACEMENT_BUILD := build/$(PLACEMENT_LEVEL)
PLACEMENT_FILES := 1_synth.v 2_1_floorplan.odb 2_1_floorplan.def 3_3_detail_place.odb 3_3_detail_place.def \
  3_3_detail_place.v 3_3_worst_paths.txt
$(STAMPS)/3_3_detail_place.sha: $(PLACEMENT_BUILD)/3_3_detail_place.def FORCE
	$(call stamp,$@,$(addprefix $(PLACEMENT_BUILD)/,$(PLACEMENT_FILES)),cp)
$(BUILD)/3_3_detail_place.odb: $(STAMPS)/3_3_detail_place.sha
	@echo "== 3_3_detail_place from $(PLACEMENT_BUILD)"
	@for file in $(PLACEMENT_FILES); do cp $(PLACEMENT_BUILD)/$$file $(BUILD)/$$file || exit 1; done
$(BUILD)/1_synth.v $(BUILD)/2_1_floorplan.def $(BUILD)/3_3_detail_place.def: $(BUILD)/3_3_detail_place.odb

endif

place: $(BUILD)/3_3_detail_place.odb

# Clock tree, with setup and hold repaired at both corners
$(STAMPS)/4_cts.sha: $(BUILD)/3_3_detail_place.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/cts.tcl $(FUNC_SDC) $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sha
	$(call run_stage,4_cts,cts)
	@$(call check_sdc_log,$(LOGS)/4_cts.log) || { echo "4_cts: a constraint matched nothing"; exit 1; }

cts: $(BUILD)/4_cts.odb

# Routing stages: global route and antennas, detailed route
$(STAMPS)/5_1_global_route.sha: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/global_route.tcl $(FUNC_SDC) $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/5_1_global_route.odb: $(STAMPS)/5_1_global_route.sha
	$(call run_stage,5_1_global_route,global_route)

$(STAMPS)/5_2_detail_route.sha: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/detail_route.tcl $(FUNC_SDC) $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/5_2_detail_route.odb: $(STAMPS)/5_2_detail_route.sha
	$(call run_stage,5_2_detail_route,detail_route)

route: $(BUILD)/5_2_detail_route.odb

# Fill, supplies and the final database, DEF and netlist
$(STAMPS)/6_final.sha: $(BUILD)/5_2_detail_route.odb FORCE
	$(call stamp,$@,$(LEVEL_FILES) $< $(FLOW_SETUP) $(FLOW)/final.tcl $(FUNC_SDC) $(PNR_SETTINGS),$(PNR_RUN))
$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha
	$(call run_stage,6_final,final)

final: $(BUILD)/6_final.odb

# GDS of the final layout, with the kit's cells and the SRAM streamed in
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(FLOW)/merge_gds.py
	@echo "== gds"
	@$(GDS_MERGE_RUN) $(FLOW)/merge_gds.py $(BUILD)/6_final.def $@ > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@tail -1 $(LOGS)/6_gds.log

gds: $(BUILD)/6_final.gds

# Routed layout picture
$(BUILD)/6_final.png: $(BUILD)/6_final.odb $(FLOW)/picture.tcl
	@echo "== routed picture"
	@PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ $(VIEWER_RUN) $(FLOW)/picture.tcl > $(LOGS)/routed_picture.log 2>&1 || { tail -20 $(LOGS)/routed_picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image written"; exit 1; }
	@echo "wrote $@"

routed-picture: $(BUILD)/6_final.png

# Constraints and taps of the placed design
early: $(BUILD)/$(EARLY_STAGE).odb
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(BUILD)/$(EARLY_STAGE).def

# Floorplan and scan targets of the placed design, or of the first stage
# that differs from the level's placement source
check-floorplan: $(BUILD)/$(EARLY_STAGE).odb
	python3 scripts/check_floorplan.py --def $(BUILD)/$(EARLY_STAGE).def --floorplan $(BUILD)/2_1_floorplan.def --flow $(FLOW) \
	  $(if $(FLOORPLAN_BASE_DEF),--base $(FLOORPLAN_BASE_DEF)) $(FLOORPLAN_CHECK_ARGS)

# Floorplan, scan and spare cell targets of the final layout
check-floorplan-final: $(BUILD)/6_final.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/6_final.def --floorplan $(BUILD)/2_1_floorplan.def --flow $(FLOW) \
	  $(if $(FLOORPLAN_BASE_DEF),--base $(FLOORPLAN_BASE_DEF)) $(FLOORPLAN_CHECK_ARGS)

# Show the check failing on an SRAM turned the wrong way, on a pin moved
# from the base's place, on a chain stitched from its far end, on a
# utilization off the level's target, on damaged spare clusters and on
# spares used in a revision that must leave them all
CASE := tests/cases/check_floorplan
# The spare cases hold six clusters of exactly this mix
SPARE_CASE_ARGS := --spares spare_ --spare-clusters 6 --spare-distance 520 \
  --spare-mix sg13g2_sdfrbpq_1:2,sg13g2_inv_1:1,sg13g2_inv_4:1,sg13g2_buf_2:1,sg13g2_buf_4:1,sg13g2_nand2_1:2,sg13g2_nor2_1:2,sg13g2_nand3_1:1,sg13g2_nor3_1:1,sg13g2_a21oi_1:1,sg13g2_o21ai_1:1,sg13g2_a22oi_1:1,sg13g2_mux2_1:2,sg13g2_xor2_1:1,sg13g2_antennanp:1,sg13g2_tielo:5,sg13g2_tiehi:1
check-floorplan-selftest:
	@mkdir -p $(LOGS)
	@python3 scripts/check_floorplan.py --def $(CASE)/flipped_sram.def --floorplan $(CASE)/flipped_sram.def \
	  --flow $(FLOW) --lef $(CASE)/logic_area.lef > $(LOGS)/check_floorplan_selftest.log; \
	  status=$$?; cat $(LOGS)/check_floorplan_selftest.log; \
	  if [ $$status -eq 1 ] && grep -q '^MISS  u_rec_ram1 orientation' $(LOGS)/check_floorplan_selftest.log; then \
	    echo "check-floorplan-selftest: the turned SRAM was caught"; \
	  else \
	    echo "check-floorplan-selftest: the turned SRAM was not caught (exit $$status)"; exit 1; \
	  fi
	@python3 scripts/check_floorplan.py --def $(CASE)/moved_pin.def --floorplan $(CASE)/moved_pin.def \
	  --flow $(FLOW) --lef $(CASE)/logic_area.lef --base $(CASE)/flipped_sram.def > $(LOGS)/check_floorplan_base_selftest.log; \
	  status=$$?; cat $(LOGS)/check_floorplan_base_selftest.log; \
	  if [ $$status -eq 1 ] && grep -q '^MISS  base pins: .*scan_out\[3\]' $(LOGS)/check_floorplan_base_selftest.log; then \
	    echo "check-floorplan-selftest: the moved pin was caught"; \
	  else \
	    echo "check-floorplan-selftest: the moved pin was not caught (exit $$status)"; exit 1; \
	  fi
	@python3 scripts/check_floorplan.py --def $(CASE)/reversed_chain.def --floorplan $(CASE)/reversed_chain.def \
	  --flow $(FLOW) --lef $(CASE)/logic_area.lef --chain-ends > $(LOGS)/check_floorplan_chain_selftest.log; \
	  status=$$?; cat $(LOGS)/check_floorplan_chain_selftest.log; \
	  if [ $$status -eq 1 ] && grep -q '^MISS  chain 2 ends: first flop' $(LOGS)/check_floorplan_chain_selftest.log; then \
	    echo "check-floorplan-selftest: the chain stitched from its far end was caught"; \
	  else \
	    echo "check-floorplan-selftest: the chain stitched from its far end was not caught (exit $$status)"; exit 1; \
	  fi
	@python3 scripts/check_floorplan.py --def $(CASE)/reversed_chain.def --floorplan $(CASE)/reversed_chain.def \
	  --flow $(FLOW) --lef $(CASE)/logic_area.lef --utilization 0.70 --tolerance 0.005 > $(LOGS)/check_floorplan_target_selftest.log; \
	  status=$$?; cat $(LOGS)/check_floorplan_target_selftest.log; \
	  if [ $$status -eq 1 ] && grep -q '^MISS  utilization: .*target 70.00%' $(LOGS)/check_floorplan_target_selftest.log; then \
	    echo "check-floorplan-selftest: the utilization off its target was caught"; \
	  else \
	    echo "check-floorplan-selftest: the utilization off its target was not caught (exit $$status)"; exit 1; \
	  fi

	@python3 scripts/check_floorplan.py --def $(CASE)/damaged_spares.def --floorplan $(CASE)/damaged_spares.def \
	  --flow $(FLOW) --lef $(CASE)/logic_area.lef $(SPARE_CASE_ARGS) --spares-unused > $(LOGS)/check_floorplan_spares_selftest.log; \
	  status=$$?; cat $(LOGS)/check_floorplan_spares_selftest.log; missed=""; \
	  for miss in 'spare masters: .*spare_c02_buf_4_0 is sg13g2_buf_2' 'spare count: sg13g2_buf_4 5 of 6' \
	    'spare mix: .*c04 sg13g2_buf_2 0 of 1' 'spare placement: .*spare_c05_nor2_1_1 PLACED' 'spare distance: worst' \
	    'spare tie nets: .*spare_c00_lo_3 from spare_c01_tielo_3' 'tie loads: .*spare_c00_tielo_0 9' \
	    'spare ties: .*spare_c03_sdfrbpq_1_1 RESET_B' 'spare flop scan: spare_c01_sdfrbpq_1_1 SCE'; do \
	    grep -q "^MISS  $$miss" $(LOGS)/check_floorplan_spares_selftest.log || missed="$$missed, $$miss"; \
	  done; \
	  if [ $$status -eq 1 ] && [ -z "$$missed" ]; then \
	    echo "check-floorplan-selftest: the damaged spare clusters were caught"; \
	  else \
	    echo "check-floorplan-selftest: the damaged spare clusters were not caught (exit $$status$$missed)"; exit 1; \
	  fi
	@python3 scripts/check_floorplan.py --def $(CASE)/used_spares.def --floorplan $(CASE)/used_spares.def \
	  --flow $(FLOW) --lef $(CASE)/logic_area.lef $(SPARE_CASE_ARGS) --spares-unused > $(LOGS)/check_floorplan_unused_selftest.log; \
	  status=$$?; cat $(LOGS)/check_floorplan_unused_selftest.log; \
	  if [ $$status -eq 1 ] && grep -q '^MISS  spare use: 2 used: spare_c01_nand2_1_0, spare_c01_sdfrbpq_1_0$$' $(LOGS)/check_floorplan_unused_selftest.log; then \
	    echo "check-floorplan-selftest: the spares used in A0 were caught"; \
	  else \
	    echo "check-floorplan-selftest: the spares used in A0 were not caught (exit $$status)"; exit 1; \
	  fi
	@python3 scripts/check_floorplan.py --def $(CASE)/used_spares.def --floorplan $(CASE)/used_spares.def \
	  --flow $(FLOW) --lef $(CASE)/logic_area.lef $(SPARE_CASE_ARGS) --spare-usage $(LOGS)/spare_usage_selftest.txt \
	  > $(LOGS)/check_floorplan_usage_selftest.log; \
	  status=$$?; cat $(LOGS)/check_floorplan_usage_selftest.log; \
	  if [ $$status -eq 0 ] && grep -q '^Total  *2  *112$$' $(LOGS)/spare_usage_selftest.txt \
	    && grep -q '^c01  *2  *17  nand2_1_0, sdfrbpq_1_0$$' $(LOGS)/spare_usage_selftest.txt; then \
	    echo "check-floorplan-selftest: the spares used as in A1 were counted"; \
	  else \
	    echo "check-floorplan-selftest: the spares used as in A1 were not counted (exit $$status)"; exit 1; \
	  fi

# Placement picture
$(BUILD)/3_3_detail_place.png: $(BUILD)/3_3_detail_place.odb $(FLOW)/picture.tcl
	@echo "== picture"
	@PICTURE_DEF=$(BUILD)/3_3_detail_place.def PICTURE_PNG=$@ $(VIEWER_RUN) $(FLOW)/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image written"; exit 1; }
	@echo "wrote $@"

picture: $(BUILD)/3_3_detail_place.png

# Placement picture with the spare cells marked and their clusters named
$(BUILD)/3_3_spares.png: $(BUILD)/3_3_detail_place.odb $(FLOW)/picture.tcl
	@echo "== spare picture"
	@PICTURE_SPARES=1 PICTURE_DEF=$(BUILD)/3_3_detail_place.def PICTURE_PNG=$@ $(VIEWER_RUN) $(FLOW)/picture.tcl > $(LOGS)/spare_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/spare_picture.log; exit 1; }
	@test -s $@ || { echo "spare picture: no image written"; exit 1; }
	@echo "wrote $@"

spare-picture: $(BUILD)/3_3_spares.png

# Congestion and density maps of the global route, reduced, with their
# summary
route-maps: $(BUILD)/5_1_global_route.odb scripts/route_map.py
	@echo "== route maps"
	@python3 -B scripts/route_map.py --def $(BUILD)/5_1_global_route.def --guide $(BUILD)/5_1_global_route.guide \
	  $(if $(wildcard $(BUILD)/5_1_congestion.rpt),--congestion $(BUILD)/5_1_congestion.rpt) \
	  --out-congestion $(BUILD)/5_1_congestion.png --out-density $(BUILD)/5_1_density.png > $(BUILD)/5_1_route_map.txt
	@cat $(BUILD)/5_1_route_map.txt

# Reduce the pictures for the documents, the grade's, the compact's and the
# low-power level's too;
# doc/*.png are made by this target
doc-pictures: $(BUILD)/3_3_detail_place.png $(BUILD)/6_final.png
	convert $(BUILD)/3_3_detail_place.png -resize 640x -colors 64 doc/ssw_placed.png
	convert $(BUILD)/6_final.png -resize 640x -colors 64 doc/ssw_routed.png
	$(MAKE) --no-print-directory LEVEL=ssw_156 routed-picture
	convert build/ssw_156/6_final.png -resize 640x -colors 64 doc/ssw_156_routed.png
	$(MAKE) --no-print-directory LEVEL=ssw_compact routed-picture
	convert build/ssw_compact/6_final.png -resize 640x -colors 64 doc/ssw_compact_routed.png
	$(MAKE) --no-print-directory LEVEL=ssw_lp routed-picture
	convert build/ssw_lp/6_final.png -resize 640x -colors 64 doc/ssw_lp_routed.png

FINAL_NETLIST := $(BUILD)/6_final.v

# Stepping B, an ECO on the final database, and its layout checks
include eco/eco.mk
include eco/a1/a1.mk
include scripts/frozen.mk

# Worst paths and transitions of a sign-off run
include scripts/records.mk

# Hand-off views of one revision: GDS, netlist, abstract, and Liberty and
# SPEF at each corner and constraints for each mode, each written in a
# session of its own. $(1) is the revision's build folder, $(2) the
# constraints that it reads after each mode's own.
define write_views
	@mkdir -p $(1)/views $(1)/logs
	@echo "== $(1) views parasitics"
	@BUILD_DIR=$(1) $(PNR_RUN) -log $(1)/logs/views_parasitics.log $(FLOW)/view_parasitics.tcl > /dev/null \
	  || { tail -20 $(1)/logs/views_parasitics.log; exit 1; }
	@for pair in $(CAP_FACTORS); do \
	  python3 -B scripts/scale_spef.py $(1)/views/ssw_nominal.spef $(1)/views/ssw_$${pair%%:*}.spef \
	    --factor $${pair#*:} || exit 1; \
	done
	@rm $(1)/views/ssw_nominal.spef
	@for corner in slow typ fast; do \
	  echo "== $(1) views $$corner"; \
	  BUILD_DIR=$(1) VIEW_EXTRA_SDC="$(2)" VIEW_CORNER=$$corner $(PNR_RUN) -log $(1)/logs/views_$$corner.log \
	    $(FLOW)/timing_views.tcl > /dev/null || { tail -20 $(1)/logs/views_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "== $(1) views $$mode"; \
	  BUILD_DIR=$(1) VIEW_EXTRA_SDC="$(2)" VIEW_MODE=$$mode $(PNR_RUN) -log $(1)/logs/views_$$mode.log \
	    $(FLOW)/mode_views.tcl > /dev/null || { tail -20 $(1)/logs/views_$$mode.log; exit 1; }; \
	done
	@cp $(1)/6_final.gds $(1)/views/ssw.gds
	@cp $(1)/6_final.v $(1)/views/ssw.v
	@ls $(1)/views
endef

# The extraction rules are nominal only. The views take the sign-off's
# corners of them: capacitance 1.12 times nominal at the slow corner and
# 0.88 times at the fast one.
CAP_FACTORS := slow:1.12 typ:1.00 fast:0.88

views: $(BUILD)/views/done
$(BUILD)/views/done: $(BUILD)/6_final.gds
	@rm -f $@
	$(call write_views,$(BUILD),$(LEVEL_SDC))
	@touch $@

views-stepb: $(ECO_BUILD)/6_final.gds
	$(call write_views,$(ECO_BUILD),$(ECO_LEVEL_SDC))

# Both revisions' views, and their abstracts compared
views-all: views views-stepb
	$(MAKE) --no-print-directory compare-lef LEF_A=$(BUILD)/views/ssw.lef LEF_B=$(ECO_BUILD)/views/ssw.lef

# The project's own checks of one revision's final layout. $(1) is its build
# folder, $(2) the suffix of its check folders. Every check runs, and the
# status is 1 if any failed.
define own_checks
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(1)/6_final.v CHECKS_DIR=build/checks$(2) || status=1; \
	  $(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(1)/6_final.v CHECKS_DIR=build/checks$(2) || status=1; \
	  $(MAKE) --no-print-directory clock-gating GATING_NETLIST=$(1)/6_final.v CHECKS_DIR=build/checks$(2) || status=1; \
	  $(MAKE) --no-print-directory measures FINAL_DEF=$(1)/6_final.def FLOORPLAN_DEF=$(BUILD)/2_1_floorplan.def \
	    MEASURES_DIR=build/measures$(2) || status=1; \
	  python3 scripts/check_floorplan.py --def $(1)/6_final.def --floorplan $(BUILD)/2_1_floorplan.def --flow $(FLOW) \
	    $(if $(FLOORPLAN_BASE_DEF),--base $(FLOORPLAN_BASE_DEF)) $(FLOORPLAN_CHECK_ARGS) || status=1; \
	  $(MAKE) --no-print-directory equiv-gpl EQUIV_FLOW=$(1)/6_final.odb EQUIV_NETLIST=$(1)/6_final.v \
	    EQUIV_SYNTH_NETLIST=$(BUILD)/1_synth.v EQUIV_DIR=build/equiv$(2) || status=1
endef

# Whole sign-off of every level with its figures recorded, and the project's
# own checks of each. The layouts that other levels read are built first,
# then each level runs in its own build and sign-off folders, side by side
# under make -j. Every level runs to its end, and the target fails if any
# check of any level did.
SIGNOFF_JOBS := 8
SIGNOFF_LEVELS := ssw ssw_stepb ssw_156 ssw_compact ssw_compact_a1 ssw_lp
SIGNOFF_STATUS := build/signoff/status
.PHONY: signoff-ready-base signoff-ready-compact $(addprefix signoff-level-,$(SIGNOFF_LEVELS))

signoff: $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
	@status=0; \
	  for level in $(SIGNOFF_LEVELS); do \
	    result=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
	    echo "signoff: $$level $$result"; \
	    [ "$$result" = passed ] || status=1; \
	  done; \
	  exit $$status

# Build the base's and the compact's layouts and views once
signoff-ready-base:
	$(MAKE) --no-print-directory LEVEL=ssw build/ssw/6_final.gds build/ssw/views/done
signoff-ready-compact:
	$(MAKE) --no-print-directory LEVEL=ssw_compact build/ssw_compact/6_final.gds build/ssw_compact/views/done

# Run one level's sign-off target and keep its verdict: the make level and
# target of each, and the layouts that it reads
SIGNOFF_TARGET_ssw := LEVEL=ssw signoff-base
SIGNOFF_TARGET_ssw_stepb := LEVEL=ssw signoff-stepb
SIGNOFF_TARGET_ssw_156 := LEVEL=ssw_156 signoff-grade
SIGNOFF_TARGET_ssw_lp := LEVEL=ssw_lp signoff-lp
SIGNOFF_TARGET_ssw_compact := LEVEL=ssw_compact signoff-compact
SIGNOFF_TARGET_ssw_compact_a1 := LEVEL=ssw_compact signoff-a1

$(addprefix signoff-level-,ssw ssw_stepb ssw_156 ssw_lp): signoff-ready-base
$(addprefix signoff-level-,ssw_compact ssw_compact_a1): signoff-ready-compact
# The level's make is named through a variable of its own, so that make -n
# prints it rather than running a whole sign-off.
SIGNOFF_LEVEL_MAKE = $(MAKE) --no-print-directory BASE_READY=1
$(addprefix signoff-level-,$(SIGNOFF_LEVELS)): signoff-level-%:
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$*
	@echo "== signoff $* started $$(date +%H:%M:%S)"
	@if $(SIGNOFF_LEVEL_MAKE) $(SIGNOFF_TARGET_$*) > build/signoff/$*.log 2>&1; then \
	  echo passed > $(SIGNOFF_STATUS)/$*; else echo failed > $(SIGNOFF_STATUS)/$*; fi
	@grep -E '^SIGNOFF ' build/signoff/$*.log || true
	@echo "== signoff $* $$(cat $(SIGNOFF_STATUS)/$*) at $$(date +%H:%M:%S), log build/signoff/$*.log"

signoff-base: $(BUILD)/6_final.gds
	@status=0; \
	  $(SIGNOFF) run signoff/ssw.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN) || status=1; \
	  $(call own_checks,$(BUILD),); \
	  $(MAKE) --no-print-directory power-record POWER_RUN=build/signoff/$(DESIGN) POWER_RECORD_DIR=build/power_record || status=1; \
	  $(MAKE) --no-print-directory records RECORD_RUN=build/signoff/$(DESIGN) RECORDS_DIR=build/records || status=1; \
	  exit $$status

signoff-stepb: $(ECO_BUILD)/6_final.gds
	@status=0; \
	  $(SIGNOFF) run signoff/ssw_stepb.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN)_stepb || status=1; \
	  $(call own_checks,$(ECO_BUILD),_stepb); \
	  $(MAKE) --no-print-directory check-frozen-layout BASE_DEF=$(BUILD)/6_final.def ECO_DEF=$(ECO_BUILD)/6_final.def || status=1; \
	  $(MAKE) --no-print-directory eco-report || status=1; \
	  $(MAKE) --no-print-directory records RECORD_RUN=build/signoff/$(DESIGN)_stepb RECORDS_DIR=build/records_stepb || status=1; \
	  exit $$status

# The 156.25 MHz grade and the low-power level in the base's place: their
# SRAMs and grid against the base's, their views and abstract against the
# base's
signoff-grade signoff-lp: $(BUILD)/6_final.gds
	@status=0; \
	  $(SIGNOFF) run signoff/$(LEVEL).toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL) || status=1; \
	  $(call own_checks,$(BUILD),_$(LEVEL)); \
	  $(MAKE) --no-print-directory power-record POWER_RUN=build/signoff/$(LEVEL) POWER_RECORD_DIR=build/power_record_$(LEVEL) || status=1; \
	  $(MAKE) --no-print-directory check-frozen-layout BASE_DEF=build/ssw/6_final.def ECO_DEF=$(BUILD)/6_final.def || status=1; \
	  $(MAKE) --no-print-directory records RECORD_RUN=build/signoff/$(LEVEL) RECORDS_DIR=build/records_$(LEVEL) || status=1; \
	  $(MAKE) --no-print-directory views-grade || status=1; \
	  exit $$status

# The compact derivative in its own outline, with its views
signoff-compact: $(BUILD)/6_final.gds
	@status=0; \
	  $(SIGNOFF) run signoff/$(LEVEL).toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL) || status=1; \
	  $(call own_checks,$(BUILD),_$(LEVEL)); \
	  $(MAKE) --no-print-directory records RECORD_RUN=build/signoff/$(LEVEL) RECORDS_DIR=build/records_$(LEVEL) || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	  exit $$status

# The views of a level in the base's place, and its abstract against the
# base's
views-grade:
	$(MAKE) --no-print-directory LEVEL=ssw views
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory compare-lef LEF_A=build/ssw/views/ssw.lef LEF_B=$(BUILD)/views/ssw.lef

# Checks of every landing. The base is built to its final database first,
# since stepping B, the grade and the low-power level read it. Then, side
# by side under make -j: the sign-off's source checks; the base through
# placement with its proof, early sign-off and floorplan check, and the
# stepping B ECO with its layout checks and the self-tests; the grade
# through placement with its proof, early sign-off and floorplan check
# against the base; the compact the same way in its own outline and on to
# its final database with its spare cells counted, then revision A1 with
# the proof of its connection patch and its frozen check; and the low-power
# level through its clock tree, the first stage that differs from the base,
# with its proof, early sign-off and floorplan check against the base.
CI_LEVELS := ci-source ci-base ci-grade ci-compact ci-lp
.PHONY: ci-ready $(CI_LEVELS)

ci: $(CI_LEVELS)

ci-ready:
	$(MAKE) --no-print-directory LEVEL=ssw final

ci-source:
	$(SIGNOFF) run signoff/ssw.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

ci-base: ci-ready
	$(MAKE) --no-print-directory BASE_READY=1 equiv-gpl EQUIV_FLOW=build/ssw/3_3_detail_place.odb EQUIV_NETLIST=build/ssw/3_3_detail_place.v
	$(MAKE) --no-print-directory BASE_READY=1 early check-floorplan check-floorplan-selftest
	$(SIGNOFF) validate signoff/ssw_stepb.toml
	$(MAKE) --no-print-directory BASE_READY=1 eco
	$(MAKE) --no-print-directory BASE_READY=1 check-frozen-layout eco-report
	$(MAKE) --no-print-directory BASE_READY=1 check-frozen-layout-selftest compare-lef-selftest eco-report-selftest path-record-selftest

ci-grade: ci-ready
	$(MAKE) --no-print-directory BASE_READY=1 LEVEL=ssw_156 place
	$(MAKE) --no-print-directory BASE_READY=1 LEVEL=ssw_156 equiv-gpl EQUIV_FLOW=build/ssw_156/3_3_detail_place.odb \
	  EQUIV_NETLIST=build/ssw_156/3_3_detail_place.v EQUIV_SYNTH_NETLIST=build/ssw_156/1_synth.v EQUIV_DIR=build/equiv_ssw_156
	$(MAKE) --no-print-directory BASE_READY=1 LEVEL=ssw_156 early check-floorplan

ci-compact:
	$(MAKE) --no-print-directory LEVEL=ssw_compact place
	$(MAKE) --no-print-directory LEVEL=ssw_compact equiv-gpl EQUIV_FLOW=build/ssw_compact/3_3_detail_place.odb \
	  EQUIV_NETLIST=build/ssw_compact/3_3_detail_place.v EQUIV_SYNTH_NETLIST=build/ssw_compact/1_synth.v EQUIV_DIR=build/equiv_ssw_compact
	$(MAKE) --no-print-directory LEVEL=ssw_compact early check-floorplan
	$(MAKE) --no-print-directory LEVEL=ssw_compact final check-floorplan-final
	$(MAKE) --no-print-directory LEVEL=ssw_compact a1 a1-hold-selftest equiv-a1
	$(SIGNOFF) run signoff/ssw_compact_a1.toml --only lock,frozen -j 4 --out build/signoff/ci_a1

ci-lp: ci-ready
	$(MAKE) --no-print-directory BASE_READY=1 LEVEL=ssw_lp cts
	$(MAKE) --no-print-directory BASE_READY=1 LEVEL=ssw_lp equiv-gpl EQUIV_FLOW=build/ssw_lp/4_cts.odb \
	  EQUIV_NETLIST=build/ssw_lp/4_cts.v EQUIV_SYNTH_NETLIST=build/ssw_lp/1_synth.v EQUIV_DIR=build/equiv_ssw_lp
	$(MAKE) --no-print-directory BASE_READY=1 LEVEL=ssw_lp early check-floorplan

# Project checks of the placed design
include scripts/checks.mk
include scripts/measures.mk
include tools/equiv.mk
include tools/equiv_a1.mk

# Remove the stage results, keeping notes that live beside them
clean:
	rm -rf $(STAMPS) $(LOGS) $(BUILD)/[1-9]_* $(BUILD)/views $(ECO_BUILD)

FORCE:
