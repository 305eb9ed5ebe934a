# READING THE HAND-OFF VIEWS
# Every view of both levels is read in clean sessions: the LEF and the Liberty views by the
# layout tool and by OpenROAD, the Liberty views again by OpenSTA, the netlist, each corner's
# SPEF and each SDC by OpenSTA at SS, TT and FF, and the GDS by KLayout. Any message on a view,
# a missing file, a checksum that differs from MANIFEST.txt, pins that differ between the views
# or an output that is not understood fails the check. So does a worst slack more than 2 ps
# from the sign-off report's (shift mode's hold is listed only), or a clock tree path of the
# top's timing views more than 2 ps from flat timing of both levels' netlists and SPEFs. These
# rules build nothing: VIEWS can name another folder of views.
.PHONY: views-read views-compare views-read-selftest

VIEWS_READ = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(THREADS) \
             TIMER="$(TIMER)" LAYOUT_TIMER="$(LAYOUT_TIMER)" PNR="$(PNR)" $(PYTHON_EXE) scripts/read_views.py

views-read:
	@$(VIEWS_READ) --views $(VIEWS) --logs $(VIEWS_LOGS)/read

# SOURCE SDC AGAINST WRITTEN SDC
# The same sessions, and each source SDC with sign-off's clock-arrival script and a built
# clock tree, one corner a session as in sign-off. The constraints that the timer holds from
# the two must be equal but for the reference pins, and their figures are tabled side by side.
views-compare:
	@$(VIEWS_READ) --views $(VIEWS) --logs $(VIEWS_LOGS)/compare --compare constraints

# SELF-TEST
# Views with one fault each must fail with the FAIL line of that fault. In the tile's: a pin
# renamed in the LEF, a SPEF cut in half, the source SDC in place of the written one, port
# delays that count from a data pin, which the timer reads without a message, a missing timing
# view, and the flow's own extraction in place of sign-off's. In the top's: a timing view whose
# clock tree path is 5 ps late. The other files of each case are links to the good views.
VIEWS_SELFTEST := $(VIEWS)/selftest

# $(1) case, $(2) level, $(3) text of the expected FAIL line, $(4) commands that put in the
# fault, $(5) options of the reading
define views_case
	@rm -rf $(VIEWS_SELFTEST)/$(1)
	@mkdir -p $(VIEWS_SELFTEST)/$(1)/atb_tile $(VIEWS_SELFTEST)/$(1)/sanya_atb
	@ln -s $(abspath $(VIEWS_TILE))/* $(VIEWS_SELFTEST)/$(1)/atb_tile/
	@ln -s $(abspath $(VIEWS_TOP))/* $(VIEWS_SELFTEST)/$(1)/sanya_atb/
	@cd $(VIEWS_SELFTEST)/$(1)/$(2) && $(4)
	@echo "$(1)"; log=$(VIEWS_SELFTEST)/$(1).log; \
	  $(VIEWS_READ) --level $(2) $(5) --views $(VIEWS_SELFTEST)/$(1) --logs $(VIEWS_SELFTEST)/$(1)/logs > $$log 2>&1; \
	  status=$$?; line=$$(grep '^FAIL' $$log | grep -m1 -F '$(3)'); \
	  if [ $$status -eq 1 ] && [ -n "$$line" ]; then echo "  $$line"; \
	  else echo "FAIL views_read_selftest: $(1) gave exit $$status without a FAIL line with '$(3)'"; exit 1; fi
endef

# The flow's SPEF of the tile with the divider that the flow's names need, as earlier
# hand-offs carried it, and the top's latest clock tree path of clk_core at SS made later by the
# number of ps given.
views_flow_spef = sed '1,30s/^\*DIVIDER \/$$/*DIVIDER |/' $(abspath $(VIEWS_TILE_LEVEL))/6_final.spef
views_late_tree = awk -v late_ps=$(1) '/pin\("clk_core"\)/ { pin = 1 } pin && /max_clock_tree_path/ { late = 1 } \
  late && /values\(/ { start = index($$0, "\""); text = substr($$0, start + 1); text = substr(text, 1, index(text, "\"") - 1); \
  count = split(text, value, ","); line = value[1] + late_ps; for (i = 2; i <= count; i++) line = line "," value[i] + late_ps; \
  $$0 = substr($$0, 1, start) line "\");"; late = 0; pin = 0 } { print }'

views-read-selftest:
	@test -s $(VIEWS_TILE)/MANIFEST.txt || { echo "FAIL views_read_selftest: no views in $(VIEWS_TILE)"; exit 1; }
	@test -s $(VIEWS_TOP)/MANIFEST.txt || { echo "FAIL views_read_selftest: no views in $(VIEWS_TOP)"; exit 1; }
	$(call views_case,renamed_pin,atb_tile,LEF (layout tool) against the netlist: missing stall, \
	  rm atb_tile.lef && sed 's/^\(  *\)PIN stall$$/\1PIN stal1/; s/^\(  *\)END stall$$/\1END stal1/' \
	  $(abspath $(VIEWS_TILE))/atb_tile.lef > atb_tile.lef)
	$(call views_case,truncated_spef,atb_tile,such as [spef] Error, \
	  rm atb_tile_ss.spef && head -c $$(( $$(stat -c %s $(abspath $(VIEWS_TILE))/atb_tile_ss.spef) / 2 )) \
	  $(abspath $(VIEWS_TILE))/atb_tile_ss.spef > atb_tile_ss.spef)
	$(call views_case,source_sdc,atb_tile,sources a file: source /opt/signoff/sdc.tcl, \
	  rm atb_tile_func.sdc && cp $(abspath constraints/atb_tile_func.sdc) atb_tile_func.sdc)
	$(call views_case,unclocked_reference,atb_tile,has no arrival time on a rising clock edge, \
	  rm atb_tile_shift.sdc && sed 's|\(-reference_pin \[get_pins {[^}]*\)/CLK}|\1/D}|' \
	  $(abspath $(VIEWS_TILE))/atb_tile_shift.sdc > atb_tile_shift.sdc)
	$(call views_case,missing_view,atb_tile,missing file $(VIEWS_SELFTEST)/missing_view/atb_tile/atb_tile_tt.lib, \
	  rm atb_tile_tt.lib)
	$(call views_case,flow_spef,atb_tile,ps apart (beyond 2 ps), \
	  rm atb_tile_ss.spef atb_tile_tt.spef atb_tile_ff.spef && $(views_flow_spef) > atb_tile_ss.spef && \
	  cp atb_tile_ss.spef atb_tile_tt.spef && cp atb_tile_ss.spef atb_tile_ff.spef,--only timing)
	$(call views_case,late_clock_tree,sanya_atb,clock tree paths SS, \
	  rm sanya_atb_ss.lib && $(call views_late_tree,5) $(abspath $(VIEWS_TOP))/sanya_atb_ss.lib > sanya_atb_ss.lib,--only clock)
	@echo "PASS views_read_selftest: every case failed as expected"

# CLOCK TREE PATHS AGAINST A REFERENCE
# The chip balances its clock tree on the top's clock tree paths, so the views of a new layout
# must give every clock pin's earliest and latest register insertion delay, rising and falling
# at every transition of the tables, within 10 ps of the reference views at SS, TT and FF. The
# reference is release 1.1's views.
VIEWS_CLOCK_REFERENCE ?= $(BUILD)/views_r11/sanya_atb
VIEWS_CLOCK_NEW       ?= $(VIEWS_TOP)
VIEWS_CLOCK_COMPARE = $(PYTHON_EXE) scripts/views_clock_compare.py --design sanya_atb --limit-ps 10
.PHONY: views-clock-compare views-clock-compare-selftest

views-clock-compare:
	@$(VIEWS_CLOCK_COMPARE) --reference $(VIEWS_CLOCK_REFERENCE) --new $(VIEWS_CLOCK_NEW)

# The reference views against themselves pass. Copies of them fail with the latest clock tree
# path of clk_core 11 ps late at SS, and without the TT view.
VIEWS_CLOCK_SELFTEST := $(VIEWS)/selftest_clock

# $(1) case, $(2) commands that make the new views from links to the reference, $(3) expected
# exit, $(4) text of the expected line
define views_clock_case
	@rm -rf $(VIEWS_CLOCK_SELFTEST)/$(1)
	@mkdir -p $(VIEWS_CLOCK_SELFTEST)/$(1)
	@ln -s $(abspath $(VIEWS_CLOCK_REFERENCE))/sanya_atb_*.lib $(VIEWS_CLOCK_SELFTEST)/$(1)/
	@cd $(VIEWS_CLOCK_SELFTEST)/$(1) && $(2)
	@echo "$(1)"; log=$(VIEWS_CLOCK_SELFTEST)/$(1).log; \
	  $(VIEWS_CLOCK_COMPARE) --reference $(VIEWS_CLOCK_REFERENCE) --new $(VIEWS_CLOCK_SELFTEST)/$(1) > $$log 2>&1; \
	  status=$$?; line=$$(grep -m1 -F '$(4)' $$log); \
	  if [ $$status -eq $(3) ] && [ -n "$$line" ]; then echo "  $$line"; \
	  else echo "FAIL views_clock_compare_selftest: $(1) gave exit $$status without a line with '$(4)'"; exit 1; fi
endef

views-clock-compare-selftest:
	@test -s $(VIEWS_CLOCK_REFERENCE)/sanya_atb_ss.lib || \
	  { echo "FAIL views_clock_compare_selftest: no views in $(VIEWS_CLOCK_REFERENCE)"; exit 1; }
	$(call views_clock_case,same,true,0,PASS views_clock_compare)
	$(call views_clock_case,late_clock_tree,rm sanya_atb_ss.lib && \
	  $(call views_late_tree,11) $(abspath $(VIEWS_CLOCK_REFERENCE))/sanya_atb_ss.lib > sanya_atb_ss.lib,1,moved +11.00 ps)
	$(call views_clock_case,missing_corner,rm sanya_atb_tt.lib,1,missing file)
	@echo "PASS views_clock_compare_selftest: the reference passed, every faulty copy failed"
