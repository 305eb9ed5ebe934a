# SCAN SHIFT
# Every chain is shifted on a level's netlist, the top with the tile's netlist under it. The
# netlists are variables, so that another netlist of a level can be checked.
SCAN_TILE_NETLIST ?= $(TILE)/6_final.v
SCAN_TOP_NETLIST  ?= $(TOP)/6_final.v
SCAN_WORK         := $(BUILD)/checks/scan_shift
SCAN_SHIFT        := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/scan_shift.sh
SCAN_TILE_LOGS    := --stitch-log atb_tile=$(TILE)/logs/4_place.log
SCAN_TOP_LOGS     := $(SCAN_TILE_LOGS) --stitch-log sanya_atb=$(TOP)/logs/4_place.log

.PHONY: scan-shift-tile scan-shift-top checks-selftest-scan

scan-shift-tile: $(SCAN_TILE_NETLIST)
	@$(SCAN_SHIFT) $(SCAN_WORK)/tile --top atb_tile --netlist $(SCAN_TILE_NETLIST) $(SCAN_TILE_LOGS)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	@$(SCAN_SHIFT) $(SCAN_WORK)/top --top sanya_atb --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_TILE_NETLIST) $(SCAN_TOP_LOGS)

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

# CHAIN PARITY
# Each chain of a new level against the same chain of a reference level, both traced through
# their netlists, the top's with the tile's under it. Every scan flop inverts, since it gives
# only QN, so a length that changes by an odd count inverts the chain. Such a change must stand
# in the declared file, one row a chain with its number, new length and "inverting" or
# "non-inverting", as the integration notes give it.
SCAN_PARITY_TOP       ?= sanya_atb
SCAN_PARITY_REFERENCE ?= $(TOP)/6_final.v $(SCAN_TILE_NETLIST)
SCAN_PARITY_NEW       ?=
SCAN_PARITY_DECLARED  ?=
SCAN_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_PARITY = $(PYTHON_EXE) scripts/scan_parity.py $(addprefix --cells ,$(SCAN_CELL_MODELS)) \
              $(addprefix --models ,$(wildcard macros/*.sv))
.PHONY: scan-parity checks-selftest-scan-parity

scan-parity:
	@test -n "$(strip $(SCAN_PARITY_NEW))" || { echo "FAIL scan_parity: SCAN_PARITY_NEW names no netlist"; exit 1; }
	@$(SCAN_PARITY) --top $(SCAN_PARITY_TOP) $(addprefix --reference ,$(SCAN_PARITY_REFERENCE)) \
	  $(addprefix --new ,$(SCAN_PARITY_NEW)) $(if $(SCAN_PARITY_DECLARED),--declared $(SCAN_PARITY_DECLARED))

# SELF-TEST
# On the tile: the netlist against itself passes, the netlist with one flop bypassed fails on
# that chain alone, and passes once the row that the failure names is declared. A missing
# netlist fails.
SCAN_PARITY_SELFTEST := $(SCAN_WORK)/selftest_parity

# case, new netlist, expected exit, text of the expected line, declared file
define scan_parity_case
	@echo "$(1)"; log=$(SCAN_PARITY_SELFTEST)/$(1).log; \
	  $(SCAN_PARITY) --top atb_tile --reference $(SCAN_TILE_NETLIST) --new $(2) $(if $(5),--declared $(5)) \
	  > $$log 2>&1; status=$$?; line=$$(grep -m1 -F '$(4)' $$log); \
	  if [ $$status -eq $(3) ] && [ -n "$$line" ]; then echo "  $$line"; \
	  else echo "FAIL checks-selftest-scan-parity: $(1) gave exit $$status without a line with '$(4)'"; exit 1; fi
endef

checks-selftest-scan-parity:
	@test -s $(SCAN_TILE_NETLIST) || { echo "FAIL checks-selftest-scan-parity: missing file $(SCAN_TILE_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_PARITY_SELFTEST)
	@mkdir -p $(SCAN_PARITY_SELFTEST)
	@$(PYTHON_EXE) scripts/scan_break_link.py $(SCAN_TILE_NETLIST) $(SCAN_PARITY_SELFTEST)/one_flop_fewer.v
	$(call scan_parity_case,same,$(SCAN_TILE_NETLIST),0,PASS scan_parity)
	$(call scan_parity_case,one_flop_fewer,$(SCAN_PARITY_SELFTEST)/one_flop_fewer.v,1,which no declared row states)
	@test "$$(grep -c '^FAIL' $(SCAN_PARITY_SELFTEST)/one_flop_fewer.log)" = 1 || \
	  { echo "FAIL checks-selftest-scan-parity: one_flop_fewer did not fail on exactly one chain"; exit 1; }
	@sed -n 's/.*(row: \([0-9]* [0-9]* [a-z-]*\))$$/\1/p' $(SCAN_PARITY_SELFTEST)/one_flop_fewer.log \
	  > $(SCAN_PARITY_SELFTEST)/declared.txt
	$(call scan_parity_case,declared,$(SCAN_PARITY_SELFTEST)/one_flop_fewer.v,0,1 with a declared change, \
	  $(SCAN_PARITY_SELFTEST)/declared.txt)
	$(call scan_parity_case,missing_netlist,$(SCAN_PARITY_SELFTEST)/absent.v,1,missing file)
	@echo "PASS checks-selftest-scan-parity"
