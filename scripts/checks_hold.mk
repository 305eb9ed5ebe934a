# HOLD BUFFERS
# The buffers that hold repair left in a level's final database, counted by hierarchy, by the
# end pins where their chains end and by cause. The rule builds nothing, so a missing database
# fails it. Another level is given on the command line, e.g. HOLD_LEVEL=build/top_r12, and a
# bound with HOLD_LIMIT, above which the check fails.
.PHONY: hold-buffers hold-buffers-tile hold-buffers-tile-r12 hold-buffers-top-r12 checks-selftest-hold

HOLD_LEVEL    ?= $(TOP)
HOLD_DATABASE ?= 6_final.odb
HOLD_LIMIT    ?=
HOLD_WORK     ?= $(if $(filter $(TOP),$(HOLD_LEVEL)),$(CHECKS)/hold_buffers,$(CHECKS)/$(notdir $(HOLD_LEVEL))/hold_buffers)

# A DEF is read with the macros' LEFs. A tile level (a folder named tile*) has none.
HOLD_MACRO_LEFS ?= $(if $(filter tile%,$(notdir $(HOLD_LEVEL))),,$(SRAM_LEFS) $(TILE)/atb_tile.lef)

# One run: $(1) level folder, $(2) database in it, $(3) folder of the log and listings, $(4)
# limit or nothing. It prints the report and passes only on exit 0 with the PASS line and no
# FAIL line.
hold_run = { mkdir -p $(3); log=$(3)/hold_buffers.log; \
  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(HOLD_MACRO_LEFS)" HOLD_LIMIT=$(4) \
  LEVEL_DIR=$(1) DATABASE=$(2) OUTPUT_DIR=$(3) $(PNR) scripts/hold_buffers.tcl > $$log 2>&1; status=$$?; \
  sed -n '/^Hold buffers of/,/^\(PASS\|FAIL\) hold_buffers/{/^FAIL/!p;}' $$log; grep '^FAIL' $$log; \
  if [ $$status -eq 0 ] && grep -q '^PASS hold_buffers' $$log && ! grep -q '^FAIL' $$log; then true; \
  else grep -q '^FAIL' $$log || { tail -20 $$log; echo "FAIL hold_buffers: no result, exit $$status"; }; false; fi; }

hold-buffers:
	@$(call hold_run,$(HOLD_LEVEL),$(HOLD_DATABASE),$(HOLD_WORK),$(HOLD_LIMIT))

# REVISION 1.2 BOUNDS
# The new tile and top (T5, B10) are held to the revision's targets. The 1.1 tile (T4) is
# counted without a bound.
HOLD_LIMIT_TILE := 1000
HOLD_LIMIT_TOP  := 4000

hold-buffers-tile:
	@$(MAKE) --no-print-directory hold-buffers HOLD_LEVEL=$(TILE)
hold-buffers-tile-r12:
	@$(MAKE) --no-print-directory hold-buffers HOLD_LEVEL=$(BUILD)/tile_r12 HOLD_LIMIT=$(HOLD_LIMIT_TILE)
hold-buffers-top-r12:
	@$(MAKE) --no-print-directory hold-buffers HOLD_LEVEL=$(BUILD)/top_r12 HOLD_LIMIT=$(HOLD_LIMIT_TOP)

# SELF-TEST
# The level's final DEF must pass, and each faulty input must fail through the same rule with
# the FAIL line of its cause: no database, a file that is no database, the hold buffers under
# another name, a gate under a hold buffer's name, a hold buffer whose output is cut from its
# net, a limit that is no count, and the clean DEF with a limit one below its count.
HOLD_SELFTEST := $(HOLD_WORK)/selftest
HOLD_DEF      ?= $(HOLD_LEVEL)/6_final.def

# A faulty case of a check: $(1) the check's name in its FAIL line, $(2) the self-test's name,
# $(3) case, $(4) text of the FAIL line, $(5) command, $(6) its output. The case passes only on
# a non-zero exit with that line and no PASS line.
expect_fail = { echo "$(3)"; $(5) > $(6) 2>&1; status=$$?; \
  line=$$(grep '^FAIL $(1)' $(6) | grep -m1 -F '$(4)'); \
  if [ $$status -ne 0 ] && [ -n "$$line" ] && ! grep -q '^PASS' $(6); then echo "  $$line"; \
  else echo "FAIL $(2): $(3) gave exit $$status without the line '$(4)'"; false; fi; }

# One case: $(1) name, $(2) text of its FAIL line, $(3) level folder, $(4) database, $(5) limit.
hold_case = $(call expect_fail,hold_buffers,checks_selftest_hold,$(1),$(2), \
  $(call hold_run,$(3),$(4),$(HOLD_SELFTEST)/$(1),$(5)),$(HOLD_SELFTEST)/$(1).out)

# A faulty copy must differ from the final DEF in exactly $(2) lines of diff output.
hold_changed = test "$$(diff $(HOLD_DEF) $(1) | grep -c '^[<>]')" = $(2) || \
  { echo "FAIL checks_selftest_hold: $(1) does not differ from $(HOLD_DEF) in $(2) lines"; exit 1; }

# The gate that takes a hold buffer's name is the first two-input NAND of the DEF with a plain
# name, renamed in its component and in its net connections.
checks-selftest-hold:
	@rm -rf $(HOLD_SELFTEST)
	@mkdir -p $(HOLD_SELFTEST)/absent $(HOLD_SELFTEST)/empty $(HOLD_SELFTEST)/renamed \
	  $(HOLD_SELFTEST)/gate $(HOLD_SELFTEST)/cut
	@test -s $(HOLD_DEF) || { echo "FAIL checks_selftest_hold: missing $(HOLD_DEF)"; exit 1; }
	@echo "clean"; $(call hold_run,$(dir $(HOLD_DEF)),$(notdir $(HOLD_DEF)),$(HOLD_SELFTEST)/clean) \
	  > $(HOLD_SELFTEST)/clean.out 2>&1 || { cat $(HOLD_SELFTEST)/clean.out; \
	  echo "FAIL checks_selftest_hold: $(HOLD_DEF) does not pass"; exit 1; }; \
	grep '^PASS hold_buffers' $(HOLD_SELFTEST)/clean.out | sed 's/^/  /'
	@: > $(HOLD_SELFTEST)/empty/6_final.odb
	@sed -E 's/\bhold([0-9]+)\b/spare\1/g' $(HOLD_DEF) > $(HOLD_SELFTEST)/renamed/6_final.def
	@gate=$$(sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([A-Za-z0-9_/]*\) NAND2x[0-9p]*_ASAP7.*/\1/p' $(HOLD_DEF) | head -1); \
	test -n "$$gate" || { echo "FAIL checks_selftest_hold: no NAND2 in $(HOLD_DEF)"; exit 1; }; \
	sed "s# $$gate # hold999999 #g" $(HOLD_DEF) > $(HOLD_SELFTEST)/gate/6_final.def
	@sed -E '0,/\( ([^ ]*\/)?hold[0-9]+ Y \) /s///' $(HOLD_DEF) > $(HOLD_SELFTEST)/cut/6_final.def
	@$(call hold_changed,$(HOLD_SELFTEST)/cut/6_final.def,2)
	@count=$$(sed -n 's/^PASS hold_buffers: \([0-9]*\) hold buffers.*/\1/p' $(HOLD_SELFTEST)/clean.out); \
	test -n "$$count" || { echo "FAIL checks_selftest_hold: no count in $(HOLD_SELFTEST)/clean.out"; exit 1; }; \
	below=$$((count - 1)); failed=0; \
	$(call hold_case,missing_database,missing database,$(HOLD_SELFTEST)/absent,6_final.odb) || failed=1; \
	$(call hold_case,not_a_database,no result,$(HOLD_SELFTEST)/empty,6_final.odb) || failed=1; \
	$(call hold_case,renamed_buffers,no instance named as a hold repair,$(HOLD_SELFTEST)/renamed,6_final.def) || failed=1; \
	$(call hold_case,gate_named_hold,is named as a hold repair but is a NAND2,$(HOLD_SELFTEST)/gate,6_final.def) || failed=1; \
	$(call hold_case,cut_output,no end pin that can be classified,$(HOLD_SELFTEST)/cut,6_final.def) || failed=1; \
	$(call hold_case,limit_not_a_count,is not a count,$(dir $(HOLD_DEF)),$(notdir $(HOLD_DEF)),1e3) || failed=1; \
	$(call hold_case,over_limit,above the limit of,$(dir $(HOLD_DEF)),$(notdir $(HOLD_DEF)),$$below) || failed=1; \
	rm -f $(HOLD_SELFTEST)/*/6_final.def; \
	if [ $$failed -eq 0 ]; then echo "PASS checks_selftest_hold: every case failed as expected"; else exit 1; fi
