# Equivalence checking of the ssw netlist

# Keep the including Makefile's default goal
equiv_default_goal := $(.DEFAULT_GOAL)

EQCHECK := eqcheck
EQUIV_SYNTH := gatesyn
EQUIV_DIR ?= build/equiv
EQUIV_JOB := python3 -B tools/equiv_job.py
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_SDC := constraints/ssw_func.sdc constraints/ssw_common.sdc
EQUIV_CASE := tests/cases/equiv/inverted_register.txt

# Netlist under proof: the last one of the flow through global placement
EQUIV_FLOW ?= build/ssw/3_2_scan_stitch.odb
EQUIV_NETLIST ?= build/ssw/3_2_scan_stitch.v
EQUIV_SYNTH_NETLIST ?= build/ssw/1_synth.v

# Kit views, the macro's last
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Scan is held off and its outputs are left out of both sides. The budget
# ends the run as undecided well within the CI time.
EQUIV_CLOCKS := clk pclk
EQUIV_CONSTANTS := scan_en test_mode
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_BUDGET := 300
EQUIV_THREADS := 4

.PHONY: equiv-gpl equiv-selftest

# Synthesize again, keeping stages and hints
$(EQUIV_DIR)/synth/ssw.v: $(EQUIV_RTL) $(EQUIV_SDC) tools/synth.tcl tools/equiv_synth.tcl
	@mkdir -p $(EQUIV_DIR)/synth
	@rm -rf $(EQUIV_DIR)/synth/stages $(EQUIV_DIR)/synth/hints
	@echo "== equiv: synthesis with hints"
	@start=$$(date +%s); \
	  $(EQUIV_SYNTH) tools/equiv_synth.tcl $(EQUIV_DIR)/synth $(firstword $(EQUIV_SDC)) $(EQUIV_RTL) \
	    > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; rm -f $@; exit 1; }; \
	  test -s $(EQUIV_DIR)/synth/hints/hints.lec || { echo "equiv: synthesis wrote no hints"; rm -f $@; exit 1; }; \
	  echo "== equiv: synthesis done in $$(( $$(date +%s) - start )) s"

# Write the RTL reference without the scan outputs
$(EQUIV_DIR)/reference/ssw.v: $(EQUIV_RTL)
	@mkdir -p $(EQUIV_DIR)/reference
	@echo "== equiv: reference"
	@$(EQUIV_SYNTH) ref --top ssw $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(EQUIV_DIR)/reference/ssw.findings -o $@ $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; rm -f $@; exit 1; }
	@grep -v -E '^(wire|memory|module|file) ' $(EQUIV_DIR)/reference/ssw.findings | sed 's/^/equiv: reference finding: /'

# Copy the netlist without the scan outputs
$(EQUIV_DIR)/gpl/net.v: $(EQUIV_NETLIST) $(EQUIV_FLOW) tools/equiv_job.py
	@mkdir -p $(EQUIV_DIR)/gpl
	@test -s $(EQUIV_NETLIST) || { echo "equiv: $(EQUIV_NETLIST) is missing or empty"; exit 1; }
	@$(EQUIV_JOB) netlist $(EQUIV_NETLIST) $@ $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))

# Break a copy of it for the self-test
$(EQUIV_DIR)/selftest/net.v: $(EQUIV_DIR)/gpl/net.v $(EQUIV_CASE) tools/equiv_job.py
	@mkdir -p $(EQUIV_DIR)/selftest
	@$(EQUIV_JOB) fault $< $@ $(EQUIV_CASE)

# Write the job of $(1) and run it from the real folder, since the checker
# refuses a path through the build link. The exit status goes to $(1).status.
define equiv_run
	@real=$$(readlink -f $(EQUIV_DIR)) && libs="" && \
	  for lib in $(EQUIV_LIBS); do libs="$$libs --liberty $$(readlink -f $$lib)"; done && \
	  cd $$real && python3 -B $(CURDIR)/tools/equiv_job.py job $(1).yaml --top ssw --reference reference/ssw.v \
	    --findings reference/ssw.findings --netlist $(1)/net.v $$libs \
	    $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	    --hints synth/hints --report $(1).json --log $(1).log \
	    --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS)
	@echo "== equiv: $(1), at most $(EQUIV_BUDGET) s"
	@real=$$(readlink -f $(EQUIV_DIR)) && start=$$(date +%s) && rm -f $$real/$(1).json && \
	  (cd $$real && $(EQCHECK) --config $(1).yaml > $(1).out 2>&1); status=$$?; \
	  echo $$status > $$real/$(1).status; \
	  $(EQUIV_JOB) summary $$real/$(1).json $$status | tee $$real/$(1).summary; \
	  echo "== equiv: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Prove the netlist of the flow equal to the RTL
equiv-gpl: $(EQUIV_FLOW) $(EQUIV_DIR)/synth/ssw.v $(EQUIV_DIR)/reference/ssw.v $(EQUIV_DIR)/gpl/net.v
	@if cmp -s $(EQUIV_DIR)/synth/ssw.v $(EQUIV_SYNTH_NETLIST); then \
	  echo "equiv: the hints come from a run that gave $(EQUIV_SYNTH_NETLIST)"; \
	else \
	  echo "equiv: $(EQUIV_SYNTH_NETLIST) differs from the hinted run, so the hints may guide less"; \
	fi
	$(call equiv_run,gpl)
	@status=$$(cat $(EQUIV_DIR)/gpl.status); \
	  if [ "$$status" = 0 ]; then \
	    echo "equiv-gpl: PASS, $(EQUIV_NETLIST) is equal to the RTL"; \
	  else \
	    tail -5 $(EQUIV_DIR)/gpl.out; \
	    echo "equiv-gpl: FAIL, no proof of $(EQUIV_NETLIST) (exit $$status; 1 differs, 2 undecided, 3-5 refused or could not run)"; \
	    exit 1; \
	  fi

# Show the check failing on a register whose input is inverted
equiv-selftest: $(EQUIV_DIR)/synth/ssw.v $(EQUIV_DIR)/reference/ssw.v $(EQUIV_DIR)/selftest/net.v
	$(call equiv_run,selftest)
	@status=$$(cat $(EQUIV_DIR)/selftest.status); \
	  expected=$$(sed -n 's/^difference //p' $(EQUIV_CASE)); \
	  if [ "$$status" = 1 ] && grep -q "^equiv: difference at $$expected of the RTL" $(EQUIV_DIR)/selftest.summary; then \
	    echo "equiv-selftest: the inverted register was caught at $$expected"; \
	  else \
	    tail -5 $(EQUIV_DIR)/selftest.out; \
	    echo "equiv-selftest: the inverted register was not caught (exit $$status)"; \
	    exit 1; \
	  fi

.DEFAULT_GOAL := $(equiv_default_goal)
