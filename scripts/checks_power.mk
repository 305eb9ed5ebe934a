# POWER BY UNIT AND GROUP
# Sign-off's power check alone writes each instance's power at the workload; the project's
# script sums it by unit and by group (clock network, registers, logic, hold buffers,
# leakage by threshold voltage) and lists the registers that no clock gate stops. The rule
# builds nothing, so a missing listing or netlist fails it. Another level is given on the
# command line, e.g. POWER_LEVEL=sanya_atb POWER_NETLIST=build/top/6_final.v, with the
# tile's own listing for the power of each tile (POWER_BLOCKS=atb_tile=TSV).
.PHONY: signoff-power power-groups power-groups-tile power-groups-top power-groups-tile-r12 \
        power-groups-top-r12 checks-selftest-power

SIGNOFF_POWER ?= $(BUILD)/signoff_power
POWER_LEVEL   ?= atb_tile
POWER_NETLIST ?= $(TILE)/6_final.v
POWER_RUN     ?= $(SIGNOFF_POWER)/$(POWER_LEVEL)
POWER_WORK    ?= $(CHECKS)/power_groups/$(POWER_LEVEL)
POWER_LEFS    ?= $(if $(filter atb_tile%,$(POWER_LEVEL)),$(TILE_CELL_LEFS),$(TOP_LEFS))
POWER_BLOCKS  ?=

# One run: $(1) level, $(2) instances.tsv, $(3) netlist, $(4) folder of the log and listings.
# It prints the report and passes only on exit 0 with the PASS line and no FAIL line.
power_run = { mkdir -p $(4); log=$(4)/power_groups.log; \
  $(PYTHON_EXE) scripts/power_groups.py --level $(1) --instances $(2) --netlist $(3) \
    --config signoff/$(1).toml $(foreach block,$(POWER_BLOCKS),--block $(block)) --lef $(POWER_LEFS) \
    --output $(4) > $$log 2>&1; status=$$?; \
  grep -v '^FAIL' $$log; grep '^FAIL' $$log; \
  if [ $$status -eq 0 ] && grep -q '^PASS power_groups' $$log && ! grep -q '^FAIL' $$log; then true; \
  else grep -q '^FAIL' $$log || echo "FAIL power_groups: no result, exit $$status"; false; fi; }

# Sign-off's power check on one level, in a folder apart from the level's whole run.
signoff-power:
	signoff run signoff/$(POWER_LEVEL).toml -j $(THREADS) --only power --out $(POWER_RUN)

power-groups:
	@$(call power_run,$(POWER_LEVEL),$(POWER_RUN)/power/instances.tsv,$(POWER_NETLIST),$(POWER_WORK))

power-groups-tile:
	@$(MAKE) --no-print-directory power-groups POWER_LEVEL=atb_tile POWER_NETLIST=$(TILE)/6_final.v
power-groups-top:
	@$(MAKE) --no-print-directory power-groups POWER_LEVEL=sanya_atb POWER_NETLIST=$(TOP)/6_final.v \
	  POWER_BLOCKS=atb_tile=$(SIGNOFF_POWER)/atb_tile/power/instances.tsv
# The revision 1.2 levels are read from their whole sign-off runs.
power-groups-tile-r12:
	@$(MAKE) --no-print-directory power-groups POWER_LEVEL=atb_tile_r12 POWER_NETLIST=$(BUILD)/tile_r12/6_final.v \
	  POWER_RUN=$(BUILD)/signoff/atb_tile_r12
power-groups-top-r12:
	@$(MAKE) --no-print-directory power-groups POWER_LEVEL=sanya_atb_r12 POWER_NETLIST=$(BUILD)/top_r12/6_final.v \
	  POWER_RUN=$(BUILD)/signoff/sanya_atb_r12 POWER_BLOCKS=atb_tile=$(BUILD)/signoff/atb_tile_r12/power/instances.tsv

# SELF-TEST
# The level's listing must pass, and each faulty input must fail with the FAIL line of its
# cause: no listing, a row cut short, a column renamed and a netlist instance cut open.
POWER_SELFTEST ?= $(CHECKS)/power_groups/selftest
POWER_TSV      ?= $(POWER_RUN)/power/instances.tsv

# One case: $(1) name, $(2) text of its FAIL line, $(3) instances.tsv, $(4) netlist. The
# self-test of the hold-buffer count defines expect_fail.
power_case = $(call expect_fail,power_groups,checks_selftest_power,$(1),$(2), \
  $(call power_run,$(POWER_LEVEL),$(3),$(4),$(POWER_SELFTEST)/$(1)),$(POWER_SELFTEST)/$(1).out)

# A faulty copy must differ from its original in exactly $(3) lines of diff output.
power_changed = test "$$(diff $(1) $(2) | grep -c '^[<>]')" = $(3) || \
  { echo "FAIL checks_selftest_power: $(2) is not $(1) with one line changed"; exit 1; }

checks-selftest-power:
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)
	@for file in $(POWER_TSV) $(POWER_NETLIST); do \
	  test -s $$file || { echo "FAIL checks_selftest_power: missing file $$file"; exit 1; }; done
	@echo "clean"; $(call power_run,$(POWER_LEVEL),$(POWER_TSV),$(POWER_NETLIST),$(POWER_SELFTEST)/clean) \
	  > $(POWER_SELFTEST)/clean.out 2>&1 || { cat $(POWER_SELFTEST)/clean.out; \
	  echo "FAIL checks_selftest_power: $(POWER_TSV) does not pass"; exit 1; }; \
	grep '^PASS power_groups' $(POWER_SELFTEST)/clean.out | sed 's/^/  /'
# The tenth row loses its last field, leakage_w becomes leak_w, and the first two-input NAND
# of the netlist loses the parenthesis that opens its connections.
	@awk -F'\t' -v OFS='\t' 'NR == 10 { NF = NF - 1 } 1' $(POWER_TSV) > $(POWER_SELFTEST)/short_row.tsv
	@$(call power_changed,$(POWER_TSV),$(POWER_SELFTEST)/short_row.tsv,2)
	@sed '1s/\<leakage_w\>/leak_w/' $(POWER_TSV) > $(POWER_SELFTEST)/renamed_column.tsv
	@$(call power_changed,$(POWER_TSV),$(POWER_SELFTEST)/renamed_column.tsv,2)
	@awk '!done && /^ NAND2x[0-9p]*_ASAP7_75t_[RLS]* / { sub(/  *\(/, " "); done = 1 } 1' \
	  $(POWER_NETLIST) > $(POWER_SELFTEST)/open_instance.v
	@$(call power_changed,$(POWER_NETLIST),$(POWER_SELFTEST)/open_instance.v,2)
	@failed=0; \
	$(call power_case,missing_listing,cannot read,$(POWER_SELFTEST)/absent/instances.tsv,$(POWER_NETLIST)) || failed=1; \
	$(call power_case,short_row,fields where the header has,$(POWER_SELFTEST)/short_row.tsv,$(POWER_NETLIST)) || failed=1; \
	$(call power_case,renamed_column,has no column leakage_w,$(POWER_SELFTEST)/renamed_column.tsv,$(POWER_NETLIST)) || failed=1; \
	$(call power_case,open_instance,unparsed statement,$(POWER_TSV),$(POWER_SELFTEST)/open_instance.v) || failed=1; \
	rm -f $(POWER_SELFTEST)/open_instance.v; \
	if [ $$failed -eq 0 ]; then echo "PASS checks_selftest_power: every case failed as expected"; else exit 1; fi
