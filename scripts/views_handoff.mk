# HAND-OFF VIEWS
# Each level's GDS, abstract, timing views, netlist, parasitics and constraints, gathered from
# a routed level and its sign-off run into build/views/LEVEL with the sign-off reports. Every
# view is then read once in clean sessions (scripts/checks_views.mk).
#
VIEWS      := $(BUILD)/views
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_WORK := $(VIEWS)/work
VIEWS_TILE := $(VIEWS)/atb_tile
VIEWS_TOP  := $(VIEWS)/sanya_atb
.PHONY: views views-tile views-top

VIEWS_TILE_LEVEL   ?= $(TILE)
VIEWS_TILE_SIGNOFF ?= $(BUILD)/signoff/atb_tile
VIEWS_TOP_LEVEL    ?= $(TOP)
VIEWS_TOP_SIGNOFF  ?= $(BUILD)/signoff/sanya_atb
# The top's own checks log into build/checks, those of another copy of the top into a folder
# of its own.
VIEWS_TOP_CHECKS_DIR ?= $(if $(filter top,$(notdir $(VIEWS_TOP_LEVEL))),$(CHECKS),$(CHECKS)/$(notdir $(VIEWS_TOP_LEVEL)))

views: views-tile views-top
	@$(MAKE) --no-print-directory views-read

views-tile: $(VIEWS_TILE)/MANIFEST.txt
views-top: $(VIEWS_TOP)/MANIFEST.txt

# Every view of a level is made again when the level or its sign-off folder is another.
$(VIEWS_WORK)/atb_tile.sum: FORCE
	$(call content_sum,$(VIEWS_TILE_LEVEL)/finish.sum,$(VIEWS_TILE_LEVEL) $(VIEWS_TILE_SIGNOFF))
$(VIEWS_WORK)/sanya_atb.sum: FORCE
	$(call content_sum,$(VIEWS_TOP_LEVEL)/finish.sum,$(VIEWS_TOP_LEVEL) $(VIEWS_TOP_SIGNOFF))

views_corner = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

# LAYOUT AND TILE VIEWS
# The tile's abstract and timing views are the flow's, which the top was built and signed off
# with.
VIEWS_TILE_COPIES := $(foreach file,atb_tile.lef atb_tile_ss.lib atb_tile_tt.lib atb_tile_ff.lib,$(VIEWS_TILE)/$(file))
$(VIEWS_TILE_COPIES): $(VIEWS_TILE)/%: $(VIEWS_TILE_LEVEL)/% $(VIEWS_WORK)/atb_tile.sum
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_TILE)/atb_tile.gds: $(VIEWS_TILE_LEVEL)/6_final.gds $(VIEWS_WORK)/atb_tile.sum
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_TOP)/sanya_atb.gds: $(VIEWS_TOP_LEVEL)/6_final.gds $(VIEWS_WORK)/sanya_atb.sum
	@mkdir -p $(@D)
	cp $< $@

# NETLIST
$(VIEWS_TILE)/atb_tile.v: $(VIEWS_TILE_LEVEL)/6_final.odb scripts/views_netlist.tcl $(VIEWS_WORK)/atb_tile.sum
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call run_logged,LEVEL_DIR=$(VIEWS_TILE_LEVEL) NETLIST=$@ $(PNR) scripts/views_netlist.tcl,$(VIEWS_LOGS)/atb_tile_netlist.log)
$(VIEWS_TOP)/sanya_atb.v: $(VIEWS_TOP_LEVEL)/6_final.odb scripts/views_netlist.tcl $(VIEWS_WORK)/sanya_atb.sum
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call run_logged,LEVEL_DIR=$(VIEWS_TOP_LEVEL) NETLIST=$@ $(PNR) scripts/views_netlist.tcl,$(VIEWS_LOGS)/sanya_atb_netlist.log)

# PARASITICS
# Each corner's SPEF is the one that the level's sign-off run extracted and timed, taken only
# if that run read the level's final DEF as it is now.
VIEWS_CORNERS := SS TT FF
VIEWS_TILE_SPEFS := $(foreach corner,ss tt ff,$(VIEWS_TILE)/atb_tile_$(corner).spef)
VIEWS_TOP_SPEFS  := $(foreach corner,ss tt ff,$(VIEWS_TOP)/sanya_atb_$(corner).spef)
$(VIEWS_TILE_SPEFS) &: $(VIEWS_TILE_LEVEL)/6_final.def $(VIEWS_TILE_SIGNOFF)/report.json \
                       $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE_SIGNOFF)/parasitics/$(corner).spef) \
                       scripts/views_parasitics.py $(VIEWS_WORK)/atb_tile.sum
	$(PYTHON_EXE) scripts/views_parasitics.py --signoff $(VIEWS_TILE_SIGNOFF) --def $(VIEWS_TILE_LEVEL)/6_final.def \
	  --design atb_tile $(foreach corner,ss tt ff,--corner $(call views_corner,$(corner))=$(VIEWS_TILE)/atb_tile_$(corner).spef)
$(VIEWS_TOP_SPEFS) &: $(VIEWS_TOP_LEVEL)/6_final.def $(VIEWS_TOP_SIGNOFF)/report.json \
                      $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_SIGNOFF)/parasitics/$(corner).spef) \
                      scripts/views_parasitics.py $(VIEWS_WORK)/sanya_atb.sum
	$(PYTHON_EXE) scripts/views_parasitics.py --signoff $(VIEWS_TOP_SIGNOFF) --def $(VIEWS_TOP_LEVEL)/6_final.def \
	  --design sanya_atb $(foreach corner,ss tt ff,--corner $(call views_corner,$(corner))=$(VIEWS_TOP)/sanya_atb_$(corner).spef)

# TOP ABSTRACT AND TIMING VIEWS
# Written from the routed top with sign-off's parasitics, one corner a session. The clock tree
# paths count the registers of both levels, each tile's from a table of the tile's own registers
# at the transition of its clock pin, made from the tile with its sign-off parasitics.
VIEWS_TILE_ENV = $(subst LEVEL_DIR=$(TILE) ,LEVEL_DIR=$(VIEWS_TILE_LEVEL) ,$(TILE_LAYOUT)) THREADS=$(THREADS)
# The top's session reads the abstract and slow view of the tile handed off with it.
VIEWS_TOP_ENV  = $(subst $(TILE)/atb_tile,$(VIEWS_TILE)/atb_tile,$(subst LEVEL_DIR=$(TOP) ,LEVEL_DIR=$(VIEWS_TOP_LEVEL) ,$(TOP_LAYOUT))) \
                 THREADS=$(THREADS)
$(VIEWS_WORK)/atb_tile/atb_tile_clock_%.tcl: $(VIEWS_TILE)/atb_tile_%.spef $(VIEWS_TILE_LEVEL)/6_final.odb $(TILE_SDC) \
                                             flow/top/views_tile_clock.tcl flow/top/views_clock.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call run_logged,$(VIEWS_TILE_ENV) CORNER=$(call views_corner,$*) SPEF=$< OUTPUT=$@ \
	  $(PNR) flow/top/views_tile_clock.tcl,$(VIEWS_LOGS)/atb_tile_clock_$*.log)
$(VIEWS_WORK)/sanya_atb/sanya_atb_%.lib: $(VIEWS_TOP)/sanya_atb_%.spef $(VIEWS_WORK)/atb_tile/atb_tile_clock_%.tcl \
                                         $(VIEWS_TILE)/atb_tile_%.lib $(VIEWS_TILE)/atb_tile.lef $(VIEWS_TILE)/atb_tile_ss.lib \
                                         $(VIEWS_TOP_LEVEL)/6_final.odb $(TOP_SDC) \
                                         flow/top/views.tcl flow/top/views_clock.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call run_logged,$(VIEWS_TOP_ENV) CORNER=$(call views_corner,$*) SPEF=$< VIEWS_OUT=$(@D) \
	  MACRO_LIBS_$(call views_corner,$*)="$(SRAM_LIBS) $(VIEWS_TILE)/atb_tile_$*.lib" \
	  BLOCK_CLOCK=$(VIEWS_WORK)/atb_tile/atb_tile_clock_$*.tcl $(PNR) flow/top/views.tcl,$(VIEWS_LOGS)/sanya_atb_views_$*.log)
$(VIEWS_WORK)/sanya_atb/sanya_atb.lef: $(VIEWS_WORK)/sanya_atb/sanya_atb_ss.lib ;
# The tables and the written views stay in the work folder, beside the layout tool's models.
.SECONDARY: $(foreach corner,ss tt ff,$(VIEWS_WORK)/atb_tile/atb_tile_clock_$(corner).tcl \
                                      $(VIEWS_WORK)/sanya_atb/sanya_atb_$(corner).lib)

VIEWS_TOP_LIBS := $(foreach corner,ss tt ff,$(VIEWS_TOP)/sanya_atb_$(corner).lib)
$(VIEWS_TOP_LIBS): $(VIEWS_TOP)/%: $(VIEWS_WORK)/sanya_atb/%
	@mkdir -p $(@D)
	cp $< $@
# The top's abstract is obstructed over the L only, so that the notch stays free for the chip,
# and not on Pad, which the block leaves to the chip's bumps over its M9 supply pins.
$(VIEWS_TOP)/sanya_atb.lef: $(VIEWS_WORK)/sanya_atb/sanya_atb.lef $(VIEWS_TOP_LEVEL)/6_final.def scripts/views_lef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/views_lef.py --lef $< --def $(VIEWS_TOP_LEVEL)/6_final.def --supply-layer M9 --empty-layers Pad --output $@

# CONSTRAINTS
# Each mode's SDC is run with sign-off's clock-arrival script on the hand-off netlist and SPEF,
# and written with every figure resolved. This runs in the timer that sign-off uses, since the
# layout tool picks, in shift mode, a register that the timer clocks on the falling edge only
# (tools/README.rst). The session reads one SPEF for both corners, so the rule stops where
# sign-off's SS and FF extractions differ.
#
# Sign-off counts each corner's port budgets from the register nearest that corner's mean clock
# arrival. The written SDC names one register for all corners, the one whose early and late
# arrivals lie nearest those of that register at SS, TT and FF, from each register's arrivals
# in a session of each corner alone on the hand-off netlist and the corner's SPEF with the
# functional constraints (scripts/views_reference.tcl).
# The functional SDC takes any register; the shift SDC one whose clock passes no gate, since
# shift mode holds the gates open and a timer may then clock their registers on the falling
# edge only.
define views_one_spef
	@cmp -s $(1)_ss.spef $(1)_ff.spef || { echo "FAIL views: $(1)_ss.spef and $(1)_ff.spef differ, and the SDC is resolved on one SPEF"; exit 1; }
endef
VIEWS_REFERENCE_POOL_func  := all
VIEWS_REFERENCE_POOL_shift := ungated
VIEWS_TILE_REFERENCE := $(foreach corner,ss tt ff,$(VIEWS_WORK)/atb_tile/reference_$(corner).tsv)
VIEWS_TOP_REFERENCE  := $(foreach corner,ss tt ff,$(VIEWS_WORK)/sanya_atb/reference_$(corner).tsv)
$(VIEWS_WORK)/atb_tile/reference_%.tsv: $(VIEWS_TILE)/atb_tile.v $(VIEWS_TILE)/atb_tile_%.spef constraints/atb_tile_func.sdc \
                                        scripts/views_reference.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call run_logged,PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=atb_tile NETLIST=$< SPEF=$(VIEWS_TILE)/atb_tile_$*.spef \
	  SDC=constraints/atb_tile_func.sdc CORNER=$(call views_corner,$*) OUTPUT=$@ \
	  $(LAYOUT_TIMER) scripts/views_reference.tcl,$(VIEWS_LOGS)/atb_tile_reference_$*.log)
$(VIEWS_WORK)/sanya_atb/reference_%.tsv: $(VIEWS_TOP)/sanya_atb.v $(VIEWS_TOP)/sanya_atb_%.spef constraints/sanya_atb_func.sdc \
                                         $(VIEWS_TILE)/atb_tile.lef $(VIEWS_TILE)/atb_tile_%.lib scripts/views_reference.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call run_logged,PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=sanya_atb NETLIST=$< SPEF=$(VIEWS_TOP)/sanya_atb_$*.spef \
	  SDC=constraints/sanya_atb_func.sdc CORNER=$(call views_corner,$*) MACRO_LEFS="$(SRAM_LEFS) $(VIEWS_TILE)/atb_tile.lef" \
	  MACRO_LIBS="$(SRAM_LIBS) $(VIEWS_TILE)/atb_tile_$*.lib" OUTPUT=$@ \
	  $(LAYOUT_TIMER) scripts/views_reference.tcl,$(VIEWS_LOGS)/sanya_atb_reference_$*.log)
VIEWS_SDC_TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=atb_tile MACRO_LEFS= \
                     NETLIST=$(VIEWS_TILE)/atb_tile.v SPEF=$(VIEWS_TILE)/atb_tile_ss.spef \
                     REFERENCE_TABLES="$(VIEWS_TILE_REFERENCE)"
VIEWS_SDC_TOP_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=sanya_atb MACRO_LEFS="$(SRAM_LEFS) $(VIEWS_TILE)/atb_tile.lef" \
                     NETLIST=$(VIEWS_TOP)/sanya_atb.v SPEF=$(VIEWS_TOP)/sanya_atb_ss.spef \
                     MACRO_LIBS_SS="$(SRAM_LIBS) $(VIEWS_TILE)/atb_tile_ss.lib" MACRO_LIBS_FF="$(SRAM_LIBS) $(VIEWS_TILE)/atb_tile_ff.lib" \
                     REFERENCE_TABLES="$(VIEWS_TOP_REFERENCE)"
$(VIEWS_TILE)/atb_tile_%.sdc: constraints/atb_tile_%.sdc $(VIEWS_TILE)/atb_tile.v $(VIEWS_TILE_SPEFS) $(VIEWS_TILE_REFERENCE) \
                              scripts/views_sdc.tcl
	$(call views_one_spef,$(VIEWS_TILE)/atb_tile)
	$(call run_logged,$(VIEWS_SDC_TILE_ENV) REFERENCE_POOL=$(VIEWS_REFERENCE_POOL_$*) SDC_IN=$< SDC_OUT=$@ \
	  $(LAYOUT_TIMER) scripts/views_sdc.tcl,$(VIEWS_LOGS)/atb_tile_$*_sdc.log)
$(VIEWS_TOP)/sanya_atb_%.sdc: constraints/sanya_atb_%.sdc $(VIEWS_TOP)/sanya_atb.v $(VIEWS_TOP_SPEFS) $(VIEWS_TOP_REFERENCE) \
                              $(VIEWS_TILE)/atb_tile.lef $(VIEWS_TILE)/atb_tile_ss.lib $(VIEWS_TILE)/atb_tile_ff.lib scripts/views_sdc.tcl
	$(call views_one_spef,$(VIEWS_TOP)/sanya_atb)
	$(call run_logged,$(VIEWS_SDC_TOP_ENV) REFERENCE_POOL=$(VIEWS_REFERENCE_POOL_$*) SDC_IN=$< SDC_OUT=$@ \
	  $(LAYOUT_TIMER) scripts/views_sdc.tcl,$(VIEWS_LOGS)/sanya_atb_$*_sdc.log)
.SECONDARY: $(VIEWS_TILE_REFERENCE) $(VIEWS_TOP_REFERENCE)

# REPORTS AND LISTING
# The sign-off report and the own checks' logs are taken as they stand. Where a check's log is
# missing, reports.txt says so and the views are still made.
VIEWS_TILE_CHECKS = layout=$(LAYOUT_WORK)/layout_tile.log slvt_share=$(LAYOUT_WORK)/slvt_tile.log \
                     ir_drop=$(LAYOUT_WORK)/ir_drop_tile.log scan_shift=$(SCAN_WORK)/tile/sim.log
VIEWS_TOP_CHECKS  = layout=$(VIEWS_TOP_CHECKS_DIR)/layout/layout_top.log slvt_share=$(VIEWS_TOP_CHECKS_DIR)/layout/slvt_top.log \
                     ir_drop=$(VIEWS_TOP_CHECKS_DIR)/layout/ir_drop_top.log scan_shift=$(VIEWS_TOP_CHECKS_DIR)/scan_shift/top/sim.log \
                     $(foreach mode,func shift,$(foreach corner,SS FF, \
                       flat_timing_$(mode)_$(corner)=$(VIEWS_TOP_CHECKS_DIR)/logs/flat_timing_final_$(mode)_$(corner).log)) \
                     $(foreach corner,SS FF,clock_skew_$(corner)=$(VIEWS_TOP_CHECKS_DIR)/logs/clock_skew_$(corner).log) \
                     reset_4state=$(VIEWS_TOP_CHECKS_DIR)/reset_4state/sim.log stall_checks=$(VIEWS_TOP_CHECKS_DIR)/stall_checks/bench_checks.log
VIEWS_TILE_FILES := $(VIEWS_TILE_COPIES) $(VIEWS_TILE_SPEFS) \
                    $(foreach file,atb_tile.gds atb_tile.v atb_tile_func.sdc atb_tile_shift.sdc,$(VIEWS_TILE)/$(file))
VIEWS_TOP_FILES  := $(VIEWS_TOP_LIBS) $(VIEWS_TOP_SPEFS) \
                    $(foreach file,sanya_atb.lef sanya_atb.gds sanya_atb.v sanya_atb_func.sdc sanya_atb_shift.sdc,$(VIEWS_TOP)/$(file))
# A file that no rule makes, such as the single SPEF of earlier hand-offs, is removed before
# the listing.
views_prune = @for file in $(@D)/*; do case " $(1) $(addprefix $(@D)/,reports.txt signoff_report.json MANIFEST.txt) " in \
  *" $$file "*) ;; *) [ ! -f $$file ] || rm -v $$file;; esac; done
$(VIEWS_TILE)/MANIFEST.txt: $(VIEWS_TILE_FILES) FORCE
	$(call views_prune,$(VIEWS_TILE_FILES))
	$(PYTHON_EXE) scripts/views_manifest.py --design atb_tile --folder $(@D) --layout $(VIEWS_TILE_LEVEL)/6_final.odb \
	  --signoff $(VIEWS_TILE_SIGNOFF)/report.json --netlist-log $(VIEWS_LOGS)/atb_tile_netlist.log \
	  $(addprefix --check ,$(VIEWS_TILE_CHECKS))
$(VIEWS_TOP)/MANIFEST.txt: $(VIEWS_TOP_FILES) FORCE
	$(call views_prune,$(VIEWS_TOP_FILES))
	$(PYTHON_EXE) scripts/views_manifest.py --design sanya_atb --folder $(@D) --layout $(VIEWS_TOP_LEVEL)/6_final.odb \
	  --signoff $(VIEWS_TOP_SIGNOFF)/report.json --netlist-log $(VIEWS_LOGS)/sanya_atb_netlist.log \
	  $(addprefix --check ,$(VIEWS_TOP_CHECKS))

include scripts/checks_views.mk
