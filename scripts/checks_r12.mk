# CHECKS OF REVISION 1.2
# The own checks of T5 and B10, with the sources of the revision's copy and T5 under B10. Like
# the checks of 1.1 they build neither level, so a missing file fails its check. Each uses the
# same session or script as the check of 1.1 of its name.
R12_CHECKS        ?= $(CHECKS)/r12
R12_TILE_SIGNOFF  ?= $(BUILD)/signoff/atb_tile_r12
R12_TOP_SIGNOFF   ?= $(BUILD)/signoff/sanya_atb_r12
R12_TOP_LEFS      := $(SRAM_LEFS) $(TILE_R12)/atb_tile.lef
R12_TIMING_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(SRAM_LIBS)" \
                     TOP_NETLIST=$(TOP_R12)/6_final.v TOP_SPEF=$(TOP_R12)/6_final.spef \
                     TILE_NETLIST=$(TILE_R12)/6_final.v TILE_SPEF=$(TILE_R12)/6_final.spef
R12_SCAN_LOGS     := --stitch-log atb_tile=$(TILE_R12)/logs/5_2_stitch.log \
                     --stitch-log sanya_atb=$(TOP_R12)/logs/5_2_stitch.log

.PHONY: checks-final-r12 checks-final-tile-r12 flat-timing-final-r12 clock-skew-r12 scan-shift-tile-r12 \
        scan-shift-top-r12 scan-parity-r12 check-final-tile-r12 check-final-top-r12 ir-drop-r12 \
        reset-4state-r12 stall-checks-r12 equivalence-tile-r12 check-layout-top-r12

# The tile's own checks need no top, so they can run beside the top's sign-off.
checks-final-tile-r12: scan-shift-tile-r12 check-final-tile-r12 hold-buffers-tile-r12 reset-4state-r12 stall-checks-r12
checks-final-r12: flat-timing-final-r12 clock-skew-r12 scan-shift-top-r12 scan-parity-r12 check-final-top-r12 \
                  ir-drop-r12 hold-buffers-top-r12

# FUNCTION
reset-4state-r12: $(R12)/design.json
	@SOURCE_DIR=$(R12_SRC) THREADS=$(THREADS) tools/reset_4state.sh $(R12_CHECKS)/reset_4state
stall-checks-r12: $(R12)/design.json
	@SOURCE_DIR=$(R12_SRC) THREADS=$(THREADS) tools/bench_checks.sh $(R12_CHECKS)/stall_checks

# TIMING
flat-timing-final-r12:
	$(call flat_timing_final,$(R12_CHECKS)/logs,$(R12_TIMING_ENV))
clock-skew-r12:
	$(call clock_skew,$(R12_CHECKS)/logs,$(R12_TIMING_ENV))

# SCAN
# The chains' lengths come from the logs of the stitch stages, and their inversion is held to
# that of the 1.1 chains.
scan-shift-tile-r12:
	@$(SCAN_SHIFT) $(R12_CHECKS)/scan_shift/tile --top atb_tile --netlist $(TILE_R12)/6_final.v \
	  --stitch-log atb_tile=$(TILE_R12)/logs/5_2_stitch.log
scan-shift-top-r12:
	@SOURCE_DIR=$(R12_SRC) $(SCAN_SHIFT) $(R12_CHECKS)/scan_shift/top --top sanya_atb \
	  --netlist $(TOP_R12)/6_final.v --netlist $(TILE_R12)/6_final.v $(R12_SCAN_LOGS)
scan-parity-r12:
	@$(MAKE) --no-print-directory scan-parity SCAN_PARITY_NEW="$(TOP_R12)/6_final.v $(TILE_R12)/6_final.v"

# LAYOUT AND IR DROP
check-final-tile-r12: FINAL_TILE_DEF := $(TILE_R12)/6_final.def
check-final-tile-r12: LAYOUT_WORK := $(R12_CHECKS)/layout
check-final-tile-r12: check-final-tile
check-final-top-r12: TOP_MACRO_LEFS := $(R12_TOP_LEFS)
check-final-top-r12:
	$(call check_final_top,$(R12_CHECKS)/layout,$(TOP_R12)/6_final.def)
ir-drop-r12: TOP_MACRO_LEFS := $(R12_TOP_LEFS)
ir-drop-r12: FINAL_TILE_DEF := $(TILE_R12)/6_final.def
ir-drop-r12: FINAL_TILE_SPEF := $(TILE_R12)/6_final.spef
ir-drop-r12: IR_TILE_POWER := $(R12_TILE_SIGNOFF)/power/instances.tsv
ir-drop-r12: IR_TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(TOP_SDC) MACRO_LEFS="$(R12_TOP_LEFS)" \
               MACRO_LIBS="$(SRAM_LIBS) $(TILE_R12)/atb_tile_tt.lib" FEED_LAYER=M9 FEED_ACROSS=M8 FEED_SIZE=10
ir-drop-r12:
	$(call ir_drop,$(R12_CHECKS)/layout,$(TOP_R12)/6_final.def,$(TOP_R12)/6_final.spef,$(R12_TOP_SIGNOFF)/power/instances.tsv)

# LANDING CHECKS
# The last netlist that the landing checks make of T5 is the stitched one, proved equal to the
# revision's RTL of the tile. The placed top is checked as the 1.1 top is, but for its chains,
# which it does not have yet.
equivalence-tile-r12:
	@PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DESIGN_FILE=$(R12)/design.json \
	  tools/equivalence_tile.sh $(TILE_R12)/5_2_stitch.v $(R12_CHECKS)/equivalence
check-layout-top-r12:
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=top DEF=$(TOP_R12)/4_place.def MACRO_LEFS="$(R12_TOP_LEFS)" CHAINS_AFTER_TREE=1 \
	  $(LAYOUT_CHECK) scripts/check_layout.tcl

# VIEWS
# The hand-off views of T5 and B10, made and read as those of 1.1, and the top's clock-tree
# paths against 1.1's. The 1.1 views are made from the 1.1 layouts with the parasitics of
# sign-off's timing runs on them, which is all that their Liberty views need.
R12_VIEWS        ?= $(BUILD)/views_r12
R11_VIEWS        ?= $(BUILD)/views_r11
R11_SLACK        ?= $(BUILD)/signoff_slack
R11_VIEW_LIBS    := $(foreach corner,ss tt ff,$(R11_VIEWS)/sanya_atb/sanya_atb_$(corner).lib)
.PHONY: views-r12 views-r11-reference views-clock-compare-r12

views-r12:
	@$(MAKE) --no-print-directory views VIEWS=$(R12_VIEWS) VIEWS_TILE_LEVEL=$(TILE_R12) \
	  VIEWS_TILE_SIGNOFF=$(R12_TILE_SIGNOFF) VIEWS_TOP_LEVEL=$(TOP_R12) VIEWS_TOP_SIGNOFF=$(R12_TOP_SIGNOFF) \
	  VIEWS_TOP_CHECKS_DIR=$(R12_CHECKS) LAYOUT_WORK=$(R12_CHECKS)/layout SCAN_WORK=$(R12_CHECKS)/scan_shift
views-r11-reference:
	signoff run signoff/atb_tile.toml -j $(SIGNOFF_THREADS) --only slack --out $(R11_SLACK)/atb_tile
	signoff run signoff/sanya_atb.toml -j $(SIGNOFF_THREADS) --only slack --out $(R11_SLACK)/sanya_atb
	@$(MAKE) --no-print-directory VIEWS=$(R11_VIEWS) VIEWS_TILE_SIGNOFF=$(R11_SLACK)/atb_tile \
	  VIEWS_TOP_SIGNOFF=$(R11_SLACK)/sanya_atb $(R11_VIEW_LIBS)
views-clock-compare-r12:
	@$(MAKE) --no-print-directory views-clock-compare VIEWS_CLOCK_REFERENCE=$(R11_VIEWS)/sanya_atb \
	  VIEWS_CLOCK_NEW=$(R12_VIEWS)/sanya_atb

# PORT REFERENCE
# The port budgets count from the mean clock arrival of the top's registers, and the chip's tree
# was balanced to it on the 1.1 views, so B10's mean must lie within 10 ps of the handed-off top's at
# SS, TT and FF for each clock (the port registers' insertion delay, review finding P2). Each
# level is timed one corner a session, with the parasitics of its hand-off views, which are
# those of its sign-off run, and the corner's views of its own tile. The views' earliest and
# latest clock-tree paths are compared by views-clock-compare-r12.
PORT_REFERENCE_WORK    ?= $(R12_CHECKS)/port_reference
PORT_REFERENCE_LIMIT   ?= 10
PORT_REFERENCE_COMPARE  = $(PYTHON_EXE) scripts/port_reference_compare.py --limit-ps $(PORT_REFERENCE_LIMIT)
.PHONY: port-reference-r12 port-reference-selftest

# $(1) folder, $(2) layout settings of the level, $(3) tile folder, $(4) views folder of the top
define port_reference_level
	@mkdir -p $(1)
	@for corner in SS TT FF; do c=$$(echo $$corner | tr A-Z a-z); \
	  test -s $(4)/sanya_atb_$$c.spef || { echo "FAIL port_reference: no $(4)/sanya_atb_$$c.spef"; exit 1; }; \
	  env $(2) "MACRO_LIBS_$$corner=$(SRAM_LIBS) $(3)/atb_tile_$$c.lib" THREADS=$(THREADS) CORNER=$$corner \
	    SPEF=$(4)/sanya_atb_$$c.spef OUTPUT=$(1)/$$c.tsv $(PNR) scripts/port_reference.tcl > $(1)/$$c.log 2>&1 || \
	    { tail -20 $(1)/$$c.log; echo "FAIL port_reference: the session of $$corner stopped"; exit 1; }; \
	  grep "^port reference" $(1)/$$c.log; \
	done
endef

port-reference-r12:
	$(call port_reference_level,$(PORT_REFERENCE_WORK)/r11,$(TOP_LAYOUT),$(TILE),$(R11_VIEWS)/sanya_atb)
	$(call port_reference_level,$(PORT_REFERENCE_WORK)/r12,$(TOP_R12_LAYOUT),$(TOP_R12_TILE),$(R12_VIEWS)/sanya_atb)
	@$(PORT_REFERENCE_COMPARE) --reference $(PORT_REFERENCE_WORK)/r11 --new $(PORT_REFERENCE_WORK)/r12

# Written cases: a top against itself passes; one whose clk_core mean is 11 ps later at SS, one
# without its TT file and one with a line that does not parse fail.
PORT_REFERENCE_SELFTEST := $(CHECKS)/selftest_port_reference
# $(1) case, $(2) shell commands that make the case's folder new/ from a copy of ref/, $(3)
# expected exit, $(4) text of the expected line
define port_reference_case
	@rm -rf $(PORT_REFERENCE_SELFTEST)/$(1) && mkdir -p $(PORT_REFERENCE_SELFTEST)/$(1)
	@cp -r $(PORT_REFERENCE_SELFTEST)/ref $(PORT_REFERENCE_SELFTEST)/$(1)/new
	@cd $(PORT_REFERENCE_SELFTEST)/$(1)/new && $(2)
	@log=$(PORT_REFERENCE_SELFTEST)/$(1).log; \
	  $(PORT_REFERENCE_COMPARE) --reference $(PORT_REFERENCE_SELFTEST)/ref --new $(PORT_REFERENCE_SELFTEST)/$(1)/new > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq $(3) ] && grep -q "$(4)" $$log; then echo "$(1): exit $$status, as expected"; \
	  else cat $$log; echo "FAIL port_reference_selftest: $(1) gave exit $$status without '$(4)'"; exit 1; fi
endef
port-reference-selftest:
	@rm -rf $(PORT_REFERENCE_SELFTEST) && mkdir -p $(PORT_REFERENCE_SELFTEST)/ref
	@printf 'SS\tclk_core\t13739\t627.34\t572.07\t642.41\nSS\tclk_csr\t78\t155.68\t152.10\t158.20\n' > $(PORT_REFERENCE_SELFTEST)/ref/ss.tsv
	@printf 'TT\tclk_core\t13739\t452.74\t409.40\t464.03\nTT\tclk_csr\t78\t113.76\t111.00\t115.10\n' > $(PORT_REFERENCE_SELFTEST)/ref/tt.tsv
	@printf 'FF\tclk_core\t13739\t352.25\t315.68\t365.11\nFF\tclk_csr\t78\t89.77\t88.00\t90.90\n' > $(PORT_REFERENCE_SELFTEST)/ref/ff.tsv
	$(call port_reference_case,same,true,0,PASS port_reference_compare)
	$(call port_reference_case,late_mean,sed -i 's/627.34/638.34/' ss.tsv,1,SS clk_core: mean moved +11.00 ps)
	$(call port_reference_case,missing_corner,rm tt.tsv,1,tt.tsv is missing)
	$(call port_reference_case,unparsed_line,sed -i 's/452.74/four/' tt.tsv,1,does not parse)
	@echo "PASS port_reference_selftest: the reference passed, every faulty copy failed"

# PORT REGISTERS
# The chip times each port of the block from the clock pin through the block's tree to the
# register that the port reaches, so each such register of B10 must keep its insertion delay
# within 10 ps of the handed-off top's at SS, TT and FF (review finding P2), register by register.
# A port register captures from an input port or launches to an output port in one stage under
# the functional constraints. Each level is timed one corner a session, with the parasitics of
# its hand-off views and the corner's views of its own tile, as for the port reference.
PORT_REGISTERS_WORK    ?= $(R12_CHECKS)/port_registers
PORT_REGISTERS_LIMIT   ?= 10
PORT_REGISTERS_COMPARE  = $(PYTHON_EXE) scripts/port_registers_compare.py --limit-ps $(PORT_REGISTERS_LIMIT)
.PHONY: port-registers-r12 port-registers-selftest

# $(1) folder, $(2) layout settings of the level, $(3) tile folder, $(4) views folder of the top
define port_registers_level
	@mkdir -p $(1)
	@for corner in SS TT FF; do c=$$(echo $$corner | tr A-Z a-z); \
	  test -s $(4)/sanya_atb_$$c.spef || { echo "FAIL port_registers: no $(4)/sanya_atb_$$c.spef"; exit 1; }; \
	  env $(2) "MACRO_LIBS_$$corner=$(SRAM_LIBS) $(3)/atb_tile_$$c.lib" THREADS=$(THREADS) CORNER=$$corner \
	    SPEF=$(4)/sanya_atb_$$c.spef OUTPUT=$(1)/$$c.tsv $(PNR) scripts/port_registers.tcl > $(1)/$$c.log 2>&1 || \
	    { tail -20 $(1)/$$c.log; echo "FAIL port_registers: the session of $$corner stopped"; exit 1; }; \
	  grep "^port " $(1)/$$c.log; \
	done
endef

port-registers-r12:
	$(call port_registers_level,$(PORT_REGISTERS_WORK)/r11,$(TOP_LAYOUT),$(TILE),$(R11_VIEWS)/sanya_atb)
	$(call port_registers_level,$(PORT_REGISTERS_WORK)/r12,$(TOP_R12_LAYOUT),$(TOP_R12_TILE),$(R12_VIEWS)/sanya_atb)
	@$(PORT_REGISTERS_COMPARE) --reference $(PORT_REGISTERS_WORK)/r11 --new $(PORT_REGISTERS_WORK)/r12

# PORT REGISTER TABLE
# The table that B10's ECO stage aims its port registers at, flow/top/port_registers_r11.tsv,
# is generated here from the handed-off top on its hand-off parasitics (the 1.1 side of
# port-registers-r12) and committed with this generator.
.PHONY: port-registers-table
port-registers-table:
	$(call port_registers_level,$(PORT_REGISTERS_WORK)/r11,$(TOP_LAYOUT),$(TILE),$(R11_VIEWS)/sanya_atb)
	@{ echo "# Generated by make port-registers-table from the handed-off top on its hand-off"; \
	   echo "# parasitics; do not edit. Corner, clock, side, register, clock arrival in ps (midway"; \
	   echo "# between early and late)."; \
	   cat $(PORT_REGISTERS_WORK)/r11/ss.tsv $(PORT_REGISTERS_WORK)/r11/tt.tsv $(PORT_REGISTERS_WORK)/r11/ff.tsv; \
	 } > flow/top/port_registers_r11.tsv
	@echo "port-registers-table: flow/top/port_registers_r11.tsv, $$(grep -vc '^#' flow/top/port_registers_r11.tsv) lines"

# PORT REGISTER CORRECTION
# flow/top/port_registers_correction.tsv, which B10's ECO stage adds to its own reading of each
# port register, is generated here from B10 as it stands in the build folder: each port register
# timed on the flow's parasitics of the layout (6_final.spef) and on its sign-off run's (the
# views' SPEF), one corner a session. It is committed with this generator, and the records name
# the layout it was read on (PORT_REGISTERS_CORRECTION_LAYOUT, written into its header).
PORT_REGISTERS_CORRECTION_LAYOUT ?= B10 in the build folder
.PHONY: port-registers-correction
port-registers-correction:
	@mkdir -p $(PORT_REGISTERS_WORK)/flow_spef/sanya_atb
	@for c in ss tt ff; do ln -sf $(abspath $(TOP_R12))/6_final.spef $(PORT_REGISTERS_WORK)/flow_spef/sanya_atb/sanya_atb_$$c.spef; done
	$(call port_registers_level,$(PORT_REGISTERS_WORK)/r12_flow,$(TOP_R12_LAYOUT),$(TOP_R12_TILE),$(PORT_REGISTERS_WORK)/flow_spef/sanya_atb)
	$(call port_registers_level,$(PORT_REGISTERS_WORK)/r12,$(TOP_R12_LAYOUT),$(TOP_R12_TILE),$(R12_VIEWS)/sanya_atb)
	$(PYTHON_EXE) scripts/port_registers_correction.py --flow $(PORT_REGISTERS_WORK)/r12_flow \
	  --signoff $(PORT_REGISTERS_WORK)/r12 --layout "$(PORT_REGISTERS_CORRECTION_LAYOUT)" \
	  --output flow/top/port_registers_correction.tsv

# Written cases: a top against itself passes; one whose register is 11 ps later at SS, one
# without a 1.1 port register, one without its FF file and one with a line that does not parse
# fail.
PORT_REGISTERS_SELFTEST := $(CHECKS)/selftest_port_registers
# $(1) case, $(2) shell commands that make the case's folder new/ from a copy of ref/, $(3)
# expected exit, $(4) text of the expected line
define port_registers_case
	@rm -rf $(PORT_REGISTERS_SELFTEST)/$(1) && mkdir -p $(PORT_REGISTERS_SELFTEST)/$(1)
	@cp -r $(PORT_REGISTERS_SELFTEST)/ref $(PORT_REGISTERS_SELFTEST)/$(1)/new
	@cd $(PORT_REGISTERS_SELFTEST)/$(1)/new && $(2)
	@log=$(PORT_REGISTERS_SELFTEST)/$(1).log; \
	  $(PORT_REGISTERS_COMPARE) --reference $(PORT_REGISTERS_SELFTEST)/ref --new $(PORT_REGISTERS_SELFTEST)/$(1)/new > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq $(3) ] && grep -q "$(4)" $$log; then echo "$(1): exit $$status, as expected"; \
	  else cat $$log; echo "FAIL port_registers_selftest: $(1) gave exit $$status without '$(4)'"; exit 1; fi
endef
port-registers-selftest:
	@rm -rf $(PORT_REGISTERS_SELFTEST) && mkdir -p $(PORT_REGISTERS_SELFTEST)/ref
	@for corner in SS TT FF; do c=$$(echo $$corner | tr A-Z a-z); \
	  printf '%s\tclk_core\tin\tu_stream_in/kv_beat[5]$$_DFFE_PP_\t627.40\n%s\tclk_core\tout\tu_retire/ret_valid$$_DFF_P_\t640.10\n%s\tclk_csr\tboth\tu_reg_port/csr_rdata[9]$$_DFFE_PP_\t155.70\n' \
	    $$corner $$corner $$corner > $(PORT_REGISTERS_SELFTEST)/ref/$$c.tsv; done
	$(call port_registers_case,same,true,0,PASS port_registers_compare)
	$(call port_registers_case,late_register,sed -i 's/640.10/651.10/' ss.tsv,1,SS clk_core: 1 of 2 port registers moved beyond 10 ps)
	$(call port_registers_case,missing_register,sed -i '/ret_valid/d' tt.tsv,1,TT: 1 port registers of 1.1 are not port registers here)
	$(call port_registers_case,missing_corner,rm ff.tsv,1,ff.tsv is missing)
	$(call port_registers_case,unparsed_line,sed -i 's/155.70/fast/' tt.tsv,1,does not parse)
	@echo "PASS port_registers_selftest: the reference passed, every faulty copy failed"
