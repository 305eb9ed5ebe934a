# SELF-TEST OF THE OLDER CHECKS
# The four-state reset, equivalence and flat timing checks each run on bad inputs made in
# a scratch folder, and must fail with the line of their cause. These rules build neither
# level and write no parasitics: the placed netlists and the SPEFs of flat-timing are read
# as they stand, so a missing file fails the self-test.
.PHONY: checks-selftest-older

OLDER_SELFTEST := $(CHECKS)/selftest_older

# One case: $(1) name and log, $(2) pattern of the failure line, $(3) pattern of a line that
# shows its cause, $(4) command. It passes only on a non-zero exit with both lines and no PASS.
older_case = { echo "$(1)"; log=$(OLDER_SELFTEST)/$(1).log; $(4) > $$log 2>&1; status=$$?; \
  line=$$(grep -m1 -E '$(2)' $$log); cause=$$(grep -m1 -E '$(or $(3),$(2))' $$log); \
  if [ $$status -ne 0 ] && [ -n "$$line" ] && [ -n "$$cause" ] && ! grep -q '^PASS' $$log; then \
    echo "  $$line"; if [ -n '$(3)' ]; then echo "  $$cause"; fi; \
  else echo "FAIL checks_selftest_older: $(1) gave exit $$status without the line '$(2)'$(if $(3), or '$(3)')"; false; fi; }

# A faulty copy must differ from its original in exactly $(3) lines of diff output.
older_changed = test "$$(diff $(1) $(2) | grep -c '^[<>]')" = $(3) || \
  { echo "FAIL checks_selftest_older: $(2) is not $(1) with one line changed"; exit 1; }

OLDER_RESET = THREADS=$(THREADS) tools/reset_4state.sh
OLDER_EQUIVALENCE = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/equivalence_tile.sh
older_flat = $(FLAT_ENV) $(1) $(PNR) scripts/flat_timing.tcl

checks-selftest-older:
	@rm -rf $(OLDER_SELFTEST)
	@mkdir -p $(OLDER_SELFTEST)
	@for file in $(TILE)/4_place.v $(TOP)/4_place.v $(CHECKS)/tile_place.spef $(CHECKS)/top_place.spef; do \
	  test -s $$file || { echo "FAIL checks_selftest_older: missing file $$file"; exit 1; }; done

	@echo "faulty copies in $(OLDER_SELFTEST)"
# The register port's acknowledge loses its reset value, so csr_ack stays unknown.
	@cp -r rtl $(OLDER_SELFTEST)/rtl_no_reset
	@sed -i "/^      csr_ack    <= 1'b0;\$$/d" $(OLDER_SELFTEST)/rtl_no_reset/atb_reg_port.sv
	@$(call older_changed,rtl/atb_reg_port.sv,$(OLDER_SELFTEST)/rtl_no_reset/atb_reg_port.sv,1)
	@cp -r rtl $(OLDER_SELFTEST)/rtl_missing
	@rm $(OLDER_SELFTEST)/rtl_missing/atb_reg_port.sv
# The first AND2 of lane 0's adder in the update unit becomes an OR2 of the same drive.
	@awk '!done && /^ AND2x2_ASAP7_75t_R \\u_update\/g_lane\[0\]\.u_lane\/u_adder\// { sub(/^ AND2x2_/, " OR2x2_"); done = 1 } 1' \
	  $(TILE)/4_place.v > $(OLDER_SELFTEST)/tile_or_gate.v
	@$(call older_changed,$(TILE)/4_place.v,$(OLDER_SELFTEST)/tile_or_gate.v,2)
# Half the core period, and the tile's stall port renamed in its netlist and SPEF.
	@sed 's/^set core_period \([0-9.]*\)$$/set core_period [expr {\1 \/ 2}]/' $(TOP_SDC) > $(OLDER_SELFTEST)/half_period.sdc
	@$(call older_changed,$(TOP_SDC),$(OLDER_SELFTEST)/half_period.sdc,2)
	@sed 's/\<stall\>/stall_renamed/g' $(TILE)/4_place.v > $(OLDER_SELFTEST)/tile_renamed_stall.v
	@sed 's/\<stall\>/stall_renamed/g' $(CHECKS)/tile_place.spef > $(OLDER_SELFTEST)/tile_renamed_stall.spef
	@! cmp -s $(TILE)/4_place.v $(OLDER_SELFTEST)/tile_renamed_stall.v || \
	  { echo "FAIL checks_selftest_older: no stall port renamed in $(TILE)/4_place.v"; exit 1; }

	@echo "faulty runs"
	@failed=0; \
	$(call older_case,reset_no_reset,^FAIL reset_4state,cycle 1 after release: .*csr_ack x, \
	  RTL_DIR=$(abspath $(OLDER_SELFTEST)/rtl_no_reset) $(OLDER_RESET) $(OLDER_SELFTEST)/reset_no_reset) || failed=1; \
	$(call older_case,reset_missing_file,^FAIL reset_4state,rtl_missing/atb_reg_port\.sv, \
	  RTL_DIR=$(abspath $(OLDER_SELFTEST)/rtl_missing) $(OLDER_RESET) $(OLDER_SELFTEST)/reset_missing_file) || failed=1; \
	$(call older_case,equivalence_or_gate,^FAIL equivalence: .* exit 1[^0-9],, \
	  $(OLDER_EQUIVALENCE) $(OLDER_SELFTEST)/tile_or_gate.v $(OLDER_SELFTEST)/equivalence_or_gate) || failed=1; \
	$(call older_case,equivalence_no_answer,^FAIL equivalence: .* exit 2[^0-9],, \
	  EQUIVALENCE_BUDGET_S=1 $(OLDER_EQUIVALENCE) $(TILE)/4_place.v $(OLDER_SELFTEST)/equivalence_no_answer) || failed=1; \
	$(call older_case,equivalence_missing_netlist,^FAIL equivalence: no netlist,, \
	  $(OLDER_EQUIVALENCE) $(OLDER_SELFTEST)/absent.v $(OLDER_SELFTEST)/equivalence_missing_netlist) || failed=1; \
	$(call older_case,flat_half_period,^FAIL flat_timing$$,^stall +WNS setup -, \
	  $(call older_flat,SDC=$(OLDER_SELFTEST)/half_period.sdc)) || failed=1; \
	$(call older_case,flat_renamed_stall,^FAIL flat_timing: no port stall on u_tile0,, \
	  $(call older_flat,TILE_NETLIST=$(OLDER_SELFTEST)/tile_renamed_stall.v TILE_SPEF=$(OLDER_SELFTEST)/tile_renamed_stall.spef)) || failed=1; \
	$(call older_case,flat_missing_spef,absent\.spef,, \
	  $(call older_flat,TOP_SPEF=$(OLDER_SELFTEST)/absent.spef)) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "PASS checks_selftest_older: every check failed on its bad input"; fi; \
	exit $$failed
