# Path and transition records of a sign-off run

# Keep the including Makefile's default goal, wherever this file is included
records_default_goal := $(.DEFAULT_GOAL)

RECORD_RUN ?= build/signoff/ssw
RECORDS_DIR ?= build/records
RECORDS_CASES := tests/cases
RECORD_STA ?= sta -no_splash -exit -threads 4
SLEW_CORNERS ?= slow_1p08V_125C typ_1p20V_25C
SRAM_MASTER := RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: records path-record path-record-selftest slew-record

# Worst setup and hold paths by class, and hold at the stepping B uncertainty
path-record:
	@mkdir -p $(RECORDS_DIR)
	python3 -B scripts/path_record.py $(RECORD_RUN) --out $(RECORDS_DIR)/path_record.txt

# Show the record failing on a run folder with an unreadable slack
path-record-selftest:
	@mkdir -p $(RECORDS_DIR)
	@python3 -B scripts/path_record.py $(RECORDS_CASES)/path_record/unreadable_slack > $(RECORDS_DIR)/path_record_case.log 2>&1; \
	  status=$$?; cat $(RECORDS_DIR)/path_record_case.log; \
	  if [ $$status -eq 1 ] && grep -q '^path_record: FAIL: timing/shift/fast_1p32V_m40C/sta.tsv line 5: cannot read slack' $(RECORDS_DIR)/path_record_case.log \
	     && ! grep -q '^==' $(RECORDS_DIR)/path_record_case.log; then \
	    echo "path-record-selftest: the unreadable slack was caught"; \
	  else \
	    echo "path-record-selftest: the unreadable slack was not caught (exit $$status)"; exit 1; \
	  fi

# Transitions of the functional mode by net class, on the run's netlist and parasitics
slew-record:
	@mkdir -p $(RECORDS_DIR)
	@for corner in $(SLEW_CORNERS); do \
	  echo "== slew_record $$corner"; \
	  RECORD_RUN=$(RECORD_RUN) RECORD_CORNER=$$corner RECORD_MODE=func RECORD_OUT=$(RECORDS_DIR) \
	  RECORD_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)_$$corner.lib" \
	    $(RECORD_STA) scripts/slew_record.tcl > $(RECORDS_DIR)/slew_record_$$corner.log 2>&1; \
	  status=$$?; grep '^slew_record:' $(RECORDS_DIR)/slew_record_$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^slew_record: wrote' $(RECORDS_DIR)/slew_record_$$corner.log; then \
	    grep -E '^(Error|\[ERROR)' $(RECORDS_DIR)/slew_record_$$corner.log; \
	    echo "slew_record: FAIL on $$corner (exit $$status), log $(RECORDS_DIR)/slew_record_$$corner.log"; exit 1; \
	  fi; \
	done

records: path-record slew-record

.DEFAULT_GOAL := $(records_default_goal)
