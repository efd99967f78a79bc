# Project measures of the routed ssw

include tools/measures.mk

# Keep the including Makefile's default goal, wherever this file is included
measures_default_goal := $(.DEFAULT_GOAL)

MEASURES_DIR ?= build/measures
MEASURES_CASES := tests/cases
FINAL_DEF ?= build/ssw/6_final.def
FLOORPLAN_DEF ?= build/ssw/2_1_floorplan.def
MEASURE_INPUTS := $(MEASURES_DIR)/inputs
CLOCK_SKEW_LIMIT := 0.6
CLOCK_INSERTION_LIMIT := 2.7

.PHONY: measures measures-selftest clock-tree clock-tree-selftest hold-buffers hold-buffers-selftest \
	utilization utilization-selftest idle-power idle-power-selftest power-record power-record-selftest

# Copy the layouts, so that a flow run in progress cannot change them under a measure
$(MEASURE_INPUTS)/6_final.def: $(FINAL_DEF)
$(MEASURE_INPUTS)/2_1_floorplan.def: $(FLOORPLAN_DEF)
$(MEASURE_INPUTS)/6_final.def $(MEASURE_INPUTS)/2_1_floorplan.def:
	@mkdir -p $(MEASURE_INPUTS)
	@cp $< $@
	@sha256sum $@ | tee $@.sha256

# Write the netlist from the copied DEF, never from the flow's own netlist,
# which a later run can replace before the DEF
$(MEASURE_INPUTS)/6_final.v: $(MEASURE_INPUTS)/6_final.def scripts/write_netlist.tcl
	@echo "== netlist of $<"
	@CHECK_DEF=$< CHECK_NETLIST=$@ $(MEASURE_STA_RUN) scripts/write_netlist.tcl > $(MEASURE_INPUTS)/write_netlist.log 2>&1 \
	  || { tail -20 $(MEASURE_INPUTS)/write_netlist.log; rm -f $@; exit 1; }
	@tail -1 $(MEASURE_INPUTS)/write_netlist.log

# Skew and insertion of clk at the slow corner
clock-tree: $(MEASURE_INPUTS)/6_final.def
	@mkdir -p $(MEASURES_DIR)/clock_tree
	@echo "== clock_tree"
	@MEASURE_DEF=$< MEASURE_OUT=$(MEASURES_DIR)/clock_tree \
	  MEASURE_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) MEASURE_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  $(MEASURE_STA_RUN) scripts/clock_tree.tcl > $(MEASURES_DIR)/clock_tree/clock_tree.log 2>&1; \
	  status=$$?; grep '^clock_tree:' $(MEASURES_DIR)/clock_tree/clock_tree.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^clock_tree: PASS' $(MEASURES_DIR)/clock_tree/clock_tree.log; then \
	    grep -E '^(Error|\[ERROR)' $(MEASURES_DIR)/clock_tree/clock_tree.log; \
	    echo "clock_tree: FAIL (exit $$status), log $(MEASURES_DIR)/clock_tree/clock_tree.log"; exit 1; \
	  fi

# Show the measure failing on an SRAM clock net with added load
clock-tree-selftest: $(MEASURE_INPUTS)/6_final.def
	@mkdir -p $(MEASURES_DIR)/clock_tree_case
	@MEASURE_DEF=$< MEASURE_OUT=$(MEASURES_DIR)/clock_tree_case \
	  MEASURE_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) MEASURE_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  MEASURE_EDIT=$(MEASURES_CASES)/clock_tree/loaded_sram_clock.tcl \
	  $(MEASURE_STA_RUN) scripts/clock_tree.tcl > $(MEASURES_DIR)/clock_tree_case/clock_tree.log 2>&1; \
	  status=$$?; grep '^clock_tree:' $(MEASURES_DIR)/clock_tree_case/clock_tree.log; \
	  if [ $$status -eq 1 ] && grep -q '^clock_tree: FAIL: clk skew' $(MEASURES_DIR)/clock_tree_case/clock_tree.log; then \
	    echo "clock-tree-selftest: the loaded SRAM clock was caught"; \
	  else \
	    echo "clock-tree-selftest: the loaded SRAM clock was not caught (exit $$status)"; exit 1; \
	  fi

# Hold repair cells against the cell area
hold-buffers: $(MEASURE_INPUTS)/6_final.def
	python3 -B scripts/hold_buffers.py --def $< --out $(MEASURES_DIR)/hold_buffers.txt

# Show the measure failing on a layout that is mostly hold cells
hold-buffers-selftest:
	@mkdir -p $(MEASURES_DIR)
	@python3 -B scripts/hold_buffers.py --def $(MEASURES_CASES)/hold_buffers/hold_heavy.def \
	  --out $(MEASURES_DIR)/hold_buffers_case.txt > $(MEASURES_DIR)/hold_buffers_case.log 2>&1; \
	  status=$$?; cat $(MEASURES_DIR)/hold_buffers_case.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL: hold cells take' $(MEASURES_DIR)/hold_buffers_case.log; then \
	    echo "hold-buffers-selftest: the hold-heavy layout was caught"; \
	  else \
	    echo "hold-buffers-selftest: the hold-heavy layout was not caught (exit $$status)"; exit 1; \
	  fi

# Cell and SRAM area over core area, at the floorplan and at the end
utilization: $(MEASURE_INPUTS)/2_1_floorplan.def $(MEASURE_INPUTS)/6_final.def
	python3 -B scripts/utilization.py --floorplan $(MEASURE_INPUTS)/2_1_floorplan.def \
	  --final $(MEASURE_INPUTS)/6_final.def --out $(MEASURES_DIR)/utilization.txt $(UTILIZATION_BOUND)

# Show the measure failing on a floorplan with too large a core
utilization-selftest:
	@mkdir -p $(MEASURES_DIR)
	@python3 -B scripts/utilization.py --floorplan $(MEASURES_CASES)/utilization/large_core.def \
	  --out $(MEASURES_DIR)/utilization_case.txt > $(MEASURES_DIR)/utilization_case.log 2>&1; \
	  status=$$?; cat $(MEASURES_DIR)/utilization_case.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL: floorplan at' $(MEASURES_DIR)/utilization_case.log; then \
	    echo "utilization-selftest: the large core was caught"; \
	  else \
	    echo "utilization-selftest: the large core was not caught (exit $$status)"; exit 1; \
	  fi

# Standard-cell power idle against full load, from the workload on the netlist
idle-power: $(MEASURE_INPUTS)/6_final.def $(MEASURE_INPUTS)/6_final.v
	python3 -B scripts/idle_power.py --netlist $(MEASURE_INPUTS)/6_final.v --def $(MEASURE_INPUTS)/6_final.def \
	  --simulator "$(POWER_SIM_RUN)" --sta "$(MEASURE_STA_RUN)" --out $(MEASURES_DIR)/idle_power \
	  --period-ns $(CLK_PERIOD)

# Show the measure failing when every cell output toggles while idle. It takes
# the windows that idle-power dumped.
idle-power-selftest: $(MEASURE_INPUTS)/6_final.def $(MEASURE_INPUTS)/6_final.v
	@mkdir -p $(MEASURES_DIR)
	@python3 -B scripts/idle_power.py --netlist $(MEASURE_INPUTS)/6_final.v --def $(MEASURE_INPUTS)/6_final.def \
	  --simulator "$(POWER_SIM_RUN)" --sta "$(MEASURE_STA_RUN)" --out $(MEASURES_DIR)/idle_power_case --reuse $(MEASURES_DIR)/idle_power \
	  --edit $(MEASURES_CASES)/idle_power/idle_all_toggling.tcl > $(MEASURES_DIR)/idle_power_case.log 2>&1; \
	  status=$$?; cat $(MEASURES_DIR)/idle_power_case.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL: idle takes' $(MEASURES_DIR)/idle_power_case.log; then \
	    echo "idle-power-selftest: the toggling idle activity was caught"; \
	  else \
	    echo "idle-power-selftest: the toggling idle activity was not caught (exit $$status)"; exit 1; \
	  fi

POWER_RUN ?= build/signoff/power_ssw
POWER_RECORD_DIR ?= build/power_record
POWER_RECORD_CASE := $(POWER_RECORD_DIR)/broken_run

# Power by group, unit and clock part, from one sign-off power run
power-record:
	@python3 -B scripts/power_record.py --run $(POWER_RUN) \
	  --out $(POWER_RECORD_DIR)/power_record.txt --json $(POWER_RECORD_DIR)/power_record.json

# Show the record failing on a copy of the run with the switching column removed,
# and on one with the activity cut short. Large files are linked, not copied.
power-record-selftest:
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "power-record-selftest: no power run in $(POWER_RUN)"; exit 1; }
	@rm -rf $(POWER_RECORD_CASE) && mkdir -p $(POWER_RECORD_CASE)/power $(POWER_RECORD_CASE)/activity
	@for item in report.json layout parasitics power/power.log power/unannotated.txt power/clocks.log $$(cd $(POWER_RUN) && ls power/macro*.lib); do \
	  ln -s $(abspath $(POWER_RUN))/$$item $(POWER_RECORD_CASE)/$$item; done
	@ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $(POWER_RECORD_CASE)/activity/activity.tcl
	@cut -f1-3,5- $(POWER_RUN)/power/instances.tsv > $(POWER_RECORD_CASE)/power/instances.tsv
	@python3 -B scripts/power_record.py --run $(POWER_RECORD_CASE) --out $(POWER_RECORD_DIR)/case.txt \
	  --json $(POWER_RECORD_DIR)/case.json > $(POWER_RECORD_DIR)/case_column.log 2>&1; \
	  status=$$?; cat $(POWER_RECORD_DIR)/case_column.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL: .*instances.tsv has no column switching_w' $(POWER_RECORD_DIR)/case_column.log; then \
	    echo "power-record-selftest: the missing switching column was caught"; \
	  else \
	    echo "power-record-selftest: the missing switching column was not caught (exit $$status)"; exit 1; \
	  fi
	@rm $(POWER_RECORD_CASE)/power/instances.tsv $(POWER_RECORD_CASE)/activity/activity.tcl
	@ln -s $(abspath $(POWER_RUN))/power/instances.tsv $(POWER_RECORD_CASE)/power/instances.tsv
	@head -n 100000 $(POWER_RUN)/activity/activity.tcl > $(POWER_RECORD_CASE)/activity/activity.tcl
	@python3 -B scripts/power_record.py --run $(POWER_RECORD_CASE) --out $(POWER_RECORD_DIR)/case.txt \
	  --json $(POWER_RECORD_DIR)/case.json > $(POWER_RECORD_DIR)/case_activity.log 2>&1; \
	  status=$$?; cat $(POWER_RECORD_DIR)/case_activity.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL: .*activity.tcl ends before the block that applies the activity' $(POWER_RECORD_DIR)/case_activity.log; then \
	    echo "power-record-selftest: the cut activity was caught"; \
	  else \
	    echo "power-record-selftest: the cut activity was not caught (exit $$status)"; exit 1; \
	  fi

measures: clock-tree hold-buffers utilization idle-power

measures-selftest: clock-tree-selftest hold-buffers-selftest utilization-selftest idle-power-selftest

.DEFAULT_GOAL := $(measures_default_goal)
