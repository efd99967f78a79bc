# Frozen layout checks of stepping B

# Keep the including Makefile's default goal, wherever this file is included
frozen_default_goal := $(.DEFAULT_GOAL)

FROZEN_DIR ?= build/frozen
FROZEN_CASES := tests/cases
BASE_DEF ?= build/ssw/6_final.def
ECO_DEF ?= build/ssw_stepb/6_final.def
LEF_A ?= build/ssw/views/ssw.lef
LEF_B ?= build/ssw_stepb/views/ssw.lef

.PHONY: check-frozen-layout check-frozen-layout-selftest compare-lef compare-lef-selftest

# Compare the ECO's SRAM placement and power grid with the base
check-frozen-layout:
	python3 -B scripts/check_frozen_layout.py --base $(BASE_DEF) --eco $(ECO_DEF)

# Show the check failing on a moved SRAM and a lost supply via, and on nothing else
check-frozen-layout-selftest:
	@mkdir -p $(FROZEN_DIR)
	@log=$(FROZEN_DIR)/check_frozen_layout_selftest.log; \
	  python3 -B scripts/check_frozen_layout.py --base $(FROZEN_CASES)/check_frozen_layout/base.def \
	    --eco $(FROZEN_CASES)/check_frozen_layout/moved_sram_lost_via.def > $$log; \
	  status=$$?; cat $$log; \
	  if [ $$status -eq 1 ] && grep -q '^MISS  u_rec_ram1.u_macro origin' $$log \
	     && grep -q '^MISS  VSS Metal4 STRIPE vias: only in the base: .*( 1787755 99980 ) via4_5' $$log \
	     && [ $$(grep -c '^MISS' $$log) -eq 2 ]; then \
	    echo "check-frozen-layout-selftest: the moved SRAM and the lost via were caught"; \
	  else \
	    echo "check-frozen-layout-selftest: the moved SRAM and the lost via were not caught (exit $$status)"; exit 1; \
	  fi

# Compare the abstracts of the two revisions
compare-lef:
	python3 -B scripts/compare_lef.py $(LEF_A) $(LEF_B)

# Show the comparison failing on a moved pin and a lost pin, and noting the changed obstruction
compare-lef-selftest:
	@mkdir -p $(FROZEN_DIR)
	@log=$(FROZEN_DIR)/compare_lef_selftest.log; \
	  python3 -B scripts/compare_lef.py $(FROZEN_CASES)/compare_lef/base.lef \
	    $(FROZEN_CASES)/compare_lef/moved_pin_lost_pin.lef > $$log; \
	  status=$$?; cat $$log; \
	  if [ $$status -eq 1 ] && grep -q '^MISS  pin srv_pos_valid: only in A' $$log \
	     && grep -q '^MISS  pin wcs_freq_valid shape: only in B: Metal3 RECT 1808.01 402.74' $$log \
	     && grep -q '^NOTE  ssw OBS: differs' $$log && [ $$(grep -c '^MISS' $$log) -eq 3 ]; then \
	    echo "compare-lef-selftest: the moved pin and the lost pin were caught"; \
	  else \
	    echo "compare-lef-selftest: the moved pin and the lost pin were not caught (exit $$status)"; exit 1; \
	  fi

.DEFAULT_GOAL := $(frozen_default_goal)
