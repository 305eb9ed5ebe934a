# TOP, REVISION 1.2
# B10 is laid out anew from the revision 1.2 sources, in the outline and floorplan of the
# handed-off top and with its pins, which is its reference. The tile under it is T5; another tile
# with the same pins can stand in (TOP_R12_TILE=build/tile). The chains are stitched after
# the clock tree, leaf by leaf, in a stage of their own between the tree and the timing repair.
TOP_R12           := $(BUILD)/top_r12
TOP_R12_REFERENCE := $(TOP)/6_final.def
TOP_R12_TILE      ?= $(TILE_R12)
# The reference is built where it is missing and otherwise taken as it stands, so that no stage
# of B10 rebuilds the 1.1 layouts. T5 is built as B10 needs it; a stand-in tile is taken as it
# stands. The content of all three is in B10's sums.
TOP_R12_REFERENCE_BUILD := $(if $(wildcard $(TOP_R12_REFERENCE)),,$(TOP_R12_REFERENCE))
TOP_R12_TILE_VIEWS := $(foreach view,atb_tile.lef atb_tile_ss.lib atb_tile_tt.lib atb_tile_ff.lib,$(TOP_R12_TILE)/$(view))
TOP_R12_TILE_BUILD := $(if $(filter $(TILE_R12),$(TOP_R12_TILE)),$(TILE_R12)/atb_tile.lef)
TOP_R12_LAYOUT    := $(subst $(TILE)/,$(TOP_R12_TILE)/,$(subst LEVEL_DIR=$(TOP) ,LEVEL_DIR=$(TOP_R12) ,$(TOP_LAYOUT)))
TOP_R12_SYNTH     := $(TOP_R12_LAYOUT) SYNTH_BLACKBOXES=atb_tile RTL_FILES="$(R12_RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT)
TOP_R12_SETTINGS  := REFERENCE_DEF=$(TOP_R12_REFERENCE) SCAN_ORDER=leaf
TOP_R12_ENV       := $(TOP_R12_SYNTH) $(TOP_R12_SETTINGS) THREADS=$(THREADS)
TOP_R12_REPAIR    := $(subst $(TILE)/,$(TOP_R12_TILE)/,$(TOP_REPAIR))
.PHONY: top-r12

top-r12: $(TOP_R12)/6_final.def $(TOP_R12)/6_final.gds $(TOP_R12)/sanya_atb.lef

$(TOP_R12)/synth.sum: $(R12)/design.json FORCE
	$(call content_sum,$(R12_RTL_FILES) $(TOP_SDC) tools/synth.tcl $(TOP_R12_TILE_VIEWS),$(TOP_R12_SYNTH))
$(TOP_R12)/1_synth.v: $(TOP_R12)/synth.sum | $(TOP_R12_TILE_BUILD)
	$(call run_logged,$(TOP_R12_ENV) $(SYNTH),$(TOP_R12)/logs/1_synth.log)

$(TOP_R12)/floorplan.sum: $(TOP_R12)/1_synth.v $(TOP_R12_REFERENCE_BUILD) FORCE
	$(call content_sum,$< $(TOP_R12_REFERENCE) $(TOP_SDC) $(TOP_R12_TILE_VIEWS) flow/setup.tcl flow/unit_cells.tcl \
	  flow/scan_swap.tcl flow/reference_def.tcl flow/top/floorplan.tcl,$(TOP_R12_LAYOUT) $(TOP_R12_SETTINGS))
$(TOP_R12)/2_floorplan.odb: $(TOP_R12)/floorplan.sum
	$(call run_logged,$(TOP_R12_ENV) $(PNR) flow/top/floorplan.tcl,$(TOP_R12)/logs/2_floorplan.log)

# LAYOUT STAGES
# One stage: $(1) name of its sum, $(2) database it writes, $(3) stage before it, $(4) database
# it starts from, $(5) files of its sum beside the stage before, $(6) its settings, $(7) script.
define top_r12_stage
$(TOP_R12)/$(1).sum: $(TOP_R12)/$(3).sum FORCE
	$$(call content_sum,$$< $(5),$(6))
$(TOP_R12)/$(2).odb: $(TOP_R12)/$(1).sum | $(TOP_R12)/$(4).odb
	@mkdir -p $(TOP_R12)/reports
	$$(call run_logged,$$(TOP_R12_ENV) $(6) $$(PNR) $(7),$(TOP_R12)/logs/$(2).log)
endef

# Placement takes the reference's pins and stitches no chain. The tree, the stitch and the
# repair are the three steps of the clock-tree script, and the SRAMs' clock lead is set at FF
# on the hold of their own inputs (SRAM_LEAD, the hold aimed at).
TOP_R12_TREE   := $(TOP_R12_REPAIR) SRAM_LEAD=20 CTS_STEPS=tree STAGE_OUTPUT=5_1_tree
TOP_R12_STITCH := $(TOP_R12_REPAIR) CTS_STEPS=stitch STAGE_INPUT=5_1_tree STAGE_OUTPUT=5_2_stitch
$(eval $(call top_r12_stage,pdn,3_pdn,floorplan,2_floorplan,flow/top/pdn.tcl,,flow/top/pdn.tcl))
$(eval $(call top_r12_stage,place,4_place,pdn,3_pdn,flow/top/place.tcl,,flow/top/place.tcl))
$(eval $(call top_r12_stage,tree,5_1_tree,place,4_place,$(TOP_SHIFT_SDC) flow/top/modes.tcl flow/top/cts.tcl \
  flow/top/sram_lead.tcl,$(TOP_R12_TREE),flow/top/cts.tcl))
$(eval $(call top_r12_stage,stitch,5_2_stitch,tree,5_1_tree,flow/scan_stitch.tcl flow/scan_stitch_leaf.tcl, \
  $(TOP_R12_STITCH),flow/top/cts.tcl))
$(TOP_R12)/4_place.def: $(TOP_R12)/4_place.odb

# HOLD MARGINS
# Hold is repaired with 10 ps to spare on the placement's estimates, and then on the extracted
# wires with 5 ps, the most that sign-off's own extraction read worse than the flow's at a hold
# end in 1.1 (2.7 ps), rounded up. It is not repaired on the global routes (ROUTE_HOLD_REPAIR=0),
# whose estimate put the tree about 15% later than the extracted wires and unevenly by branch:
# repaired there, hold took 2,426 buffers, where the extracted wires then needed 652.
TOP_R12_REPAIR_STEP := $(TOP_R12_REPAIR) HOLD_MARGIN=10 CTS_STEPS=repair STAGE_INPUT=5_2_stitch STAGE_OUTPUT=5_3_repair
TOP_R12_ROUTE       := $(TOP_R12_REPAIR) ROUTE_HOLD_REPAIR=0 STAGE_INPUT=5_3_repair

# EARLY CLOCKS
# On the extracted wires, a tile or clock gate whose earliest register lands more than 30 ps
# before the median of the top's registers gets buffers ahead of its clock pin. 30 ps is where
# the earliest registers on the tree's own leaves lie, so the tiles and gates no longer set the
# early end of the skew across the hierarchy. T5's earliest register lies 257 ps behind its
# clock pin at SS.
#
# PORT REFERENCE
# The port budgets count from the mean clock arrival of the top's registers, which the chip's
# tree was balanced to on the 1.1 views. B10's tree lands them 25.2 ps earlier at SS, 19.9 at TT
# and 16.9 at FF for clk_core, and 11.4, 6.6 and 4.4 ps for clk_csr, so each clock gets buffers
# ahead of its root buffer up to the 1.1 mean at SS: 627.3 and 155.7 ps, measured on the 1.1
# views with sign-off's parasitics (make port-reference-r12). A BUFx4 ahead of either root adds
# 31 ps at SS in the regular threshold (36 ps on sign-off's extraction, which took clk_core
# 10.5 ps past the 1.1 mean) and 19 ps in the super-low one, so clk_core takes the low
# threshold's. For clk_csr the super-low BUFx4 added 23.2 ps on sign-off's extraction, 11.8 ps
# past the 1.1 mean at SS. With that layout's parasitics kept and the cell swapped in the timer,
# a super-low BUFx6f took the mean to 4.0 ps past it at SS and 5.5 at FF (BUFx3 4.6 and 5.7,
# BUFx4f 4.7 and 5.8).
#
# PORT REGISTERS
# The chip times each port through the register that it reaches, so each of the top's port
# registers is brought back near its own 1.1 arrival (flow/top/port_registers.tcl), against
# the table that make port-registers-table writes from the handed-off top. On B10's first build 502
# of 986 clk_core port registers lay beyond the own check's 10 ps at SS, by gated branch
# (runs/r12-top.rst). The flow's extraction reads the tree up to 14 ps earlier than sign-off's
# on some branches, so each register's reading takes the correction that make
# port-registers-correction measured on a routed B10. The goal, 6 ps at SS and FF, leaves 4 ps
# for what the correction misses and for TT. Cells whose fan-out holds more than 400 clock pins
# (the trunk) or a tile or SRAM are not changed; the delay cells are the three thresholds'
# BUFx2, whose delay ahead of one pin spans 14 to 23 ps at SS.
TOP_R12_PORT_REGISTERS := PORT_REGISTERS=flow/top/port_registers_r11.tsv \
  PORT_REGISTER_CORRECTION=flow/top/port_registers_correction.tsv \
  PORT_REGISTER_GOAL=6 PORT_REGISTER_GAIN=10 PORT_REGISTER_FANOUT=400 \
  PORT_REGISTER_BUFFERS="BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL"
TOP_R12_ECO         := $(TOP_R12_REPAIR) HOLD_MARGIN=5 EARLY_CLOCK_LIMIT=30 EARLY_CLOCK_TILE=257 \
                       PORT_REFERENCE="clk_core 627.3 BUFx4_ASAP7_75t_L clk_csr 155.7 BUFx6f_ASAP7_75t_SL" \
                       $(TOP_R12_PORT_REGISTERS)
$(eval $(call top_r12_stage,repair,5_3_repair,stitch,5_2_stitch,,$(TOP_R12_REPAIR_STEP),flow/top/cts.tcl))
$(eval $(call top_r12_stage,route,6_route,repair,5_3_repair,flow/top/route.tcl,$(TOP_R12_ROUTE),flow/top/route.tcl))
$(eval $(call top_r12_stage,eco,6_eco,route,6_route,flow/top/eco.tcl flow/top/early_clocks.tcl flow/top/port_reference.tcl \
  flow/top/port_registers.tcl flow/top/port_registers_r11.tsv flow/top/port_registers_correction.tsv,$(TOP_R12_ECO),flow/top/eco.tcl))
$(eval $(call top_r12_stage,finish,6_final,eco,6_eco,flow/top/finish.tcl,$(TOP_R12_REPAIR),flow/top/finish.tcl))
$(TOP_R12)/6_final.def $(TOP_R12)/6_final.v $(TOP_R12)/6_final.spef: $(TOP_R12)/6_final.odb ;

# The tile's GDS comes in whole, as in 1.1.
TOP_R12_LEFS := $(subst $(TILE)/,$(TOP_R12_TILE)/,$(TOP_LEFS))
$(TOP_R12)/klayout.lyt: $(TOP_R12)/finish.sum
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TOP_R12_LEFS) --reference-dir $(TOP_R12)
$(TOP_R12)/6_final.gds: $(TOP_R12)/6_final.def $(TOP_R12)/klayout.lyt $(if $(TOP_R12_TILE_BUILD),$(TILE_R12)/6_final.gds)
	$(call run_logged,GDS_ALLOW_EMPTY='fakeram7_.*' $(STREAM) -rd design_name=sanya_atb -rd in_def=$(TOP_R12)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TOP_R12_TILE)/6_final.gds" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_R12)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(TOP_R12)/logs/6_gds.log)

$(TOP_R12)/views.sum: $(TOP_R12)/finish.sum FORCE
	$(call content_sum,$< flow/tile/views.tcl)
top_r12_view = $(call run_logged,$(TOP_R12_ENV) CORNER=$(1) MACRO_LIBS_$(1)="$(SRAM_LIBS) $(TOP_R12_TILE)/atb_tile_$(2).lib" \
  $(PNR) flow/tile/views.tcl,$(TOP_R12)/logs/7_views_$(2).log)
$(TOP_R12)/sanya_atb.lef: $(TOP_R12)/views.sum | $(TOP_R12)/6_final.odb
	$(call top_r12_view,SS,ss)
	$(call top_r12_view,TT,tt)
	$(call top_r12_view,FF,ff)
$(TOP_R12)/sanya_atb_ss.lib $(TOP_R12)/sanya_atb_tt.lib $(TOP_R12)/sanya_atb_ff.lib $(TOP_R12)/sanya_atb.v: $(TOP_R12)/sanya_atb.lef ;
