# Equivalence of revision A1: the A0 netlist with the connection patch
# against the A1 RTL

# Keep the including Makefile's default goal
equiv_a1_default_goal := $(.DEFAULT_GOAL)

A1_EQUIV_DIR ?= build/equiv_a1
A1_BASE_NETLIST ?= $(A0_BUILD)/6_final.v
A1_CONNECTIONS ?= $(A1_PATCH)
A1_EQUIV_CASE := tests/cases/eco_patch/wrong_connection.txt
A1_EQUIV_RTL = $(A1_RTL_FILES)

# The job is the one of equiv.mk. The unused spare flops need no key of
# their own, because mode replace compares outputs and macro pins, which they
# never reach. The checker's key for unread registers would also require
# golden_x: free, and the reference holds x from its case defaults.

.PHONY: equiv-a1 equiv-a1-final equiv-a1-selftest

# Synthesize the A1 RTL again, keeping stages and hints
$(A1_EQUIV_DIR)/synth/ssw.v: $(A1_SRC)/applied $(EQUIV_SDC) tools/synth.tcl tools/equiv_synth.tcl
	@mkdir -p $(A1_EQUIV_DIR)/synth
	@rm -rf $(A1_EQUIV_DIR)/synth/stages $(A1_EQUIV_DIR)/synth/hints
	@echo "== equiv A1: synthesis with hints"
	@start=$$(date +%s); \
	  $(EQUIV_SYNTH) tools/equiv_synth.tcl $(A1_EQUIV_DIR)/synth $(firstword $(EQUIV_SDC)) $(A1_EQUIV_RTL) \
	    > $(A1_EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(A1_EQUIV_DIR)/synth.log; rm -f $@; exit 1; }; \
	  test -s $(A1_EQUIV_DIR)/synth/hints/hints.lec || { echo "equiv A1: synthesis wrote no hints"; rm -f $@; exit 1; }; \
	  echo "== equiv A1: synthesis done in $$(( $$(date +%s) - start )) s"

# Write the A1 RTL reference without the scan outputs
$(A1_EQUIV_DIR)/reference/ssw.v: $(A1_SRC)/applied
	@mkdir -p $(A1_EQUIV_DIR)/reference
	@echo "== equiv A1: reference"
	@$(EQUIV_SYNTH) ref --top ssw $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(A1_EQUIV_DIR)/reference/ssw.findings -o $@ $(A1_EQUIV_RTL) \
	  > $(A1_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(A1_EQUIV_DIR)/reference.log; rm -f $@; exit 1; }
	@grep -v -E '^(wire|memory|module|file) ' $(A1_EQUIV_DIR)/reference/ssw.findings | sed 's/^/equiv A1: reference finding: /'

# Apply a patch of $(2) to the A0 netlist and take the scan outputs off the
# copy, as $(1)/net.v. The A0 netlist is read as it stands, never rebuilt.
define a1_patched_netlist
	@mkdir -p $(A1_EQUIV_DIR)/$(1)
	@test -s $(A1_BASE_NETLIST) || { echo "equiv A1: $(A1_BASE_NETLIST) is missing or empty"; exit 1; }
	@grep -q spare_c $(A1_BASE_NETLIST) || { echo "equiv A1: $(A1_BASE_NETLIST) holds no spare cells"; exit 1; }
	@python3 -B scripts/netlist_patch.py $(A1_BASE_NETLIST) $(2) $(A1_EQUIV_DIR)/$(1)/patched.v \
	  $(addprefix --liberty ,$(EQUIV_LIBS))
	@$(EQUIV_JOB) netlist $(A1_EQUIV_DIR)/$(1)/patched.v $(A1_EQUIV_DIR)/$(1)/net.v \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))
endef

# Run the jobs with equiv.mk's steps in the A1 folder
equiv-a1 equiv-a1-final equiv-a1-selftest: EQUIV_DIR = $(A1_EQUIV_DIR)

# Prove A0's netlist with the connection patch equal to the A1 RTL
equiv-a1: $(A1_EQUIV_DIR)/synth/ssw.v $(A1_EQUIV_DIR)/reference/ssw.v
	$(call a1_patched_netlist,patched,$(A1_CONNECTIONS))
	$(call equiv_run,patched)
	@status=$$(cat $(A1_EQUIV_DIR)/patched.status); \
	  if [ "$$status" = 0 ]; then \
	    echo "equiv-a1: PASS, $(A1_BASE_NETLIST) with $(A1_CONNECTIONS) is equal to the A1 RTL"; \
	  else \
	    tail -5 $(A1_EQUIV_DIR)/patched.out; \
	    echo "equiv-a1: FAIL, no proof of $(A1_BASE_NETLIST) with $(A1_CONNECTIONS) (exit $$status; 1 differs, 2 undecided, 3-5 refused or could not run)"; \
	    exit 1; \
	  fi

# Prove A1's final netlist, as routed, equal to the A1 RTL
equiv-a1-final: $(A1_EQUIV_DIR)/synth/ssw.v $(A1_EQUIV_DIR)/reference/ssw.v
	@mkdir -p $(A1_EQUIV_DIR)/final
	@test -s $(A1_BUILD)/6_final.v || { echo "equiv A1: $(A1_BUILD)/6_final.v is missing or empty"; exit 1; }
	@$(EQUIV_JOB) netlist $(A1_BUILD)/6_final.v $(A1_EQUIV_DIR)/final/net.v $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))
	$(call equiv_run,final)
	@status=$$(cat $(A1_EQUIV_DIR)/final.status); \
	  if [ "$$status" = 0 ]; then \
	    echo "equiv-a1-final: PASS, $(A1_BUILD)/6_final.v is equal to the A1 RTL"; \
	  else \
	    tail -5 $(A1_EQUIV_DIR)/final.out; \
	    echo "equiv-a1-final: FAIL, no proof of $(A1_BUILD)/6_final.v (exit $$status; 1 differs, 2 undecided, 3-5 refused or could not run)"; \
	    exit 1; \
	  fi

# Show the proof failing on a patch with one connection wrong: the case
# names the line of the patch and the net that it takes instead
equiv-a1-selftest: $(A1_EQUIV_DIR)/synth/ssw.v $(A1_EQUIV_DIR)/reference/ssw.v
	@mkdir -p $(A1_EQUIV_DIR)/selftest
	@line=$$(sed -n 's/^line //p' $(A1_EQUIV_CASE)); net=$$(sed -n 's/^net //p' $(A1_EQUIV_CASE)); \
	  count=$$(grep -c "^$$line " $(A1_CONNECTIONS)); \
	  test "$$count" = 1 || { echo "equiv-a1-selftest: '$$line' matches $$count lines of $(A1_CONNECTIONS)"; exit 1; }; \
	  sed "s|^$$line .*|$$line $$net|" $(A1_CONNECTIONS) > $(A1_EQUIV_DIR)/selftest/wrong.patch; \
	  echo "equiv-a1-selftest: '$$line' takes $$net in $(A1_EQUIV_DIR)/selftest/wrong.patch"
	$(call a1_patched_netlist,selftest,$(A1_EQUIV_DIR)/selftest/wrong.patch)
	$(call equiv_run,selftest)
	@status=$$(cat $(A1_EQUIV_DIR)/selftest.status); \
	  expected=$$(sed -n 's/^difference //p' $(A1_EQUIV_CASE)); \
	  if [ "$$status" = 1 ] && grep -qF "equiv: difference at $$expected of the RTL" $(A1_EQUIV_DIR)/selftest.summary; then \
	    echo "equiv-a1-selftest: the wrong connection was caught at $$expected"; \
	  else \
	    tail -5 $(A1_EQUIV_DIR)/selftest.out; \
	    echo "equiv-a1-selftest: the wrong connection was not caught at $$expected (exit $$status)"; \
	    exit 1; \
	  fi

.DEFAULT_GOAL := $(equiv_a1_default_goal)
