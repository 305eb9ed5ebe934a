include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
BUILD        := build

.DELETE_ON_ERROR:
.PHONY: doc-pictures tcl-tile tcl-top all tile top pictures check-layout check-layout-tile check-layout-top ci clean-tile clean-top FORCE

all: tile top

# SOURCES
RTL_PACKAGES := rtl/atb_pkg.sv
RTL_FILES    := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
# The tile's own sources, so that a change above the tile leaves the tile's stages alone.
TILE_MODULES   := atb_tile atb_update_unit atb_fma_lane atb_fp32_add atb_dot_unit atb_dot_exact \
                  atb_bf16_mul atb_bf16_mul_fp32 atb_prefix_adder atb_lzc atb_delay_line atb_flush_reg \
                  atb_clock_gate
TILE_RTL_FILES := $(RTL_PACKAGES) $(foreach m,$(TILE_MODULES),rtl/$(m).sv)

# Clock gates and scan flops come only from the RTL wrapper and the scan swap. DFFHQx4 has
# no scan twin, and the x1p/xp cells are left out as the platform does.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* DFFL* DHL* DLL*
SYNTH_EFFORT   := high

SRAM_MASTERS := fakeram7_256x256 fakeram7_64x256
SRAM_LEFS    := $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS    := $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Each stage keeps a sum of its inputs' content, rewritten only when that content changes,
# so a stage is redone for a new input and never for a new date.
define content_sum
	@mkdir -p $(@D)/logs
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
	@echo "$(notdir $(2:.log=))"
	@$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# TILE
TILE     := $(BUILD)/tile
TILE_SDC := constraints/atb_tile_func.sdc
TILE_LAYOUT := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=atb_tile LEVEL_DIR=$(TILE) SDC_FUNC=$(TILE_SDC) \
               MACRO_LEFS= MACRO_LIBS= DONT_USE_CELLS="$(DONT_USE_CELLS)"
TILE_SYNTH  := $(TILE_LAYOUT) SYNTH_BLACKBOXES= RTL_FILES="$(TILE_RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT)
TILE_ENV    := $(TILE_SYNTH) THREADS=$(THREADS)

tile: $(TILE)/6_final.def $(TILE)/6_final.gds $(TILE)/atb_tile.lef

$(TILE)/synth.sum: FORCE
	$(call content_sum,$(TILE_RTL_FILES) $(TILE_SDC) tools/synth.tcl,$(TILE_SYNTH))
$(TILE)/1_synth.v: $(TILE)/synth.sum
	$(call run_logged,$(TILE_ENV) $(SYNTH),$(TILE)/logs/1_synth.log)

$(TILE)/floorplan.sum: $(TILE)/1_synth.v FORCE
	$(call content_sum,$< $(TILE_SDC) flow/setup.tcl flow/unit_cells.tcl flow/scan_swap.tcl flow/tile/floorplan.tcl,$(TILE_LAYOUT))
$(TILE)/2_floorplan.odb: $(TILE)/floorplan.sum
	$(call run_logged,$(TILE_ENV) $(PNR) flow/tile/floorplan.tcl,$(TILE)/logs/2_floorplan.log)

$(TILE)/pdn.sum: $(TILE)/floorplan.sum FORCE
	$(call content_sum,$< flow/tile/pdn.tcl)
$(TILE)/3_pdn.odb: $(TILE)/pdn.sum | $(TILE)/2_floorplan.odb
	$(call run_logged,$(TILE_ENV) $(PNR) flow/tile/pdn.tcl,$(TILE)/logs/3_pdn.log)

$(TILE)/place.sum: $(TILE)/pdn.sum FORCE
	$(call content_sum,$< flow/tile/place.tcl flow/scan_stitch.tcl)
$(TILE)/4_place.odb: $(TILE)/place.sum | $(TILE)/3_pdn.odb
	$(call run_logged,$(TILE_ENV) $(PNR) flow/tile/place.tcl,$(TILE)/logs/4_place.log)
$(TILE)/4_place.def: $(TILE)/4_place.odb

# From the clock tree on, both modes are timed, and repair holds setup at SS and hold at SS
# and FF in one session.
TILE_SHIFT_SDC := constraints/atb_tile_shift.sdc
TILE_REPAIR    := CORNERS="SS FF" SDC_SHIFT=$(TILE_SHIFT_SDC)
$(TILE)/cts.sum: $(TILE)/place.sum FORCE
	$(call content_sum,$< $(TILE_SHIFT_SDC) flow/tile/modes.tcl flow/tile/cts.tcl)
$(TILE)/5_cts.odb: $(TILE)/cts.sum | $(TILE)/4_place.odb
	@mkdir -p $(TILE)/reports
	$(call run_logged,$(TILE_ENV) $(TILE_REPAIR) $(PNR) flow/tile/cts.tcl,$(TILE)/logs/5_cts.log)

$(TILE)/route.sum: $(TILE)/cts.sum FORCE
	$(call content_sum,$< flow/tile/route.tcl)
$(TILE)/6_route.odb: $(TILE)/route.sum | $(TILE)/5_cts.odb
	$(call run_logged,$(TILE_ENV) $(TILE_REPAIR) $(PNR) flow/tile/route.tcl,$(TILE)/logs/6_route.log)

$(TILE)/finish.sum: $(TILE)/route.sum FORCE
	$(call content_sum,$< flow/tile/finish.tcl)
$(TILE)/6_final.odb: $(TILE)/finish.sum | $(TILE)/6_route.odb
	$(call run_logged,$(TILE_ENV) $(TILE_REPAIR) $(PNR) flow/tile/finish.tcl,$(TILE)/logs/6_finish.log)
$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb ;

# The stream's technology file names the LEFs relative to the DEF's folder.
TILE_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TILE)/klayout.lyt: $(TILE)/finish.sum
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TILE_CELL_LEFS) --reference-dir $(TILE)
$(TILE)/6_final.gds: $(TILE)/6_final.def $(TILE)/klayout.lyt
	$(call run_logged,$(STREAM) -rd design_name=atb_tile -rd in_def=$(TILE)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(TILE)/logs/6_gds.log)

# Views are written from the routed tile, one corner a session.
$(TILE)/views.sum: $(TILE)/finish.sum FORCE
	$(call content_sum,$< flow/tile/views.tcl)
$(TILE)/atb_tile.lef: $(TILE)/views.sum | $(TILE)/6_final.odb
	$(call run_logged,$(TILE_ENV) CORNER=SS $(PNR) flow/tile/views.tcl,$(TILE)/logs/7_views_ss.log)
	$(call run_logged,$(TILE_ENV) CORNER=TT $(PNR) flow/tile/views.tcl,$(TILE)/logs/7_views_tt.log)
	$(call run_logged,$(TILE_ENV) CORNER=FF $(PNR) flow/tile/views.tcl,$(TILE)/logs/7_views_ff.log)
$(TILE)/atb_tile_ss.lib $(TILE)/atb_tile_tt.lib $(TILE)/atb_tile_ff.lib $(TILE)/atb_tile.v: $(TILE)/atb_tile.lef ;

# TOP
TOP     := $(BUILD)/top
TOP_SDC := constraints/sanya_atb_func.sdc
TOP_LAYOUT := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=sanya_atb LEVEL_DIR=$(TOP) SDC_FUNC=$(TOP_SDC) \
              MACRO_LEFS="$(SRAM_LEFS) $(TILE)/atb_tile.lef" MACRO_LIBS="$(SRAM_LIBS) $(TILE)/atb_tile_ss.lib" \
              DONT_USE_CELLS="$(DONT_USE_CELLS)"
TOP_SYNTH  := $(TOP_LAYOUT) SYNTH_BLACKBOXES=atb_tile RTL_FILES="$(RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT)
TOP_ENV    := $(TOP_SYNTH) THREADS=$(THREADS)

top: $(TOP)/6_final.def $(TOP)/6_final.gds $(TOP)/sanya_atb.lef

# The top replaces the one of release 1.1 in the chip's floorplan, so it keeps that top's die
# and pins, which flow/top/abstract_r11.def holds. The file is generated from that routed top
# (make top-reference TOP_REFERENCE_SOURCE=its 6_final.def, built by make eco1 at commit
# 3887a0c) and committed.
TOP_REFERENCE := flow/top/abstract_r11.def
.PHONY: top-reference
top-reference:
	@test -s "$(TOP_REFERENCE_SOURCE)" || { echo "FAIL top-reference: no DEF in TOP_REFERENCE_SOURCE"; exit 1; }
	$(PYTHON_EXE) scripts/reference_abstract.py --def $(TOP_REFERENCE_SOURCE) --output $(TOP_REFERENCE) \
	  --note "the routed top of release 1.1 (the ECO'd top)"

$(TOP)/synth.sum: $(TILE)/views.sum FORCE
	$(call content_sum,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl $<,$(TOP_SYNTH))
$(TOP)/1_synth.v: $(TOP)/synth.sum | $(TILE)/atb_tile_ss.lib
	$(call run_logged,$(TOP_ENV) $(SYNTH),$(TOP)/logs/1_synth.log)

$(TOP)/floorplan.sum: $(TOP)/1_synth.v FORCE
	$(call content_sum,$< $(TOP_SDC) $(TILE)/views.sum $(TOP_REFERENCE) flow/setup.tcl flow/unit_cells.tcl flow/scan_swap.tcl \
	  flow/reference_def.tcl flow/top/floorplan.tcl,$(TOP_LAYOUT))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	$(call run_logged,$(TOP_ENV) REFERENCE_DEF=$(TOP_REFERENCE) $(PNR) flow/top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/pdn.sum: $(TOP)/floorplan.sum FORCE
	$(call content_sum,$< flow/top/pdn.tcl)
$(TOP)/3_pdn.odb: $(TOP)/pdn.sum | $(TOP)/2_floorplan.odb
	$(call run_logged,$(TOP_ENV) $(PNR) flow/top/pdn.tcl,$(TOP)/logs/3_pdn.log)

$(TOP)/place.sum: $(TOP)/pdn.sum FORCE
	$(call content_sum,$< flow/top/place.tcl flow/scan_stitch.tcl)
$(TOP)/4_place.odb: $(TOP)/place.sum | $(TOP)/3_pdn.odb
	$(call run_logged,$(TOP_ENV) REFERENCE_DEF=$(TOP_REFERENCE) $(PNR) flow/top/place.tcl,$(TOP)/logs/4_place.log)
$(TOP)/4_place.def: $(TOP)/4_place.odb

# From the clock tree on, both modes are timed at SS and FF, each corner with its own view
# of the tile. The SRAMs have one view, derated in the constraints.
TOP_SHIFT_SDC := constraints/sanya_atb_shift.sdc
TOP_REPAIR    := CORNERS="SS FF" SDC_SHIFT=$(TOP_SHIFT_SDC) \
                 MACRO_LIBS_SS="$(SRAM_LIBS) $(TILE)/atb_tile_ss.lib" MACRO_LIBS_FF="$(SRAM_LIBS) $(TILE)/atb_tile_ff.lib"
$(TOP)/cts.sum: $(TOP)/place.sum FORCE
	$(call content_sum,$< $(TOP_SHIFT_SDC) $(TILE)/atb_tile_ff.lib flow/top/modes.tcl flow/top/cts.tcl)
$(TOP)/5_cts.odb: $(TOP)/cts.sum | $(TOP)/4_place.odb
	@mkdir -p $(TOP)/reports
	$(call run_logged,$(TOP_ENV) $(TOP_REPAIR) $(PNR) flow/top/cts.tcl,$(TOP)/logs/5_cts.log)

$(TOP)/route.sum: $(TOP)/cts.sum FORCE
	$(call content_sum,$< flow/top/route.tcl)
$(TOP)/6_route.odb: $(TOP)/route.sum | $(TOP)/5_cts.odb
	$(call run_logged,$(TOP_ENV) $(TOP_REPAIR) $(PNR) flow/top/route.tcl,$(TOP)/logs/6_route.log)

# Hold is repaired once more on the extracted wires, 4 ps beyond the constraints' 8 ps, since
# sign-off's extraction reads some scan links between gated branches up to 2 ps shorter at FF
# than the routed top does. Its slew on long wires behind x1 drivers also reads far above the
# routed top's, so those drivers are sized up beyond 100 um of wire. Clock gates and tiles whose
# earliest register lies more than 30 ps before the median of the top's registers at SS get
# buffers ahead of their clock pin: the seed registers' gate of the partial-sum buffer put its
# registers 41 ps before the mean and the skew across the hierarchy at 106.4 ps. A tile's
# earliest register lies 272 ps behind its clock pin in T4.
TOP_ECO_HOLD := HOLD_MARGIN=4 WIRE_LIMIT=100 EARLY_CLOCK_LIMIT=30 EARLY_CLOCK_TILE=272
$(TOP)/eco.sum: $(TOP)/route.sum FORCE
	$(call content_sum,$< flow/top/eco.tcl flow/top/early_clocks.tcl,$(TOP_ECO_HOLD))
$(TOP)/6_eco.odb: $(TOP)/eco.sum | $(TOP)/6_route.odb
	$(call run_logged,$(TOP_ENV) $(TOP_REPAIR) $(TOP_ECO_HOLD) $(PNR) flow/top/eco.tcl,$(TOP)/logs/6_eco.log)

$(TOP)/finish.sum: $(TOP)/eco.sum FORCE
	$(call content_sum,$< flow/top/finish.tcl)
$(TOP)/6_final.odb: $(TOP)/finish.sum | $(TOP)/6_eco.odb
	$(call run_logged,$(TOP_ENV) $(TOP_REPAIR) $(PNR) flow/top/finish.tcl,$(TOP)/logs/6_finish.log)
$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

# The tile's GDS comes in whole. The SRAMs have no layout in the kit and stay as their
# abstracts.
TOP_LEFS := $(TILE_CELL_LEFS) $(SRAM_LEFS) $(TILE)/atb_tile.lef
$(TOP)/klayout.lyt: $(TOP)/finish.sum
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TOP_LEFS) --reference-dir $(TOP)
$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/klayout.lyt $(TILE)/6_final.gds
	$(call run_logged,GDS_ALLOW_EMPTY='fakeram7_.*' $(STREAM) -rd design_name=sanya_atb -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TILE)/6_final.gds" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(TOP)/logs/6_gds.log)

$(TOP)/views.sum: $(TOP)/finish.sum FORCE
	$(call content_sum,$< flow/tile/views.tcl)
$(TOP)/sanya_atb.lef: $(TOP)/views.sum | $(TOP)/6_final.odb
	$(call run_logged,$(TOP_ENV) CORNER=SS MACRO_LIBS_SS="$(SRAM_LIBS) $(TILE)/atb_tile_ss.lib" $(PNR) flow/tile/views.tcl,$(TOP)/logs/7_views_ss.log)
	$(call run_logged,$(TOP_ENV) CORNER=TT MACRO_LIBS_TT="$(SRAM_LIBS) $(TILE)/atb_tile_tt.lib" $(PNR) flow/tile/views.tcl,$(TOP)/logs/7_views_tt.log)
	$(call run_logged,$(TOP_ENV) CORNER=FF MACRO_LIBS_FF="$(SRAM_LIBS) $(TILE)/atb_tile_ff.lib" $(PNR) flow/tile/views.tcl,$(TOP)/logs/7_views_ff.log)
$(TOP)/sanya_atb_ss.lib $(TOP)/sanya_atb_tt.lib $(TOP)/sanya_atb_ff.lib $(TOP)/sanya_atb.v: $(TOP)/sanya_atb.lef ;

# REVISION 1.2
# The sources with the power patch applied, in a copy of their own with a design file for each
# level, so that the sources and the top built from them stay as signed off.
R12           := $(BUILD)/r12
R12_SRC       := $(R12)/src
R12_PATCHES   := $(wildcard eco/power.patch)
R12_RTL_FILES := $(patsubst rtl/%,$(R12_SRC)/rtl/%,$(RTL_FILES))
R12_TILE_RTL_FILES := $(patsubst rtl/%,$(R12_SRC)/rtl/%,$(TILE_RTL_FILES))
.PHONY: r12-sources

r12-sources: $(R12)/design.json

$(R12)/sources.sum: FORCE
	$(call content_sum,$(R12_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv macros/*.sv model/*.py) design.json designs/atb_tile.json scripts/eco_design.py)
$(R12)/design.json: $(R12)/sources.sum
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r rtl tb model macros designs design.json $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -s -p1 -d $(R12_SRC) < $$patch || exit 1; done
	$(PYTHON_EXE) scripts/eco_design.py --source $(R12_SRC) --output $@
	$(PYTHON_EXE) scripts/eco_design.py --source $(R12_SRC) --design designs/atb_tile.json --output $(R12)/atb_tile.json
$(R12)/atb_tile.json $(R12_RTL_FILES): $(R12)/design.json ;

include flow/r12_tile.mk flow/r12_top.mk

# PICTURES AND CHECKS
pictures: $(TILE)/4_place.png $(TILE)/6_final.png $(TOP)/4_place.png $(TOP)/6_final.png

$(TILE)/4_place.png: $(TILE)/4_place.def
	$(call run_logged,PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS= PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 $(IMAGE) flow/picture.tcl,$(TILE)/logs/picture.log)
$(TILE)/6_final.png: $(TILE)/6_final.def
	$(call run_logged,PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS= PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 $(IMAGE) flow/picture.tcl,$(TILE)/logs/6_picture.log)
$(TOP)/4_place.png: $(TOP)/4_place.def
	$(call run_logged,PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(SRAM_LEFS) $(TILE)/atb_tile.lef" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 $(IMAGE) flow/picture.tcl,$(TOP)/logs/picture.log)

$(TOP)/6_final.png: $(TOP)/6_final.def
	$(call run_logged,PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(SRAM_LEFS) $(TILE)/atb_tile.lef" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 $(IMAGE) flow/picture.tcl,$(TOP)/logs/6_picture.log)

# Small pictures of both routed levels for the README, committed in doc/.
.PHONY: doc-pictures doc-pictures-r12
doc-pictures: $(TOP)/6_final.def $(TILE)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(SRAM_LEFS) $(TILE)/atb_tile.lef" PICTURE_DEF=$(TOP)/6_final.def \
	  PICTURE_PNG=doc/sanya_atb.png PICTURE_RESOLUTION=1.0 $(IMAGE) flow/picture.tcl > $(TOP)/logs/doc_picture.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS= PICTURE_DEF=$(TILE)/6_final.def \
	  PICTURE_PNG=doc/atb_tile.png PICTURE_RESOLUTION=0.25 $(IMAGE) flow/picture.tcl > $(TILE)/logs/doc_picture.log 2>&1
doc-pictures-r12: $(TOP_R12)/6_final.def $(TILE_R12)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(SRAM_LEFS) $(TILE_R12)/atb_tile.lef" PICTURE_DEF=$(TOP_R12)/6_final.def \
	  PICTURE_PNG=doc/sanya_atb_r12.png PICTURE_RESOLUTION=1.0 $(IMAGE) flow/picture.tcl > $(TOP_R12)/logs/doc_picture.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS= PICTURE_DEF=$(TILE_R12)/6_final.def \
	  PICTURE_PNG=doc/atb_tile_r12.png PICTURE_RESOLUTION=0.25 $(IMAGE) flow/picture.tcl > $(TILE_R12)/logs/doc_picture.log 2>&1

check-layout: check-layout-tile check-layout-top

check-layout-tile: $(TILE)/4_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=tile DEF=$(TILE)/4_place.def MACRO_LEFS= $(LAYOUT_CHECK) scripts/check_layout.tcl

check-layout-top: $(TOP)/4_place.def $(TILE)/atb_tile.lef
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=top DEF=$(TOP)/4_place.def MACRO_LEFS="$(SRAM_LEFS) $(TILE)/atb_tile.lef" $(LAYOUT_CHECK) scripts/check_layout.tcl

include scripts/views_handoff.mk

# SIGN-OFF
# Both levels to GDS, the sign-off command on the tile and then on the top, and the project's
# own checks on the routed levels. Each run's report.json is in
# build/signoff/NAME.
.PHONY: signoff signoff-tile signoff-top checks-final
checks-final: flat-timing-final clock-skew scan-shift-tile scan-shift-top reset-4state stall-checks \
              check-final-tile check-final-top ir-drop hold-buffers registers-proof

# The IR drop check takes the cells' power at the workload from the sign-off runs. The views
# come last, so that they carry this run's reports. A release is made with
# SIGNOFF_FLAGS=--release, so that each level's sign-off run is its release run, with the
# release bars and nothing pending.
# The layouts are built first at THREADS, then the tile is signed off and the top on it.
SIGNOFF_FLAGS   ?=
SIGNOFF_THREADS ?= $(THREADS)
SIDE_THREADS    ?= 7
signoff:
	@$(MAKE) --no-print-directory tile top
	@$(MAKE) --no-print-directory signoff-tile
	@$(MAKE) --no-print-directory TILE_SIGNED=1 signoff-top
	@$(MAKE) --no-print-directory checks-final
	@$(MAKE) --no-print-directory views
signoff-tile: $(TILE)/6_final.gds $(TILE)/atb_tile.lef
	signoff run signoff/atb_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/atb_tile
signoff-top: $(TOP)/6_final.gds $(if $(TILE_SIGNED),,signoff-tile)
	signoff run signoff/sanya_atb.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sanya_atb
# REVISION 1.2
# Until release 1.2 the new layouts are signed off by a target of their own. The 1.1 layouts
# are built first, as the references of [frozen] and of the views' clock-tree paths. The tile
# is signed off, then the top beside the tile's own checks, and the top's own checks and the
# views follow, with the port reference, the port registers' clock arrival and the clock-tree
# paths of the views against 1.1's. A failing own check stops nothing after it, but fails the
# target.
.PHONY: signoff-r12 signoff-tile-r12 signoff-top-r12
signoff-r12:
	@$(MAKE) --no-print-directory tile top r12-sources tile-r12 top-r12
	@$(MAKE) --no-print-directory signoff-tile-r12
	@$(MAKE) --no-print-directory -j 2 --output-sync=target TILE_SIGNED=1 SIGNOFF_THREADS=$(SIDE_THREADS) \
	  signoff-top-r12 checks-final-tile-r12 views-r11-reference
	@failed=0; \
	$(MAKE) --no-print-directory -k checks-final-r12 || failed=1; \
	$(MAKE) --no-print-directory views-r12 || failed=1; \
	$(MAKE) --no-print-directory port-reference-r12 || failed=1; \
	$(MAKE) --no-print-directory port-registers-r12 || failed=1; \
	$(MAKE) --no-print-directory views-clock-compare-r12 || failed=1; \
	exit $$failed
signoff-tile-r12: $(TILE_R12)/6_final.gds $(TILE_R12)/atb_tile.lef
	signoff run signoff/atb_tile_r12.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/atb_tile_r12
signoff-top-r12: $(TOP_R12)/6_final.gds $(if $(TILE_SIGNED),,signoff-tile-r12)
	signoff run signoff/sanya_atb_r12.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sanya_atb_r12

# The top's bump feeds for sign-off's IR drop, read from the routed grid. The file is
# committed, so it is written again after any change to the M8 or M9 straps.
.PHONY: bump-feeds
bump-feeds: $(TOP)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(SRAM_LEFS) $(TILE)/atb_tile.lef" DEF=$< \
	  FEED_LAYER=M9 FEED_ACROSS=M8 FEED_SIZE=10 FEED_STEP=2 OUTPUT=signoff/sanya_atb.bumps.toml \
	  $(PNR) scripts/bump_feeds.tcl

# LANDING CHECKS
ci:
	THREADS=$(THREADS) scripts/ci.sh

clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)

include scripts/checks.mk
include scripts/checks_reset.mk
include scripts/checks_chains.mk
include scripts/checks_hold.mk
include scripts/checks_power.mk
include scripts/checks_integration.mk
include scripts/checks_registers.mk
include scripts/checks_r12.mk

# A script of one's own in a level's setting: make tcl-top SCRIPT=path
tcl-tile:
	$(TILE_ENV) $(PNR) $(SCRIPT)
tcl-top:
	$(TOP_ENV) $(PNR) $(SCRIPT)
