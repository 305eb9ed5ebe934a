# READING THE HAND-OFF VIEWS
# Every view of both levels is read in clean sessions: the LEF and the Liberty views by the
# layout tool and by OpenROAD, the Liberty views again by OpenSTA, the netlist, SPEF and each
# SDC by OpenSTA at SS and at FF, and the GDS by KLayout. Any message on a view, a missing
# file, a checksum that differs from MANIFEST.txt, pins that differ between the views or an
# output that is not understood fails the check. These rules build nothing: VIEWS can name
# another folder of views.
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
# The tile's views with one fault each must fail with the FAIL line of that fault: a pin
# renamed in the LEF, a SPEF cut in half, the source SDC in place of the written one, port
# delays that count from a data pin, which the timer reads without a message, and a missing
# timing view. The other files of each case are links to the good views.
VIEWS_SELFTEST := $(VIEWS)/selftest

# $(1) case, $(2) text of the expected FAIL line, $(3) commands that put in the fault
define views_case
	@rm -rf $(VIEWS_SELFTEST)/$(1)
	@mkdir -p $(VIEWS_SELFTEST)/$(1)/atb_tile
	@ln -s $(abspath $(VIEWS_TILE))/* $(VIEWS_SELFTEST)/$(1)/atb_tile/
	@cd $(VIEWS_SELFTEST)/$(1)/atb_tile && $(3)
	@echo "$(1)"; log=$(VIEWS_SELFTEST)/$(1).log; \
	  $(VIEWS_READ) --level atb_tile --views $(VIEWS_SELFTEST)/$(1) --logs $(VIEWS_SELFTEST)/$(1)/logs > $$log 2>&1; \
	  status=$$?; line=$$(grep '^FAIL' $$log | grep -m1 -F '$(2)'); \
	  if [ $$status -eq 1 ] && [ -n "$$line" ]; then echo "  $$line"; \
	  else echo "FAIL views_read_selftest: $(1) gave exit $$status without a FAIL line with '$(2)'"; exit 1; fi
endef

views-read-selftest:
	@test -s $(VIEWS_TILE)/MANIFEST.txt || { echo "FAIL views_read_selftest: no views in $(VIEWS_TILE)"; exit 1; }
	$(call views_case,renamed_pin,LEF (layout tool) against the netlist: missing stall, \
	  rm atb_tile.lef && sed 's/^\(  *\)PIN stall$$/\1PIN stal1/; s/^\(  *\)END stall$$/\1END stal1/' \
	  $(abspath $(VIEWS_TILE))/atb_tile.lef > atb_tile.lef)
	$(call views_case,truncated_spef,such as [spef] Error, \
	  rm atb_tile.spef && head -c $$(( $$(stat -c %s $(abspath $(VIEWS_TILE))/atb_tile.spef) / 2 )) \
	  $(abspath $(VIEWS_TILE))/atb_tile.spef > atb_tile.spef)
	$(call views_case,source_sdc,sources a file: source /opt/signoff/sdc.tcl, \
	  rm atb_tile_func.sdc && cp $(abspath constraints/atb_tile_func.sdc) atb_tile_func.sdc)
	$(call views_case,unclocked_reference,has no arrival time on a rising clock edge, \
	  rm atb_tile_shift.sdc && sed 's|\(-reference_pin \[get_pins {[^}]*\)/CLK}|\1/D}|' \
	  $(abspath $(VIEWS_TILE))/atb_tile_shift.sdc > atb_tile_shift.sdc)
	$(call views_case,missing_view,missing file $(VIEWS_SELFTEST)/missing_view/atb_tile/atb_tile_tt.lib, \
	  rm atb_tile_tt.lib)
	@echo "PASS views_read_selftest: every case failed as expected"
