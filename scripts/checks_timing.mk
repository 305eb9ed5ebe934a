# TIMING OF THE ROUTED LEVELS
# The routed top with the routed tile under each of its eight instances. These rules build
# neither level: they read the final files as they stand, so a missing file fails the check.
# The file variables can be given on the command line to time other netlists and SPEFs, and
# CLOCKS=ideal times a top that has no clock tree yet.
.PHONY: flat-timing-final clock-skew checks-selftest-timing

TOP_SHIFT_SDC      ?= constraints/sanya_atb_shift.sdc
FINAL_TOP_NETLIST  ?= $(TOP)/6_final.v
FINAL_TOP_SPEF     ?= $(TOP)/6_final.spef
FINAL_TILE_NETLIST ?= $(TILE)/6_final.v
FINAL_TILE_SPEF    ?= $(TILE)/6_final.spef
TIMING_CORNERS     ?= SS FF
TIMING_MODES       ?= func shift

TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(SRAM_LIBS)" \
             TOP_NETLIST=$(FINAL_TOP_NETLIST) TOP_SPEF=$(FINAL_TOP_SPEF) \
             TILE_NETLIST=$(FINAL_TILE_NETLIST) TILE_SPEF=$(FINAL_TILE_SPEF)
timing_sdc = $(if $(filter shift,$(1)),$(TOP_SHIFT_SDC),$(TOP_SDC))

# One session of a check: $(1) name of the session and its log, $(2) environment, $(3) script,
# $(4) first line of the summary, $(5) folder of the log. It passes only on exit 0 with a PASS
# line and no FAIL line.
timing_session = { echo "$(1)"; log=$(5)/$(1).log; \
  $(2) $(PNR) $(3) > $$log 2>&1; status=$$?; \
  if grep -q '^$(4)' $$log; then sed -n '/^$(4)/,$$p' $$log; else grep '^FAIL' $$log; fi; \
  if [ $$status -ne 0 ] || grep -q '^FAIL' $$log || ! grep -q '^PASS' $$log; then \
    grep -q '^FAIL' $$log || { tail -20 $$log; echo "FAIL $(1): no result, exit $$status"; }; false; fi; }

# FLAT TIMING
# Each mode and corner is timed in a session of its own: $(1) folder of the logs, $(2) files of
# the top and the tile.
define flat_timing_final
	@mkdir -p $(1)
	@failed=0; \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
	  $(call timing_session,flat_timing_final_$(mode)_$(corner),$(2) MODE=$(mode) CORNER=$(corner) \
	    SDC=$(call timing_sdc,$(mode)),scripts/flat_timing_final.tcl,Flat timing,$(1)) || failed=1;)) \
	exit $$failed
endef

flat-timing-final:
	$(call flat_timing_final,$(CHECKS)/logs,$(TIMING_ENV))

# CLOCK SKEW
define clock_skew
	@mkdir -p $(1)
	@failed=0; \
	$(foreach corner,$(TIMING_CORNERS), \
	  $(call timing_session,clock_skew_$(corner),$(2) CORNER=$(corner) SDC=$(TOP_SDC), \
	    scripts/clock_skew.tcl,Clock skew,$(1)) || failed=1;) \
	exit $$failed
endef

clock-skew:
	$(call clock_skew,$(CHECKS)/logs,$(TIMING_ENV))

# SELF-TEST
# Each check must fail on a bad input with the expected FAIL line: $(1) case, $(2) text of
# the line, $(3) environment, $(4) script. The bad inputs are a missing file, a SPEF path
# that is no tile, a renamed stall register and targets tightened past the design.
TIMING_SELFTEST = $(CHECKS)/selftest_timing
timing_case = { echo "$(1)"; log=$(TIMING_SELFTEST)/$(1).log; \
  $(3) $(PNR) $(4) > $$log 2>&1; status=$$?; \
  line=$$(grep '^FAIL' $$log | grep -m1 -F '$(2)'); \
  if [ $$status -eq 1 ] && [ -n "$$line" ]; then echo "  $$line"; \
  else echo "FAIL checks_selftest_timing: $(1) gave exit $$status without the line '$(2)'"; false; fi; }

TIMING_CASE_FLAT = $(TIMING_ENV) MODE=func CORNER=SS SDC=$(TOP_SDC)
TIMING_CASE_SKEW = $(TIMING_ENV) CORNER=SS SDC=$(TOP_SDC)

checks-selftest-timing:
	@rm -rf $(TIMING_SELFTEST)
	@mkdir -p $(TIMING_SELFTEST)
	@sed 's/stall_half_a_q/stall_half_x_q/g' $(FINAL_TOP_NETLIST) > $(TIMING_SELFTEST)/renamed_stall.v 2> /dev/null || { \
	  echo "FAIL checks_selftest_timing: missing file $(FINAL_TOP_NETLIST)"; exit 1; }
	@$(call timing_case,flat_missing_spef,missing file $(TIMING_SELFTEST)/absent.spef, \
	  $(TIMING_CASE_FLAT) TOP_SPEF=$(TIMING_SELFTEST)/absent.spef,scripts/flat_timing_final.tcl) && \
	$(call timing_case,flat_spef_path,SPEF path u_tile9 matches no instance, \
	  $(TIMING_CASE_FLAT) TILE_PATHS="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile9", \
	  scripts/flat_timing_final.tcl) && \
	$(call timing_case,flat_renamed_register,no start register u_stall/stall_half_a_q* drives u_tile0, \
	  $(TIMING_CASE_FLAT) TOP_NETLIST=$(TIMING_SELFTEST)/renamed_stall.v,scripts/flat_timing_final.tcl) && \
	$(call timing_case,flat_slack_target,is below 2000 ps, \
	  $(TIMING_CASE_FLAT) SLACK_TARGET_PS=2000,scripts/flat_timing_final.tcl) && \
	$(call timing_case,skew_missing_netlist,missing file $(TIMING_SELFTEST)/absent.v, \
	  $(TIMING_CASE_SKEW) TILE_NETLIST=$(TIMING_SELFTEST)/absent.v,scripts/clock_skew.tcl) && \
	$(call timing_case,skew_target,is above 1 ps, \
	  $(TIMING_CASE_SKEW) SKEW_TARGET_PS=1,scripts/clock_skew.tcl) && \
	echo "PASS checks_selftest_timing: every case failed as expected"
