# SCAN CHAINS OF A STITCHED LAYOUT
# A layout whose chains are stitched after the clock tree is checked on its stitched database:
# every chain from its scan input to its scan output within its clock, every scan flop on exactly
# one chain, each clock leaf's flops in one run, and the chains of a clock balanced. The rule
# for T5 builds the tile through the stitch.
.PHONY: check-chains-tile-r12 checks-selftest-chains

CHAINS_TILE_DEF ?= $(TILE_R12)/5_2_stitch.def
CHAINS_WORK     := $(CHECKS)/chains
CHAINS_ENV       = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS= CHAINS="clk_core {0 1 2 3}"

check-chains-tile-r12: $(CHAINS_TILE_DEF)
	@mkdir -p $(CHAINS_WORK)
	@$(call layout_session,$(CHAINS_WORK)/tile_r12,$(CHAINS_ENV) DEF=$(CHAINS_TILE_DEF) \
	  $(LAYOUT_CHECK) scripts/check_chains.tcl)

# SELF-TEST
# The stitched DEF must pass. A copy with two flops of one chain swapped across leaves must fail
# on the leaves alone, and a missing DEF must fail for being missing.
CHAINS_SELFTEST := $(CHAINS_WORK)/selftest

chains_case = { log=$(CHAINS_SELFTEST)/$(1).log; $(CHAINS_ENV) DEF=$(2) $(LAYOUT_CHECK) scripts/check_chains.tcl \
  > $$log 2>&1; status=$$?; line=$$(grep -m1 '^FAIL $(3)' $$log); \
  if [ $$status -eq 1 ] && [ -n "$$line" ] && [ "$$(grep -c '^FAIL' $$log)" = 1 ]; then echo "  $(1): $$line"; \
  else echo "FAIL checks_selftest_chains: $(1) gave exit $$status without the one line FAIL $(3)"; false; fi; }

checks-selftest-chains: $(CHAINS_TILE_DEF)
	@rm -rf $(CHAINS_SELFTEST)
	@mkdir -p $(CHAINS_SELFTEST)
	@$(CHAINS_ENV) DEF=$(CHAINS_TILE_DEF) $(LAYOUT_CHECK) scripts/check_chains.tcl > $(CHAINS_SELFTEST)/clean.log 2>&1 || \
	  { tail -20 $(CHAINS_SELFTEST)/clean.log; echo "FAIL checks_selftest_chains: $(CHAINS_TILE_DEF) does not pass"; exit 1; }
	@echo "  clean: $$(grep '^PASS chain_leaves' $(CHAINS_SELFTEST)/clean.log)"
	@PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHAINS_TILE_DEF) FAULT_DEF=$(CHAINS_SELFTEST)/swapped.def \
	  $(LAYOUT_CHECK) scripts/chain_faults.tcl > $(CHAINS_SELFTEST)/swapped_def.log 2>&1 || \
	  { tail -20 $(CHAINS_SELFTEST)/swapped_def.log; echo "FAIL checks_selftest_chains: no swapped copy"; exit 1; }
	@failed=0; \
	$(call chains_case,swapped,$(CHAINS_SELFTEST)/swapped.def,chain_leaves) || failed=1; \
	$(call chains_case,missing,$(CHAINS_SELFTEST)/absent.def,chains: missing file) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "PASS checks_selftest_chains: the check failed on each faulty input"; fi; \
	exit $$failed
