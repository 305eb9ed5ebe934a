# LAYOUT CHECKS OF THE ROUTED LEVELS
# The layout check (utilization over the real core, outline, pins, tile channels, chains), the
# SLVT share and the static IR drop of each level, read from its final DEF. These rules build
# neither level: a missing file fails its check. The file variables can be given on the
# command line, e.g. FINAL_TOP_DEF=$(TOP)/4_place.def FINAL_TOP_SPEF= for a top that is only
# placed, whose parasitics are then estimated.
.PHONY: check-final-tile check-final-top ir-drop checks-selftest-layout

FINAL_TILE_DEF  ?= $(TILE)/6_final.def
FINAL_TILE_SPEF ?= $(TILE)/6_final.spef
FINAL_TOP_DEF   ?= $(TOP)/6_final.def
FINAL_TOP_SPEF  ?= $(TOP)/6_final.spef
LAYOUT_WORK     := $(CHECKS)/layout
TOP_MACRO_LEFS  := $(SRAM_LEFS) $(TILE)/atb_tile.lef

LAYOUT_TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=tile MACRO_LEFS=
LAYOUT_TOP_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=top MACRO_LEFS="$(TOP_MACRO_LEFS)"

# The SRAMs draw the fixed powers given for IR analysis, and the tile draws what its own run
# reports. The tile is fed where the top's M6 straps cross its M5 straps. The top is fed by a
# bump on every crossing of a net's M8 and M9 straps, an array of 30 um pitch that leaves no
# point over the tile clusters more than 22 um from a feed. Each bump is taken as a 10 um pad,
# which covers the via array of its crossing.
IR_MACRO_MW  := fakeram7_256x256 12 fakeram7_64x256 4
# The cells draw their power at the sustained workload, from each level's sign-off power run.
IR_TILE_POWER ?= $(BUILD)/signoff/atb_tile/power/instances.tsv
IR_TOP_POWER  ?= $(BUILD)/signoff/sanya_atb/power/instances.tsv
IR_FEEDS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_MACRO_LEFS)" FEED_MASTER=atb_tile FEED_LAYER=M6
IR_TILE_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= FEED_LAYER=M5
IR_TOP_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(TOP_SDC) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
               MACRO_LIBS="$(SRAM_LIBS) $(TILE)/atb_tile_tt.lib" FEED_LAYER=M9 FEED_ACROSS=M8 FEED_SIZE=10

# One session of a check: $(1) its log without the extension, $(2) the command. It prints the
# result lines and passes only on exit 0 without a FAIL line.
layout_session = { log=$(1).log; $(2) > $$log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|cells:|feeds:|power_mw:|IR drop)' $$log; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $$log; then \
    tail -20 $$log; echo "FAIL $(notdir $(1)): no result, exit $$status"; fi; \
  [ $$status -eq 0 ] && ! grep -q '^FAIL' $$log; }

check-final-tile:
	@mkdir -p $(LAYOUT_WORK)
	@echo "layout and SLVT share of $(FINAL_TILE_DEF)"
	@failed=0; \
	$(call layout_session,$(LAYOUT_WORK)/layout_tile,$(LAYOUT_TILE_ENV) DEF=$(FINAL_TILE_DEF) \
	  $(LAYOUT_CHECK) scripts/check_layout.tcl) || failed=1; \
	$(call layout_session,$(LAYOUT_WORK)/slvt_tile,$(LAYOUT_TILE_ENV) DEF=$(FINAL_TILE_DEF) \
	  $(LAYOUT_CHECK) scripts/slvt_share.tcl) || failed=1; \
	exit $$failed

# $(1) folder of the logs, $(2) DEF of the top
define check_final_top
	@mkdir -p $(1)
	@echo "layout and SLVT share of $(2)"
	@failed=0; \
	$(call layout_session,$(1)/layout_top,$(LAYOUT_TOP_ENV) DEF=$(2) \
	  $(LAYOUT_CHECK) scripts/check_layout.tcl) || failed=1; \
	$(call layout_session,$(1)/slvt_top,$(LAYOUT_TOP_ENV) DEF=$(2) \
	  $(LAYOUT_CHECK) scripts/slvt_share.tcl) || failed=1; \
	exit $$failed
endef

check-final-top:
	$(call check_final_top,$(LAYOUT_WORK),$(FINAL_TOP_DEF))

# IR DROP
# The tile goes first, since the top takes the tile's power from it. The tile is fed from the
# straps of the top that holds it, so each top has its own run of the tile: $(1) folder of the
# logs, $(2) DEF and $(3) SPEF of the top, $(4) power of the top's cells.
define ir_drop
	@mkdir -p $(1)
	@rm -rf $(1)/ir_tile $(1)/ir_top
	@echo "IR drop of $(FINAL_TILE_DEF) and $(2)"
	@$(call layout_session,$(1)/tile_feeds,$(IR_FEEDS_ENV) DEF=$(2) \
	  FEEDS=$(1)/tile_feeds.txt $(PNR) scripts/macro_feeds.tcl)
	@failed=0; \
	$(call layout_session,$(1)/ir_drop_tile,$(IR_TILE_ENV) DEF=$(FINAL_TILE_DEF) \
	  SPEF=$(FINAL_TILE_SPEF) FEEDS=$(1)/tile_feeds.txt IR_DIR=$(1)/ir_tile INSTANCE_POWER=$(IR_TILE_POWER) \
	  $(PNR) scripts/ir_drop.tcl) || failed=1; \
	test -s $(1)/ir_tile/cell_mw.txt || { echo "FAIL ir_drop: no tile power for the top"; exit 1; }; \
	$(call layout_session,$(1)/ir_drop_top,$(IR_TOP_ENV) DEF=$(2) \
	  SPEF=$(3) MACRO_MW="$(IR_MACRO_MW) atb_tile $$(cat $(1)/ir_tile/cell_mw.txt)" \
	  IR_DIR=$(1)/ir_top INSTANCE_POWER=$(4) $(PNR) scripts/ir_drop.tcl) || failed=1; \
	exit $$failed
endef

ir-drop:
	$(call ir_drop,$(LAYOUT_WORK),$(FINAL_TOP_DEF),$(FINAL_TOP_SPEF),$(IR_TOP_POWER))

# SELF-TEST
# Each check runs on a faulty copy of a final DEF and must exit 1 with the FAIL line of its
# item, where the clean DEF gave that item's PASS line. The IR cases are held to the clean
# level's own worst drop, so that they show the drop rising with the fault whatever the
# level's standing against its share.
LAYOUT_SELFTEST := $(LAYOUT_WORK)/selftest

# $(1) case, $(2) item, $(3) log of the clean run (none for a missing input), $(4) command on
# the faulty input.
layout_case = { log=$(LAYOUT_SELFTEST)/$(1).log; $(4) > $$log 2>&1; status=$$?; \
  line=$$(grep -m1 '^FAIL $(2)' $$log); \
  if [ -n "$(3)" ] && ! grep -q '^PASS $(2)' $(3); then \
    echo "FAIL checks_selftest_layout: $(1) has no clean PASS $(2) line in $(3)"; false; \
  elif [ $$status -eq 1 ] && [ -n "$$line" ]; then echo "  $(1): $$line"; \
  else echo "FAIL checks_selftest_layout: $(1) gave exit $$status without a FAIL $(2) line"; false; fi; }

# $(1) fault, $(2) clean DEF, $(3) faulty DEF, $(4) macro LEFs.
layout_fault = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(4)" DEF=$(2) FAULT="$(1)" FAULT_DEF=$(3) \
  $(PNR) scripts/layout_faults.tcl > $(3).log 2>&1 || \
  { tail -20 $(3).log; echo "FAIL checks_selftest_layout: no $(3)"; exit 1; }

# The worst drop in a clean IR log, 0.01% up, as the limit of its faulty twin.
layout_worst_drop = sed -n 's/^[A-Z]* ir_drop_V[DS]*: [0-9.]* mV, \([0-9.]*\)%.*/\1/p' $(1) | sort -g | \
  awk 'END { if (NR == 0) exit 1; printf "%.2f\n", $$1 + 0.01 }' > $(2)

LAYOUT_TILE_POWER = MACRO_MW="$(IR_MACRO_MW) atb_tile $$(cat $(LAYOUT_SELFTEST)/ir_tile/cell_mw.txt)"

checks-selftest-layout:
	@rm -rf $(LAYOUT_SELFTEST)
	@mkdir -p $(LAYOUT_SELFTEST)
	@echo "faulty copies of $(FINAL_TILE_DEF) and $(FINAL_TOP_DEF)"
	@$(call layout_fault,widen_die 1.3,$(FINAL_TILE_DEF),$(LAYOUT_SELFTEST)/tile_wide_die.def,)
	@$(call layout_fault,swap_threshold 3,$(FINAL_TILE_DEF),$(LAYOUT_SELFTEST)/tile_slvt.def,)
	@$(call layout_fault,drop_straps M5 2,$(FINAL_TILE_DEF),$(LAYOUT_SELFTEST)/tile_half_straps.def,)
	@$(call layout_fault,fill_notch,$(FINAL_TOP_DEF),$(LAYOUT_SELFTEST)/top_no_notch.def,$(TOP_MACRO_LEFS))
	@$(call layout_fault,move_instance u_tile1 2.1,$(FINAL_TOP_DEF),$(LAYOUT_SELFTEST)/top_wide_channel.def,$(TOP_MACRO_LEFS))
	@$(call layout_fault,drop_straps M9 2,$(FINAL_TOP_DEF),$(LAYOUT_SELFTEST)/top_half_bumps.def,$(TOP_MACRO_LEFS))

	@echo "clean runs, judged item by item with the faulty runs"
	@$(LAYOUT_TILE_ENV) DEF=$(FINAL_TILE_DEF) $(LAYOUT_CHECK) scripts/check_layout.tcl \
	  > $(LAYOUT_SELFTEST)/clean_layout_tile.log 2>&1 || true
	@$(LAYOUT_TILE_ENV) DEF=$(FINAL_TILE_DEF) $(LAYOUT_CHECK) scripts/slvt_share.tcl \
	  > $(LAYOUT_SELFTEST)/clean_slvt_tile.log 2>&1 || true
	@$(LAYOUT_TOP_ENV) DEF=$(FINAL_TOP_DEF) $(LAYOUT_CHECK) scripts/check_layout.tcl \
	  > $(LAYOUT_SELFTEST)/clean_layout_top.log 2>&1 || true
	@$(IR_FEEDS_ENV) DEF=$(FINAL_TOP_DEF) FEEDS=$(LAYOUT_SELFTEST)/tile_feeds.txt $(PNR) scripts/macro_feeds.tcl \
	  > $(LAYOUT_SELFTEST)/tile_feeds.log 2>&1 || true
	@$(IR_TILE_ENV) DEF=$(FINAL_TILE_DEF) SPEF=$(FINAL_TILE_SPEF) FEEDS=$(LAYOUT_SELFTEST)/tile_feeds.txt \
	  IR_DIR=$(LAYOUT_SELFTEST)/ir_tile $(PNR) scripts/ir_drop.tcl > $(LAYOUT_SELFTEST)/clean_ir_tile.log 2>&1 || true
	@$(call layout_worst_drop,$(LAYOUT_SELFTEST)/clean_ir_tile.log,$(LAYOUT_SELFTEST)/tile_limit.txt) || true
	@$(IR_TILE_ENV) DEF=$(FINAL_TILE_DEF) SPEF=$(FINAL_TILE_SPEF) FEEDS=$(LAYOUT_SELFTEST)/tile_feeds.txt \
	  IR_DIR=$(LAYOUT_SELFTEST)/ir_tile IR_LIMIT_PCT=$$(cat $(LAYOUT_SELFTEST)/tile_limit.txt) \
	  $(PNR) scripts/ir_drop.tcl > $(LAYOUT_SELFTEST)/clean_ir_tile_limit.log 2>&1 || true
	@$(IR_TOP_ENV) DEF=$(FINAL_TOP_DEF) SPEF=$(FINAL_TOP_SPEF) IR_DIR=$(LAYOUT_SELFTEST)/ir_top $(LAYOUT_TILE_POWER) \
	  $(PNR) scripts/ir_drop.tcl > $(LAYOUT_SELFTEST)/clean_ir_top.log 2>&1 || true
	@$(call layout_worst_drop,$(LAYOUT_SELFTEST)/clean_ir_top.log,$(LAYOUT_SELFTEST)/top_limit.txt) || true
	@$(IR_TOP_ENV) DEF=$(FINAL_TOP_DEF) SPEF=$(FINAL_TOP_SPEF) IR_DIR=$(LAYOUT_SELFTEST)/ir_top $(LAYOUT_TILE_POWER) \
	  IR_LIMIT_PCT=$$(cat $(LAYOUT_SELFTEST)/top_limit.txt) \
	  $(PNR) scripts/ir_drop.tcl > $(LAYOUT_SELFTEST)/clean_ir_top_limit.log 2>&1 || true
	@cd $(LAYOUT_SELFTEST) && grep -E '^(PASS|FAIL) (utilization|tile_channels|slvt_share|ir_drop)' \
	  clean_layout_tile.log clean_layout_top.log clean_slvt_tile.log clean_ir_tile.log clean_ir_tile_limit.log \
	  clean_ir_top.log clean_ir_top_limit.log | sed 's/^clean_\([a-z_]*\)\.log:/  \1: /'

	@echo "faulty runs"
	@failed=0; \
	$(call layout_case,tile_utilization,utilization,$(LAYOUT_SELFTEST)/clean_layout_tile.log, \
	  $(LAYOUT_TILE_ENV) DEF=$(LAYOUT_SELFTEST)/tile_wide_die.def $(LAYOUT_CHECK) scripts/check_layout.tcl) || failed=1; \
	$(call layout_case,top_utilization,utilization,$(LAYOUT_SELFTEST)/clean_layout_top.log, \
	  $(LAYOUT_TOP_ENV) DEF=$(LAYOUT_SELFTEST)/top_no_notch.def $(LAYOUT_CHECK) scripts/check_layout.tcl) || failed=1; \
	$(call layout_case,top_channel,tile_channels,$(LAYOUT_SELFTEST)/clean_layout_top.log, \
	  $(LAYOUT_TOP_ENV) DEF=$(LAYOUT_SELFTEST)/top_wide_channel.def $(LAYOUT_CHECK) scripts/check_layout.tcl) || failed=1; \
	$(call layout_case,tile_slvt,slvt_share,$(LAYOUT_SELFTEST)/clean_slvt_tile.log, \
	  $(LAYOUT_TILE_ENV) DEF=$(LAYOUT_SELFTEST)/tile_slvt.def $(LAYOUT_CHECK) scripts/slvt_share.tcl) || failed=1; \
	$(call layout_case,tile_ir_drop,ir_drop_V,$(LAYOUT_SELFTEST)/clean_ir_tile_limit.log, \
	  $(IR_TILE_ENV) DEF=$(LAYOUT_SELFTEST)/tile_half_straps.def SPEF=$(FINAL_TILE_SPEF) \
	  FEEDS=$(LAYOUT_SELFTEST)/tile_feeds.txt IR_DIR=$(LAYOUT_SELFTEST)/ir_tile_fault \
	  IR_LIMIT_PCT=$$(cat $(LAYOUT_SELFTEST)/tile_limit.txt) $(PNR) scripts/ir_drop.tcl) || failed=1; \
	$(call layout_case,top_ir_drop,ir_drop_V,$(LAYOUT_SELFTEST)/clean_ir_top_limit.log, \
	  $(IR_TOP_ENV) DEF=$(LAYOUT_SELFTEST)/top_half_bumps.def SPEF=$(FINAL_TOP_SPEF) \
	  IR_DIR=$(LAYOUT_SELFTEST)/ir_top_fault IR_LIMIT_PCT=$$(cat $(LAYOUT_SELFTEST)/top_limit.txt) \
	  $(LAYOUT_TILE_POWER) $(PNR) scripts/ir_drop.tcl) || failed=1; \
	$(call layout_case,ir_missing_spef,ir_drop: missing file,, \
	  $(IR_TILE_ENV) DEF=$(FINAL_TILE_DEF) SPEF=$(LAYOUT_SELFTEST)/absent.spef \
	  FEEDS=$(LAYOUT_SELFTEST)/tile_feeds.txt IR_DIR=$(LAYOUT_SELFTEST)/ir_tile_absent $(PNR) scripts/ir_drop.tcl) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "PASS checks_selftest_layout: every check failed on its fault"; fi; \
	exit $$failed
