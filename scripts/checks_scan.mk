# SCAN SHIFT
# Every chain is shifted on a level's netlist, the top with the tile's netlist under it. The
# netlists are variables, so that another netlist of a level can be checked.
SCAN_TILE_NETLIST ?= $(TILE)/6_final.v
SCAN_TOP_NETLIST  ?= $(TOP)/6_final.v
SCAN_WORK         := $(BUILD)/checks/scan_shift
SCAN_SHIFT        := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/scan_shift.sh
SCAN_TILE_LOGS    := --stitch-log atb_tile=$(TILE)/logs/4_place.log
SCAN_TOP_LOGS     := $(SCAN_TILE_LOGS) --stitch-log sanya_atb=$(TOP)/logs/4_place.log
SCAN_ECO1_LOGS     = $(SCAN_TILE_LOGS) --stitch-log sanya_atb=$(FINAL_ECO1_STITCH_LOG)

.PHONY: scan-shift-tile scan-shift-top scan-shift-eco1 checks-selftest-scan

scan-shift-tile: $(SCAN_TILE_NETLIST)
	@$(SCAN_SHIFT) $(SCAN_WORK)/tile --top atb_tile --netlist $(SCAN_TILE_NETLIST) $(SCAN_TILE_LOGS)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	@$(SCAN_SHIFT) $(SCAN_WORK)/top --top sanya_atb --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_TILE_NETLIST) $(SCAN_TOP_LOGS)

# The lengths of the ECO'd top's chains come from the log of its ECO stage.
scan-shift-eco1: $(FINAL_ECO1_DIR)/6_final.v $(SCAN_TILE_NETLIST)
	@SOURCE_DIR=$(FINAL_ECO1_SOURCES) $(SCAN_SHIFT) $(ECO1_CHECKS)/scan_shift/top --top sanya_atb \
	  --netlist $(FINAL_ECO1_DIR)/6_final.v --netlist $(SCAN_TILE_NETLIST) $(SCAN_ECO1_LOGS)

# SELF-TEST
# The check must fail on a tile netlist with one flop bypassed (one chain FAIL line, the others
# PASS), and when it can't run: a missing netlist, a netlist that does not compile, and a
# simulation stopped before its closing line. Each case must fail for its own reason.
SCAN_SELFTEST := $(SCAN_WORK)/selftest

# case, netlist, words of the expected failure, environment
define scan_must_fail
	@if $(4) $(SCAN_SHIFT) $(SCAN_SELFTEST)/$(1) --top atb_tile --netlist $(2) $(SCAN_TILE_LOGS) \
	  > $(SCAN_SELFTEST)/$(1).log 2>&1; then \
	  cat $(SCAN_SELFTEST)/$(1).log; echo "FAIL checks-selftest-scan: $(1) passed"; exit 1; fi
	@grep -E '^(scan link|chain|design|FAIL)' $(SCAN_SELFTEST)/$(1).log
	@tail -1 $(SCAN_SELFTEST)/$(1).log | grep -q '$(3)' || \
	  { echo "FAIL checks-selftest-scan: $(1) failed for another reason"; exit 1; }
endef

checks-selftest-scan: $(SCAN_TILE_NETLIST)
	@rm -rf $(SCAN_SELFTEST)
	@mkdir -p $(SCAN_SELFTEST)
	@python3 scripts/scan_break_link.py $(SCAN_TILE_NETLIST) $(SCAN_SELFTEST)/broken_link.v
	$(call scan_must_fail,broken_link,$(SCAN_SELFTEST)/broken_link.v,FAIL scan_shift broken_link: FAIL)
	@test "$$(grep -c '^chain .* FAIL' $(SCAN_SELFTEST)/broken_link.log)" = 1 && \
	  test "$$(grep -c '^chain .* PASS$$' $(SCAN_SELFTEST)/broken_link.log)" = 3 || \
	  { echo "FAIL checks-selftest-scan: broken link not failed by exactly one chain"; exit 1; }
	$(call scan_must_fail,missing,$(SCAN_SELFTEST)/missing.v,no netlist)
	@{ cat $(SCAN_TILE_NETLIST); echo 'wire ;'; } > $(SCAN_SELFTEST)/no_compile.v
	$(call scan_must_fail,no_compile,$(SCAN_SELFTEST)/no_compile.v,simulator exit)
	$(call scan_must_fail,stopped,$(SCAN_TILE_NETLIST),no closing line,SCAN_SHIFT_STOP_NS=100)
	@echo "PASS checks-selftest-scan"
