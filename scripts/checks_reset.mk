# RESET REACH
# The rules use CHECKS and PYTHON_EXE, so this file is included after scripts/checks.mk.
.PHONY: reset-reach checks-selftest-reset-reach

RESET_REACH := $(CHECKS)/reset_reach

# $(1) RTL folder, $(2) work folder. The clock-gate cell's simulation model only gives the
# blackbox its pin directions.
reset_reach = $(PYTHON_EXE) scripts/reset_reach.py --rtl $(1) --cells tb/asap7_icg_model.sv --work $(2)

reset-reach:
	@$(call reset_reach,$(or $(RTL_DIR),rtl),$(RESET_REACH))

# SELF-TEST
# The RTL of the last commit before the reset repair, in which the register-port reset
# reached the register block's write enables through the core side's reset chain, must fail
# with these lines.
RESET_REACH_BEFORE := 8a58bfb
RESET_REACH_SELFTEST := $(RESET_REACH)/before
RESET_REACH_ENABLE := FAIL reset_reach: u_regs.seq_len reached by rst_csr_n at its enable through u_regs.write, not cleared by it
RESET_REACH_CLEAR := FAIL reset_reach: u_regs.cycles reached by rst_csr_n at its synchronous reset through u_regs.start_request, not cleared by it

checks-selftest-reset-reach:
	@rm -rf $(RESET_REACH_SELFTEST)
	@mkdir -p $(RESET_REACH_SELFTEST)
	@git archive $(RESET_REACH_BEFORE) rtl | tar -x -C $(RESET_REACH_SELFTEST) || \
	  { echo "FAIL checks_selftest_reset_reach: no RTL at commit $(RESET_REACH_BEFORE)"; exit 1; }
	@log=$(RESET_REACH_SELFTEST)/reset_reach.log; \
	$(call reset_reach,$(RESET_REACH_SELFTEST)/rtl,$(RESET_REACH_SELFTEST)) > $$log 2>&1; status=$$?; \
	missing=0; \
	for line in '$(RESET_REACH_ENABLE)' '$(RESET_REACH_CLEAR)'; do \
	  if grep -q -x -F "$$line" $$log; then echo "  $$line"; else echo "  missing: $$line"; missing=1; fi; \
	done; \
	if [ $$status -eq 1 ] && [ $$missing -eq 0 ] && ! grep -q '^PASS' $$log; then \
	  echo "PASS checks_selftest_reset_reach: the RTL before the reset repair fails"; \
	else echo "FAIL checks_selftest_reset_reach: exit $$status (log $$log)"; exit 1; fi
