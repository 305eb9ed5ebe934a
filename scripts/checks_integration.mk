# INTEGRATION NOTES
# The generated tables of doc/integration.rst and the clock insertion delay that the chip's
# tree has to see, read from the final files as they stand. These rules build nothing, so a
# missing file fails them. The tables are copied into the notes from $(INTEGRATION).
.PHONY: integration-notes integration-pins integration-ports clock-insertion

INTEGRATION       ?= $(CHECKS)/integration
INTEGRATION_LEF   ?= $(VIEWS)/sanya_atb/sanya_atb.lef
INTEGRATION_DEF   ?= $(TOP)/6_final.def
SIGNOFF_TIMING    ?= $(BUILD)/signoff/sanya_atb/timing
INSERTION_CORNERS ?= SS TT FF

# One session: $(1) log, $(2) command, $(3) first line of the summary. It passes only on exit 0
# with a PASS line and no FAIL line.
integration_session = { log=$(1); $(2) > $$log 2>&1; status=$$?; \
  sed -n '/^$(3)/,/^PASS/p' $$log; grep '^FAIL' $$log; \
  if [ $$status -ne 0 ] || grep -q '^FAIL' $$log || ! grep -q '^PASS' $$log; then \
    grep -q '^FAIL' $$log || { tail -20 $$log; echo "FAIL $(notdir $(1)): no result, exit $$status"; }; false; fi; }

integration-notes: integration-pins integration-ports clock-insertion

# PINS AND OUTLINE
integration-pins:
	@mkdir -p $(INTEGRATION)
	@$(call integration_session,$(INTEGRATION)/pins.log,PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(SRAM_LEFS) $(TILE)/atb_tile.lef" LEF=$(INTEGRATION_LEF) DEF=$(INTEGRATION_DEF) \
	  OUTPUT=$(INTEGRATION)/pins.rst $(LAYOUT_CHECK) scripts/integration_pins.tcl,Generated)

# PORT SLACK
# The sign-off's own timing tables of the top, by port group, mode and corner.
integration-ports:
	@mkdir -p $(INTEGRATION)
	@$(call integration_session,$(INTEGRATION)/ports.log,TIMING_DIR=$(SIGNOFF_TIMING) \
	  OUTPUT=$(INTEGRATION)/ports.rst tclsh scripts/integration_ports.tcl,Generated)

# CLOCK INSERTION DELAY
# The routed top with the routed tile under each instance, one corner a session.
clock-insertion:
	@mkdir -p $(INTEGRATION)
	@failed=0; \
	$(foreach corner,$(INSERTION_CORNERS), \
	  $(call integration_session,$(INTEGRATION)/clock_insertion_$(corner).log,$(TIMING_ENV) CORNER=$(corner) \
	    SDC=$(TOP_SDC) $(PNR) scripts/clock_insertion.tcl,Clock insertion) || failed=1;) \
	exit $$failed

# SELF-TEST
# Each script must stop on a bad input with its own FAIL line: the abstract with clk_core moved
# by 8 um, a timing table with a slack line that is no number, and a missing top SPEF.
.PHONY: checks-selftest-integration
INTEGRATION_SELFTEST := $(INTEGRATION)/selftest

# $(1) case, $(2) text of the line, $(3) command.
integration_case = { echo "$(1)"; log=$(INTEGRATION_SELFTEST)/$(1).log; $(3) > $$log 2>&1; status=$$?; \
  line=$$(grep '^FAIL' $$log | grep -m1 -F '$(2)'); \
  if [ $$status -eq 1 ] && [ -n "$$line" ]; then echo "  $$line"; \
  else echo "FAIL checks_selftest_integration: $(1) gave exit $$status without the line '$(2)'"; false; fi; }

checks-selftest-integration:
	@rm -rf $(INTEGRATION_SELFTEST)
	@mkdir -p $(INTEGRATION_SELFTEST)
	@sed 's/RECT  372\.576 0 372\.6 0\.084 ;/RECT  380.576 0 380.6 0.084 ;/' $(INTEGRATION_LEF) \
	  > $(INTEGRATION_SELFTEST)/moved_pin.lef && grep -q 380.576 $(INTEGRATION_SELFTEST)/moved_pin.lef || \
	  { echo "FAIL checks_selftest_integration: no clk_core shape to move in $(INTEGRATION_LEF)"; exit 1; }
	@for mode in func shift; do for corner in SS TT FF; do \
	  mkdir -p $(INTEGRATION_SELFTEST)/timing/$$mode/$$corner; \
	  ln -s $(abspath $(SIGNOFF_TIMING))/$$mode/$$corner/sta.tsv $(INTEGRATION_SELFTEST)/timing/$$mode/$$corner/sta.tsv; \
	done; done
	@rm $(INTEGRATION_SELFTEST)/timing/func/SS/sta.tsv
	@{ cat $(SIGNOFF_TIMING)/func/SS/sta.tsv && printf 'slack\tmax\tsetup\t0\tnone\tu_x/D\tu_y/Q\n'; } \
	  > $(INTEGRATION_SELFTEST)/timing/func/SS/sta.tsv
	@$(call integration_case,pins_moved,clk_core differs,PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(SRAM_LEFS) $(TILE)/atb_tile.lef" LEF=$(INTEGRATION_SELFTEST)/moved_pin.lef \
	  DEF=$(INTEGRATION_DEF) OUTPUT=$(INTEGRATION_SELFTEST)/pins.rst $(LAYOUT_CHECK) scripts/integration_pins.tcl) && \
	$(call integration_case,ports_unread,unread slack line,TIMING_DIR=$(INTEGRATION_SELFTEST)/timing \
	  OUTPUT=$(INTEGRATION_SELFTEST)/ports.rst tclsh scripts/integration_ports.tcl) && \
	$(call integration_case,insertion_missing_spef,missing file $(INTEGRATION_SELFTEST)/absent.spef, \
	  $(TIMING_ENV) TOP_SPEF=$(INTEGRATION_SELFTEST)/absent.spef CORNER=SS SDC=$(TOP_SDC) \
	  $(PNR) scripts/clock_insertion.tcl) && \
	echo "PASS checks_selftest_integration: every case failed as expected"
