# RETIRE-WAIT CHECKS
.PHONY: registers-proof registers-faults

REGISTERS_CHECKS = $(CHECKS)/registers
REGISTERS_FAULTS = $(REGISTERS_CHECKS)/faults

# PROOF
# $(1) sources, $(2) work folder. The rule starts from any state of the register
# block, so induction closes it within a few cycles.
registers_proof = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' '[options]' 'mode prove' 'depth 4' '' '[engines]' 'smtbmc yices' '' '[script]' \
    'read_slang --top atb_regs atb_pkg.sv atb_sync.sv atb_regs.sv atb_retire_waits_rule.sv' 'prep -top atb_regs' '' \
    '[files]' $(1)/rtl/atb_pkg.sv $(1)/rtl/atb_sync.sv $(1)/rtl/atb_regs.sv $(1)/tb/atb_retire_waits_rule.sv \
    > $(2)/rule.sby && \
  timeout 600 sby -f -d $(2)/run $(2)/rule.sby > $(2)/proof.log 2>&1

registers-proof:
	@$(call registers_proof,$(CURDIR),$(REGISTERS_CHECKS)/proof); status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(REGISTERS_CHECKS)/proof/proof.log; then \
	  echo "PASS registers_proof: RETIRE_WAITS rule proved by induction (cleared, saturated, counted)"; \
	else \
	  grep -m3 -E 'Assert failed|ERROR|Error' $(REGISTERS_CHECKS)/proof/proof.log; \
	  echo "FAIL registers_proof: exit $$status (log $(REGISTERS_CHECKS)/proof/proof.log)"; exit 1; fi

# FAULTY COPIES
# Each patch tests/cases/faults/retire_waits_NAME.patch must fail the bench, the retire-wait checker of
# the stall checks or the proof with the lines written against it. $(1) NAME, $(2) the runs of
# design.json that it needs (words of their plusargs), $(3) and $(4) lines that those runs must
# print, $(5) the assertion that the proof must fail. Each copy is a fresh copy of the sources
# in a folder of its own, and its design.json keeps only the runs named. A run that
# cannot build or start prints none of the lines, so it fails here. bench_checks.sh writes its
# summary through tee, which can still be writing after the script exits, so only its exit
# status and the run logs are read.
define registers_fault
{ echo "$(1)"; dir=$(REGISTERS_FAULTS)/$(1); rm -rf $$dir; mkdir -p $$dir; ok=1; \
  mkdir $$dir/src && cp -r rtl tb model macros design.json $$dir/src/ && \
    patch -s -p1 -d $$dir/src < tests/cases/faults/retire_waits_$(1).patch || \
    { echo "FAIL registers_faults: $(1) does not apply"; exit 1; }; \
  if [ -n '$(2)' ]; then \
    python3 -c 'import json, sys; path, words = sys.argv[1], sys.argv[2].split(); design = json.load(open(path)); \
      runs = [args for args in design["bench"]["plusargs"] if set(words) & {word.lstrip("+") for word in args.split()}]; \
      design["bench"]["plusargs"] = runs; json.dump(design, open(path, "w"), indent=1); sys.exit(len(runs) == 0)' \
      $$dir/src/design.json '$(2)' || { echo "  no run of design.json matches '$(2)'"; ok=0; }; \
    SOURCE_DIR=$$dir/src THREADS=$(THREADS) tools/bench_checks.sh $$dir/runs > $$dir/bench.log 2>&1; status=$$?; \
    if [ $$status -ne 1 ]; then echo "  bench runs gave exit $$status, expected 1"; ok=0; fi; \
    for line in '$(3)' '$(4)'; do \
      [ -z "$$line" ] && continue; \
      hits=$$(grep -F -c "$$line" $$dir/runs/run.*.log 2>/dev/null | awk -F: '{ sum += $$NF } END { print sum + 0 }'); \
      if [ $$hits -gt 0 ]; then echo "  '$$line' $$hits times"; else echo "  '$$line' not printed"; ok=0; fi; \
    done; \
  fi; \
  if [ -n '$(5)' ]; then \
    $(call registers_proof,$(abspath $(REGISTERS_FAULTS))/$(1)/src,$$dir/proof); status=$$?; \
    line='Assert failed in atb_regs: u_retire_waits_rule.$(5)'; \
    if [ $$status -ne 0 ] && grep -q -F "$$line" $$dir/proof/proof.log; then echo "  proof: $$line"; \
    else echo "  proof gave exit $$status without '$$line'"; ok=0; fi; \
  fi; \
  [ $$ok -eq 1 ] || { echo "FAIL registers_faults: $(1) (logs in $$dir)"; false; }; }
endef

# The unchanged sources pass the same runs in stall-checks and the proof in registers-proof.
registers-faults: registers-proof
	@rm -rf $(REGISTERS_FAULTS)
	@failed=0; \
	$(call registers_fault,out_blocked,test=lengths,BENCH FAIL len8: RETIRE_WAITS,u_retire_waits_check: RETIRE_WAITS,) || failed=1; \
	$(call registers_fault,lag_one,case=pad20,u_retire_waits_check: RETIRE_WAITS,,) || failed=1; \
	$(call registers_fault,lag_three,test=registers test=stall_boundary,BENCH FAIL len1: RETIRE_WAITS 45 after the pass,BENCH FAIL seed128_p1: RETIRE_WAITS,counted) || failed=1; \
	$(call registers_fault,no_busy,,,,counted) || failed=1; \
	$(call registers_fault,no_start_clear,test=registers,BENCH FAIL len1: RETIRE_WAITS 46 after the pass,u_retire_waits_check: RETIRE_WAITS,cleared) || failed=1; \
	$(call registers_fault,start_busy_clear,test=registers,BENCH FAIL after START while busy: RETIRE_WAITS reads,u_retire_waits_check: RETIRE_WAITS,counted) || failed=1; \
	$(call registers_fault,port_reset_clear,test=reset_csr,BENCH FAIL first read after a register-port reset: RETIRE_WAITS reads,u_retire_waits_check: RETIRE_WAITS,counted) || failed=1; \
	$(call registers_fault,core_reset_kept,test=reset_core,BENCH FAIL first read after a core reset during a pass: RETIRE_WAITS reads,u_retire_waits_check: RETIRE_WAITS,cleared) || failed=1; \
	$(call registers_fault,no_saturation,,,,saturated) || failed=1; \
	$(call registers_fault,writable,test=registers,BENCH FAIL write to a read-only register: register 0x2c reads 0xffffffff,,) || failed=1; \
	$(call registers_fault,unmapped_alias,test=registers,BENCH FAIL unmapped address after a pass: register 0x30 reads,,) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL registers_faults: a faulty copy did not fail as expected"; exit 1; fi; \
	echo "PASS registers_faults: every faulty copy failed as expected"
