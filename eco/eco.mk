# Stepping B ECO of ssw, on the base's final database

# Keep the including Makefile's default goal
eco_default_goal := $(.DEFAULT_GOAL)

BASE_BUILD := build/ssw
ECO_BUILD := build/ssw_stepb
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_LEVEL_SDC := constraints/ssw_correlated.sdc
ECO_SDC := $(FUNC_SDC) $(ECO_LEVEL_SDC)
ECO_COMMON := flow/ssw/setup.tcl flow/ssw/spares.tcl eco/setup.tcl $(ECO_SDC) $(PNR_SETTINGS)

.PHONY: eco eco-repair eco-route eco-final eco-picture eco-report eco-report-selftest

# Run one ECO stage and time it
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	  BUILD_DIR=$(ECO_BUILD) BASE_BUILD_DIR=$(BASE_BUILD) LEVEL_SDC=$(ECO_LEVEL_SDC) $(PNR_RUN) -log $(ECO_LOGS)/$(1).log eco/$(2).tcl > /dev/null \
	    || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	  grep -E '^(eco|timing):|^tns' $(ECO_LOGS)/$(1).log || true; \
	  echo "== $(1) done in $$(( $$(date +%s) - start )) s"
	@$(call check_sdc_log,$(ECO_LOGS)/$(1).log) || { echo "$(1): a constraint matched nothing"; exit 1; }
endef

# Repair transition and hold, and legalize around the base's cells
$(ECO_STAMPS)/7_1_repair.sha: $(BASE_BUILD)/6_final.odb FORCE
	$(call stamp,$@,$< $(ECO_COMMON) eco/repair.tcl,$(PNR_RUN))
$(ECO_BUILD)/7_1_repair.odb: $(ECO_STAMPS)/7_1_repair.sha
	$(call eco_stage,7_1_repair,repair)

eco-repair: $(ECO_BUILD)/7_1_repair.odb

# Route the nets that the repair opened
$(ECO_STAMPS)/7_2_route.sha: $(ECO_BUILD)/7_1_repair.odb FORCE
	$(call stamp,$@,$< $(ECO_COMMON) eco/route.tcl,$(PNR_RUN))
$(ECO_BUILD)/7_2_route.odb: $(ECO_STAMPS)/7_2_route.sha
	$(call eco_stage,7_2_route,route)

eco-route: $(ECO_BUILD)/7_2_route.odb

# Fill, supplies and the final database, DEF and netlist
$(ECO_STAMPS)/6_final.sha: $(ECO_BUILD)/7_2_route.odb FORCE
	$(call stamp,$@,$< $(ECO_COMMON) eco/final.tcl,$(PNR_RUN))
$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/6_final.sha
	$(call eco_stage,6_final,final)

eco-final: $(ECO_BUILD)/6_final.odb

# The final stage writes its DEF and netlist with the database
$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb

# GDS of the ECO layout
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(FLOW)/merge_gds.py
	@echo "== stepping B gds"
	@$(GDS_MERGE_RUN) $(FLOW)/merge_gds.py $(ECO_BUILD)/6_final.def $@ > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(ECO_LOGS)/6_gds.log

eco: $(ECO_BUILD)/6_final.gds

# Routed layout picture of stepping B
$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/6_final.odb $(FLOW)/picture.tcl
	@echo "== stepping B picture"
	@PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE_PNG=$@ $(VIEWER_RUN) $(FLOW)/picture.tcl > $(ECO_LOGS)/picture.log 2>&1 || { tail -20 $(ECO_LOGS)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image written"; exit 1; }
	@echo "wrote $@"

eco-picture: $(ECO_BUILD)/6_final.png

# Instances that the ECO added, resized and moved, and its hold cells
eco-report: $(ECO_BUILD)/6_final.def
	python3 -B scripts/eco_report.py --base $(BASE_BUILD)/6_final.def --eco $(ECO_BUILD)/6_final.def \
	  --out $(ECO_BUILD)/eco_report.txt

# Show the report failing on an ECO that touched too many instances
ECO_CASES := tests/cases/eco_report
eco-report-selftest:
	@mkdir -p $(ECO_BUILD)
	@python3 -B scripts/eco_report.py --base $(ECO_CASES)/base.def --eco $(ECO_CASES)/touched_many.def \
	  --out $(ECO_BUILD)/eco_report_case.txt > $(ECO_BUILD)/eco_report_case.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/eco_report_case.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL: 15.00% of instances touched' $(ECO_BUILD)/eco_report_case.log; then \
	    echo "eco-report-selftest: the ECO that touched too much was caught"; \
	  else \
	    echo "eco-report-selftest: the ECO that touched too much was not caught (exit $$status)"; exit 1; \
	  fi

.DEFAULT_GOAL := $(eco_default_goal)
