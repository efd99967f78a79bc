# Project checks of ssw

include tools/sim.mk

# Keep the including Makefile's default goal, wherever this file is included
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR ?= build/checks
CHECKS_CASES := tests/cases
CHECK_DEF ?= build/ssw/3_3_detail_place.def
PLACED_NETLIST := $(CHECKS_DIR)/ssw_placed.v
SCAN_NETLIST ?= $(PLACED_NETLIST)
XCHECK_NETLIST ?=
XCHECK_DESIGN ?=
GATING_NETLIST ?= $(PLACED_NETLIST)

.PHONY: scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest clock-gating clock-gating-selftest checks-selftest

# Verilog of the placed, stitched design
$(PLACED_NETLIST): $(CHECK_DEF) scripts/write_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	@echo "== netlist of $(CHECK_DEF)"
	@CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ $(NETLIST_WRITE_RUN) scripts/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/write_netlist.log; rm -f $@; exit 1; }
	@tail -1 $(CHECKS_DIR)/write_netlist.log

# Shift a pattern through every chain
scan-shift: $(SCAN_NETLIST)
	python3 -B scripts/scan_shift.py --netlist $(SCAN_NETLIST) --simulator "$(SIM_RUN)" --out $(CHECKS_DIR)/scan_shift

# Show the check failing on a flop that does not shift and on a cut chain
scan-shift-selftest: $(SCAN_NETLIST)
	@for case in scan_enable_low:'chain 3 length [0-9]* FAIL' cut_chain:'chain 5 length - FAIL'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  python3 -B scripts/scan_shift.py --netlist $(SCAN_NETLIST) --simulator "$(SIM_RUN)" \
	    --out $(CHECKS_DIR)/scan_shift_$$name --edit $(CHECKS_CASES)/scan_shift/$$name.txt \
	    > $(CHECKS_DIR)/scan_shift_$$name.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/scan_shift_$$name.log; \
	  if [ $$status -eq 1 ] && grep -q "$$expected" $(CHECKS_DIR)/scan_shift_$$name.log \
	     && [ $$(grep -c 'length .* PASS' $(CHECKS_DIR)/scan_shift_$$name.log) -eq 7 ]; then \
	    echo "scan-shift-selftest: $$name was caught"; \
	  else \
	    echo "scan-shift-selftest: $$name was not caught (exit $$status)"; exit 1; \
	  fi; \
	done

# Check that no output is unknown after reset
reset-xcheck:
	python3 -B scripts/reset_xcheck.py --simulator "$(SIM_RUN)" --out $(CHECKS_DIR)/reset_xcheck \
	  $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST)) $(if $(XCHECK_DESIGN),--design $(XCHECK_DESIGN))

# Show the check failing on a register left out of the reset
reset-xcheck-selftest:
	@mkdir -p $(CHECKS_DIR)
	@python3 -B scripts/reset_xcheck.py --simulator "$(SIM_RUN)" --out $(CHECKS_DIR)/reset_xcheck_case \
	  --patch $(CHECKS_CASES)/reset_xcheck/freq_word_unreset.patch > $(CHECKS_DIR)/reset_xcheck_case.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/reset_xcheck_case.log; \
	  if [ $$status -eq 1 ] && grep -q '^reset_xcheck: rtl FAIL: .*(wcs_freq_word)' $(CHECKS_DIR)/reset_xcheck_case.log; then \
	    echo "reset-xcheck-selftest: the unreset register was caught"; \
	  else \
	    echo "reset-xcheck-selftest: the unreset register was not caught (exit $$status)"; exit 1; \
	  fi

# Count the flops behind clock gates
clock-gating: $(GATING_NETLIST)
	python3 -B scripts/clock_gating.py --netlist $(GATING_NETLIST) --out $(CHECKS_DIR)/clock_gating.txt

# Show the check failing on a netlist with too few gated flops
clock-gating-selftest:
	@mkdir -p $(CHECKS_DIR)
	@python3 -B scripts/clock_gating.py --netlist $(CHECKS_CASES)/clock_gating/few_gated.v \
	  --out $(CHECKS_DIR)/clock_gating_case.txt > $(CHECKS_DIR)/clock_gating_case.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/clock_gating_case.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL: 50.0% of flops' $(CHECKS_DIR)/clock_gating_case.log \
	     && grep -q 'FAIL: 1 flops have a clock' $(CHECKS_DIR)/clock_gating_case.log; then \
	    echo "clock-gating-selftest: the low share and the untraced clock were caught"; \
	  else \
	    echo "clock-gating-selftest: the bad netlist was not caught (exit $$status)"; exit 1; \
	  fi

checks-selftest: scan-shift-selftest reset-xcheck-selftest clock-gating-selftest

.DEFAULT_GOAL := $(checks_default_goal)
