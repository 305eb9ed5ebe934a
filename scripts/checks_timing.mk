# TIMING OF THE ROUTED LEVELS
# The routed top with the routed tile under each of its eight instances. These rules build
# neither level: they read the final files as they stand, so a missing file fails the check.
# The file variables can be given on the command line to time other netlists and SPEFs, and
# CLOCKS=ideal times a top that has no clock tree yet.
.PHONY: flat-timing-final clock-skew flat-timing-final-eco1 clock-skew-eco1 eco1-compare checks-selftest-timing \
        checks-selftest-compare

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
ECO1_TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(SRAM_LIBS)" \
                  TOP_NETLIST=$(FINAL_ECO1_DIR)/6_final.v TOP_SPEF=$(FINAL_ECO1_DIR)/6_final.spef \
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
flat-timing-final-eco1:
	$(call flat_timing_final,$(ECO1_CHECKS)/logs,$(ECO1_TIMING_ENV))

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
clock-skew-eco1:
	$(call clock_skew,$(ECO1_CHECKS)/logs,$(ECO1_TIMING_ENV))

# ECO'D TOP AGAINST 1.0
# The worst setup and hold slack at every endpoint of both tops, flat with the tile, each mode
# and corner in a session of its own (make -j4 runs them side by side). Setup is compared at
# SS and hold at FF. For every endpoint that lost more than 2 ps the worst paths of both tops
# are reported again, and each part of the path that lost time must hold an added cell or a
# net whose pins, wires or load changed; what the comparison cannot show needs a reason in
# eco/timing_reasons.txt.
ECO1_COMPARE   ?= $(ECO1_CHECKS)/compare
ECO1_CHECK_NAMES := setup_func_SS hold_func_FF setup_shift_SS hold_shift_FF
ECO1_ENDPOINTS := $(foreach level,top eco1,$(foreach mode,func shift,$(foreach corner,SS FF, \
                    $(ECO1_COMPARE)/$(level)_$(mode)_$(corner).txt)))
ECO1_PATHS     := $(foreach level,top eco1,$(foreach check,$(ECO1_CHECK_NAMES),$(ECO1_COMPARE)/paths_$(level)_$(check).txt))
compare_word = $(word $(1),$(subst _, ,$(basename $(notdir $(2)))))
compare_env = $(if $(filter top,$(call compare_word,1,$(1))),$(TIMING_ENV),$(ECO1_TIMING_ENV)) \
  MODE=$(call compare_word,2,$(1)) CORNER=$(call compare_word,3,$(1)) \
  SDC=$(call timing_sdc,$(call compare_word,2,$(1))) OUTPUT=$(1)
paths_env = $(if $(filter top,$(call compare_word,2,$(1))),$(TIMING_ENV),$(ECO1_TIMING_ENV)) \
  MODE=$(call compare_word,4,$(1)) CORNER=$(call compare_word,5,$(1)) \
  SDC=$(call timing_sdc,$(call compare_word,4,$(1))) OUTPUT=$(1) \
  DELAY=$(if $(filter setup,$(call compare_word,3,$(1))),max,min) \
  ENDPOINTS=$(call paths_list,$(1))
paths_list = $(ECO1_COMPARE)/losses/$(subst paths_$(call compare_word,2,$(1))_,,$(basename $(notdir $(1)))).txt
ECO1_COMPARE_ARGS = --old-def $(FINAL_TOP_DEF) --new-def $(FINAL_ECO1_DIR)/6_final.def \
  --reasons eco/timing_reasons.txt \
  --new-pattern 'u_regs/retire_waits*' --new-pattern 'u_retire/retire_wait*' --new-pattern 'u_retire/out_valid_q*' \
  $(foreach mode,func shift, \
    --check setup_$(mode)_SS=max:$(ECO1_COMPARE)/top_$(mode)_SS.txt:$(ECO1_COMPARE)/eco1_$(mode)_SS.txt \
    --check hold_$(mode)_FF=min:$(ECO1_COMPARE)/top_$(mode)_FF.txt:$(ECO1_COMPARE)/eco1_$(mode)_FF.txt) \
  $(foreach check,$(ECO1_CHECK_NAMES), \
    --paths $(check)=$(ECO1_COMPARE)/paths_top_$(check).txt:$(ECO1_COMPARE)/paths_eco1_$(check).txt)
FINAL_TOP_DEF  ?= $(TOP)/6_final.def
# the retire-wait bit's register, whose wire crosses the block
ECO1_WIRE      := u_retire/retire_wait$$_DFF_P_/CLK
ECO1_WIRE_TO   := u_regs/retire_waits*/D

$(ECO1_COMPARE)/top_%.txt: $(FINAL_TOP_NETLIST) $(FINAL_TOP_SPEF) $(FINAL_TILE_NETLIST) $(FINAL_TILE_SPEF) scripts/endpoint_slacks.tcl
	@mkdir -p $(ECO1_COMPARE)
	@rm -f $@; $(call timing_session,$(basename $(notdir $@)),$(call compare_env,$@), \
	  scripts/endpoint_slacks.tcl,endpoint_slacks,$(ECO1_COMPARE))
$(ECO1_COMPARE)/eco1_%.txt: $(FINAL_ECO1_DIR)/6_final.v $(FINAL_ECO1_DIR)/6_final.spef $(FINAL_TILE_NETLIST) $(FINAL_TILE_SPEF) scripts/endpoint_slacks.tcl
	@mkdir -p $(ECO1_COMPARE)
	@rm -f $@; $(call timing_session,$(basename $(notdir $@)),$(call compare_env,$@) FROM='$(ECO1_WIRE)' TO='$(ECO1_WIRE_TO)', \
	  scripts/endpoint_slacks.tcl,endpoint_slacks,$(ECO1_COMPARE))

$(ECO1_COMPARE)/losses/done: $(ECO1_ENDPOINTS) scripts/compare_slacks.py
	@rm -rf $(ECO1_COMPARE)/losses
	@mkdir -p $(ECO1_COMPARE)/losses
	@$(PYTHON_EXE) scripts/compare_slacks.py --list-losses $(ECO1_COMPARE)/losses $(ECO1_COMPARE_ARGS) \
	  > $(ECO1_COMPARE)/losses/list.log; status=$$?; cat $(ECO1_COMPARE)/losses/list.log; \
	  [ $$status -eq 0 ] && touch $@
$(ECO1_COMPARE)/paths_%.txt: $(ECO1_COMPARE)/losses/done scripts/path_deltas.tcl
	@rm -f $@; if [ -s $(call paths_list,$@) ]; then \
	  $(call timing_session,$(basename $(notdir $@)),$(call paths_env,$@),scripts/path_deltas.tcl,path_deltas,$(ECO1_COMPARE)); \
	  else : > $@; fi

eco1-compare: $(ECO1_PATHS)
	@grep -h '^from ' $(ECO1_COMPARE)/eco1_func_SS.log $(ECO1_COMPARE)/eco1_func_FF.log \
	  $(ECO1_COMPARE)/eco1_shift_SS.log $(ECO1_COMPARE)/eco1_shift_FF.log > $(ECO1_COMPARE)/compare.txt
	@$(PYTHON_EXE) scripts/compare_slacks.py $(ECO1_COMPARE_ARGS) >> $(ECO1_COMPARE)/compare.txt; \
	  status=$$?; cat $(ECO1_COMPARE)/compare.txt; exit $$status

# The comparison must fail on an endpoint listing cut in the middle of a line, on missing path
# reports, and on the 1.0 path reports given for the ECO'd top, in which no loss has a cause.
# It reads the files of the last eco1-compare.
COMPARE_SELFTEST = $(ECO1_CHECKS)/selftest_compare
compare_case = { echo "$(1)"; log=$(COMPARE_SELFTEST)/$(1).log; \
  $(PYTHON_EXE) scripts/compare_slacks.py $(2) > $$log 2>&1; status=$$?; \
  line=$$(grep '^FAIL' $$log | grep -m1 -F '$(3)'); \
  if [ $$status -eq 1 ] && [ -n "$$line" ]; then echo "  $$line"; \
  else echo "FAIL checks_selftest_compare: $(1) gave exit $$status without the line '$(3)'"; false; fi; }

checks-selftest-compare:
	@rm -rf $(COMPARE_SELFTEST)
	@mkdir -p $(COMPARE_SELFTEST)
	@test -s $(ECO1_COMPARE)/compare.txt || { echo "FAIL checks_selftest_compare: no eco1-compare run"; exit 1; }
	@head -c 100000 $(ECO1_COMPARE)/eco1_func_SS.txt > $(COMPARE_SELFTEST)/cut_func_SS.txt
	@$(call compare_case,cut_listing,$(subst $(ECO1_COMPARE)/eco1_func_SS.txt,$(COMPARE_SELFTEST)/cut_func_SS.txt,$(ECO1_COMPARE_ARGS)),is not an endpoint line) && \
	$(call compare_case,no_paths,$(filter-out --paths%,$(subst --paths ,--paths%,$(ECO1_COMPARE_ARGS))),without a cause) && \
	$(call compare_case,old_paths,$(subst $(ECO1_COMPARE)/paths_eco1_,$(ECO1_COMPARE)/paths_top_,$(ECO1_COMPARE_ARGS)),without a cause) && \
	echo "PASS checks_selftest_compare: every case failed as expected"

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
