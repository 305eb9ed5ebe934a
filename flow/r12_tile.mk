# TILE, REVISION 1.2
# T5 is laid out anew from the revision 1.2 sources, in the outline and with the pins of T4,
# the 1.1 layout, which is its reference. The chains are stitched after the clock tree, leaf by
# leaf, in a stage of their own between the tree and the timing repair, so the tree, the stitch
# and the repair each keep a database.
TILE_R12           := $(BUILD)/tile_r12
TILE_R12_REFERENCE := $(TILE)/6_final.def
# The reference is built where it is missing and otherwise taken as it stands, so that no stage
# of T5 rebuilds the 1.1 layout. Its content is in T5's sums.
TILE_R12_REFERENCE_BUILD := $(if $(wildcard $(TILE_R12_REFERENCE)),,$(TILE_R12_REFERENCE))
TILE_R12_LAYOUT    := $(subst LEVEL_DIR=$(TILE) ,LEVEL_DIR=$(TILE_R12) ,$(TILE_LAYOUT))
TILE_R12_SYNTH     := $(TILE_R12_LAYOUT) SYNTH_BLACKBOXES= RTL_FILES="$(R12_TILE_RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT)
TILE_R12_SETTINGS  := REFERENCE_DEF=$(TILE_R12_REFERENCE) SCAN_ORDER=leaf
TILE_R12_ENV       := $(TILE_R12_SYNTH) $(TILE_R12_SETTINGS) THREADS=$(THREADS)
.PHONY: tile-r12

tile-r12: $(TILE_R12)/6_final.def $(TILE_R12)/6_final.gds $(TILE_R12)/atb_tile.lef

$(TILE_R12)/synth.sum: $(R12)/design.json FORCE
	$(call content_sum,$(R12_TILE_RTL_FILES) $(TILE_SDC) tools/synth.tcl,$(TILE_R12_SYNTH))
$(TILE_R12)/1_synth.v: $(TILE_R12)/synth.sum
	$(call run_logged,$(TILE_R12_ENV) $(SYNTH),$(TILE_R12)/logs/1_synth.log)

$(TILE_R12)/floorplan.sum: $(TILE_R12)/1_synth.v $(TILE_R12_REFERENCE_BUILD) FORCE
	$(call content_sum,$< $(TILE_R12_REFERENCE) $(TILE_SDC) flow/setup.tcl flow/unit_cells.tcl flow/scan_swap.tcl \
	  flow/reference_def.tcl flow/tile/floorplan.tcl,$(TILE_R12_LAYOUT) $(TILE_R12_SETTINGS))
$(TILE_R12)/2_floorplan.odb: $(TILE_R12)/floorplan.sum
	$(call run_logged,$(TILE_R12_ENV) $(PNR) flow/tile/floorplan.tcl,$(TILE_R12)/logs/2_floorplan.log)

$(TILE_R12)/pdn.sum: $(TILE_R12)/floorplan.sum FORCE
	$(call content_sum,$< flow/tile/pdn.tcl)
$(TILE_R12)/3_pdn.odb: $(TILE_R12)/pdn.sum | $(TILE_R12)/2_floorplan.odb
	$(call run_logged,$(TILE_R12_ENV) $(PNR) flow/tile/pdn.tcl,$(TILE_R12)/logs/3_pdn.log)

# Placement takes the reference's pins and stitches no chain.
$(TILE_R12)/place.sum: $(TILE_R12)/pdn.sum FORCE
	$(call content_sum,$< flow/tile/place.tcl)
$(TILE_R12)/4_place.odb: $(TILE_R12)/place.sum | $(TILE_R12)/3_pdn.odb
	$(call run_logged,$(TILE_R12_ENV) $(PNR) flow/tile/place.tcl,$(TILE_R12)/logs/4_place.log)
$(TILE_R12)/4_place.def: $(TILE_R12)/4_place.odb

# The tree and the repair are the two halves of the 1.1 clock-tree stage.
$(TILE_R12)/tree.sum: $(TILE_R12)/place.sum FORCE
	$(call content_sum,$< $(TILE_SHIFT_SDC) flow/tile/modes.tcl flow/tile/cts.tcl)
$(TILE_R12)/5_1_tree.odb: $(TILE_R12)/tree.sum | $(TILE_R12)/4_place.odb
	@mkdir -p $(TILE_R12)/reports
	$(call run_logged,$(TILE_R12_ENV) $(TILE_REPAIR) CTS_STEPS=tree STAGE_OUTPUT=5_1_tree \
	  $(PNR) flow/tile/cts.tcl,$(TILE_R12)/logs/5_1_tree.log)

$(TILE_R12)/stitch.sum: $(TILE_R12)/tree.sum FORCE
	$(call content_sum,$< flow/scan_stitch.tcl flow/scan_stitch_leaf.tcl flow/tile/stitch.tcl)
$(TILE_R12)/5_2_stitch.odb: $(TILE_R12)/stitch.sum | $(TILE_R12)/5_1_tree.odb
	$(call run_logged,$(TILE_R12_ENV) $(TILE_REPAIR) $(PNR) flow/tile/stitch.tcl,$(TILE_R12)/logs/5_2_stitch.log)
$(TILE_R12)/5_2_stitch.def $(TILE_R12)/5_2_stitch.v: $(TILE_R12)/5_2_stitch.odb

# HOLD MARGIN
# The repair after the stitch keeps 6 ps of hold over the constraints' 8 ps of uncertainty,
# the sum of the largest losses seen from that repair to sign-off: 2.2 ps from the placement's
# estimate to global routes (T4 and T5), 1.4 ps from global routes to the routed extraction (T4)
# and 1.5 ps from the flow's extraction to sign-off's (T5, from a scan input). Flat timing of
# the top reads every path inside the tile exactly as the tile alone does (B9 over T4 at FF),
# so nothing is kept for it. On global routes hold is mended only where it fails, since with a
# margin of zero or more the repair also pads ends that meet hold against coupling, which
# sign-off does not time.
TILE_R12_HOLD       := HOLD_MARGIN=8
TILE_R12_ROUTE_HOLD := HOLD_MARGIN=-0.01
$(TILE_R12)/repair.sum: $(TILE_R12)/stitch.sum FORCE
	$(call content_sum,$<,$(TILE_R12_HOLD))
$(TILE_R12)/5_3_repair.odb: $(TILE_R12)/repair.sum | $(TILE_R12)/5_2_stitch.odb
	$(call run_logged,$(TILE_R12_ENV) $(TILE_REPAIR) $(TILE_R12_HOLD) CTS_STEPS=repair STAGE_INPUT=5_2_stitch \
	  STAGE_OUTPUT=5_3_repair $(PNR) flow/tile/cts.tcl,$(TILE_R12)/logs/5_3_repair.log)

$(TILE_R12)/route.sum: $(TILE_R12)/repair.sum FORCE
	$(call content_sum,$< flow/tile/route.tcl,$(TILE_R12_ROUTE_HOLD))
$(TILE_R12)/6_route.odb: $(TILE_R12)/route.sum | $(TILE_R12)/5_3_repair.odb
	$(call run_logged,$(TILE_R12_ENV) $(TILE_REPAIR) $(TILE_R12_ROUTE_HOLD) STAGE_INPUT=5_3_repair \
	  $(PNR) flow/tile/route.tcl,$(TILE_R12)/logs/6_route.log)

$(TILE_R12)/finish.sum: $(TILE_R12)/route.sum FORCE
	$(call content_sum,$< flow/tile/finish.tcl)
$(TILE_R12)/6_final.odb: $(TILE_R12)/finish.sum | $(TILE_R12)/6_route.odb
	$(call run_logged,$(TILE_R12_ENV) $(TILE_REPAIR) $(PNR) flow/tile/finish.tcl,$(TILE_R12)/logs/6_finish.log)
$(TILE_R12)/6_final.def $(TILE_R12)/6_final.v $(TILE_R12)/6_final.spef: $(TILE_R12)/6_final.odb ;

$(TILE_R12)/klayout.lyt: $(TILE_R12)/finish.sum
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TILE_CELL_LEFS) --reference-dir $(TILE_R12)
$(TILE_R12)/6_final.gds: $(TILE_R12)/6_final.def $(TILE_R12)/klayout.lyt
	$(call run_logged,$(STREAM) -rd design_name=atb_tile -rd in_def=$(TILE_R12)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_R12)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(TILE_R12)/logs/6_gds.log)

$(TILE_R12)/views.sum: $(TILE_R12)/finish.sum FORCE
	$(call content_sum,$< flow/tile/views.tcl)
$(TILE_R12)/atb_tile.lef: $(TILE_R12)/views.sum | $(TILE_R12)/6_final.odb
	$(call run_logged,$(TILE_R12_ENV) CORNER=SS $(PNR) flow/tile/views.tcl,$(TILE_R12)/logs/7_views_ss.log)
	$(call run_logged,$(TILE_R12_ENV) CORNER=TT $(PNR) flow/tile/views.tcl,$(TILE_R12)/logs/7_views_tt.log)
	$(call run_logged,$(TILE_R12_ENV) CORNER=FF $(PNR) flow/tile/views.tcl,$(TILE_R12)/logs/7_views_ff.log)
$(TILE_R12)/atb_tile_ss.lib $(TILE_R12)/atb_tile_tt.lib $(TILE_R12)/atb_tile_ff.lib $(TILE_R12)/atb_tile.v: $(TILE_R12)/atb_tile.lef ;

# STAGE REPORTS
# Timing by scene, the registers' clock arrivals and the cells of every stage from the tree on,
# the hold ends before repair by cause, and the hold buffers by end pin after each repair.
TILE_R12_STAGES := 5_1_tree 5_2_stitch 5_3_repair 6_route 6_final
.PHONY: tile-r12-reports

tile-r12-reports: $(foreach stage,$(TILE_R12_STAGES),$(TILE_R12)/reports/$(stage).txt) $(TILE_R12)/reports/hold_causes.txt
	@cat $^
	@$(MAKE) --no-print-directory hold-buffers HOLD_LEVEL=$(TILE_R12) HOLD_DATABASE=5_3_repair.odb \
	  HOLD_WORK=$(TILE_R12)/reports/hold_buffers_5_3_repair
	@$(MAKE) --no-print-directory hold-buffers HOLD_LEVEL=$(TILE_R12) HOLD_WORK=$(TILE_R12)/reports/hold_buffers_6_final

$(TILE_R12)/reports/%.txt: $(TILE_R12)/%.odb flow/stage_report.tcl
	$(call run_logged,$(TILE_R12_ENV) $(TILE_REPAIR) STAGE_INPUT=$* MODES_SCRIPT=flow/tile/modes.tcl \
	  $(PNR) flow/stage_report.tcl,$(TILE_R12)/logs/report_$*.log)
	@sed -n '/^Stage /,$$p' $(TILE_R12)/logs/report_$*.log > $@

$(TILE_R12)/reports/hold_causes.txt: $(TILE_R12)/5_2_stitch.odb $(TILE_R12)/repair.sum flow/hold_causes.tcl
	$(call run_logged,$(TILE_R12_ENV) $(TILE_REPAIR) $(TILE_R12_HOLD) STAGE_INPUT=5_2_stitch \
	  MODES_SCRIPT=flow/tile/modes.tcl HOLD_LISTING=$(TILE_R12)/reports/hold_causes.tsv \
	  $(PNR) flow/hold_causes.tcl,$(TILE_R12)/logs/hold_causes.log)
	@sed -n '/^Hold ends/,$$p' $(TILE_R12)/logs/hold_causes.log > $@
