# PROJECT CHECKS
# The rules below use the level variables of the Makefile, so this file is included after them.
CHECKS := $(BUILD)/checks

.PHONY: checks flat-timing slvt-share equivalence reset-4state stall-checks checks-selftest-stall

checks: slvt-share equivalence reset-4state flat-timing

# FLAT TIMING
# Each level's parasitics are estimated from its own placement, then the tiles' are read under
# every tile instance of the flat design.
$(CHECKS)/tile_place.spef: $(TILE)/4_place.odb scripts/placed_parasitics.tcl flow/setup.tcl $(TILE_SDC)
	@mkdir -p $(CHECKS)/logs
	$(call run_logged,$(TILE_ENV) SPEF=$@ $(PNR) scripts/placed_parasitics.tcl,$(CHECKS)/logs/tile_parasitics.log)

$(CHECKS)/top_place.spef: $(TOP)/4_place.odb scripts/placed_parasitics.tcl flow/setup.tcl $(TOP_SDC)
	@mkdir -p $(CHECKS)/logs
	$(call run_logged,$(TOP_ENV) SPEF=$@ $(PNR) scripts/placed_parasitics.tcl,$(CHECKS)/logs/top_parasitics.log)

FLAT_LOG := $(CHECKS)/logs/flat_timing.log
FLAT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(TOP_SDC) \
            TILE_NETLIST=$(TILE)/4_place.v TILE_SPEF=$(CHECKS)/tile_place.spef \
            TOP_NETLIST=$(TOP)/4_place.v TOP_SPEF=$(CHECKS)/top_place.spef

flat-timing: $(CHECKS)/tile_place.spef $(CHECKS)/top_place.spef
	@echo flat_timing
	@$(FLAT_ENV) $(PNR) scripts/flat_timing.tcl > $(FLAT_LOG) 2>&1 || { \
	  if grep -q '^FAIL flat_timing' $(FLAT_LOG); then sed -n '/^FAIL flat_timing:/p; /^Flat timing/,$$p' $(FLAT_LOG); \
	  else tail -20 $(FLAT_LOG); fi; exit 1; }
	@sed -n '/^Flat timing/,$$p' $(FLAT_LOG)

# SLVT SHARE
slvt-share: $(TILE)/4_place.def $(if $(wildcard rtl/sanya_atb.sv),$(TOP)/4_place.def)
	@mkdir -p $(CHECKS)/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TILE)/4_place.def MACRO_LEFS= \
	  $(LAYOUT_CHECK) scripts/slvt_share.tcl > $(CHECKS)/logs/slvt_tile.log 2>&1; \
	  status=$$?; grep -E '^(cells|PASS|FAIL|Error)' $(CHECKS)/logs/slvt_tile.log; exit $$status
	$(if $(wildcard rtl/sanya_atb.sv),@PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP)/4_place.def MACRO_LEFS="$(SRAM_LEFS) $(TILE)/atb_tile.lef" \
	  $(LAYOUT_CHECK) scripts/slvt_share.tcl > $(CHECKS)/logs/slvt_top.log 2>&1; \
	  status=$$?; grep -E '^(cells|PASS|FAIL|Error)' $(CHECKS)/logs/slvt_top.log; exit $$status)

# EQUIVALENCE
# The last netlist of the tile's flow against the tile's RTL.
equivalence: $(TILE)/4_place.odb
	@PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/equivalence_tile.sh $(TILE)/4_place.v $(CHECKS)/equivalence

# FOUR-STATE RESET
reset-4state:
	@THREADS=$(THREADS) tools/reset_4state.sh $(CHECKS)/reset_4state

# STALL AND BROADCAST CHECKS
# Every run of the bench with tb/atb_stall_check.sv bound into the RTL. Sign-off's bench may not
# reach inside the design, so these checks run here and not in sign-off.
stall-checks:
	@THREADS=$(THREADS) tools/bench_checks.sh $(CHECKS)/stall_checks

# Each patch of tests/cases/faults, applied to a copy of the RTL, must fail the runs with the
# line of the check written against it.
STALL_SELFTEST := $(CHECKS)/stall_selftest
stall_case = { echo "$(1)"; rm -rf $(STALL_SELFTEST)/$(1); mkdir -p $(STALL_SELFTEST)/$(1); \
  cp -r rtl $(STALL_SELFTEST)/$(1)/rtl && (cd $(STALL_SELFTEST)/$(1) && patch -s -p1 < $(abspath tests/cases/faults/$(1).patch)) && \
  RTL_DIR=$(abspath $(STALL_SELFTEST)/$(1)/rtl) THREADS=$(THREADS) tools/bench_checks.sh $(STALL_SELFTEST)/$(1)/runs \
    > $(STALL_SELFTEST)/$(1).log 2>&1; status=$$?; \
  hits=$$(grep -l -F '$(2)' $(STALL_SELFTEST)/$(1)/runs/run.*.log | wc -l); \
  if [ $$status -eq 1 ] && grep -q '^FAIL bench_checks: ' $(STALL_SELFTEST)/$(1).log && [ $$hits -gt 0 ]; then \
    echo "  $$(grep '^FAIL bench_checks: ' $(STALL_SELFTEST)/$(1).log), '$(2)' in $$hits runs"; \
  else echo "FAIL checks_selftest_stall: $(1) gave exit $$status, '$(2)' in $$hits runs"; false; fi; }

checks-selftest-stall:
	@$(call stall_case,stall_tile5_late,tile stall inputs) && \
	$(call stall_case,pds_tile6_late,pair registers loaded) && \
	echo "PASS checks_selftest_stall: every patch failed as expected"
include scripts/checks_timing.mk
include scripts/checks_scan.mk
include scripts/checks_layout.mk
include scripts/checks_selftest.mk
