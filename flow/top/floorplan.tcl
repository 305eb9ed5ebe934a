source flow/setup.tcl

read_verilog $level_dir/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
source flow/unit_cells.tcl

# SCAN FLOPS
# First stages of synchronizers stay plain flops, so that no chain can end on one.
set scan_exclude {*u_sync*stage1* *sync*/stage1*}
source flow/scan_swap.tcl

# MACROS
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}
lassign [master_size atb_tile] tile_width tile_height
lassign [master_size fakeram7_256x256] ram_width ram_height
lassign [master_size fakeram7_64x256] stager_width stager_height

set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# A 2:1 rectangle with its northeast quarter notched out for the core's matrix engine. The
# L holds 1.5 H^2 and is sized for 52% utilization of tiles, SRAMs and top cells, but never
# below the height at which both arms fit their cluster and banks.
set site_width 0.054
set row_height 0.270
set margin [expr {4 * $row_height}]
set utilization 0.52
set height [expr {sqrt(($macro_area + $cell_area) / $utilization / 1.5)}]
set least_height [expr {2 * (2 * $tile_height + 10 + 30)}]
if {$height < $least_height} { set height $least_height }
set rows [expr {2 * int(ceil($height / 2 / $row_height))}]
set die_height [expr {$rows * $row_height}]
set die_width [expr {2 * round($die_height / $site_width) * $site_width}]

# A layout that replaces another one (REFERENCE_DEF) keeps its outline, whatever its own cell
# area, and the L drawn from it must be the reference's die exactly.
if {[info exists ::env(REFERENCE_DEF)]} {
  source flow/reference_def.tcl
  set reference_die [lindex [reference_outline $::env(REFERENCE_DEF)] 0]
  set die_width [tcl::mathfunc::max {*}[lmap {x y} $reference_die {set x}]]
  set die_height [tcl::mathfunc::max {*}[lmap {x y} $reference_die {set y}]]
}
set corner_x [expr {$die_width / 2}]
set corner_y [expr {$die_height / 2}]
set die [list 0 0 $die_width 0 $die_width $corner_y $corner_x $corner_y $corner_x $die_height 0 $die_height]
if {[info exists reference_die]} {
  proc corner_points {points} {
    lsort [lmap {x y} $points {format %.3f,%.3f $x $y}]
  }
  if {[corner_points $die] ne [corner_points $reference_die]} {
    error "floorplan: the L [corner_points $die] is not the reference's die [corner_points $reference_die]"
  }
}
set core [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$corner_y - $margin}] [expr {$corner_x - $margin}] [expr {$corner_y - $margin}] \
  [expr {$corner_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
puts [format "outline: %.3f x %.3f um, inner corner at (%.3f, %.3f), macros %.0f um2, cells %.0f um2" \
  $die_width $die_height $corner_x $corner_y $macro_area $cell_area]

source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Macros are found by their hierarchical names with the escapes of the netlist removed.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: '$pattern' matches [llength $found] macros"
  }
  return [lindex $found 0]
}
proc put_macro {pattern x y orientation} {
  set name [find_macro $pattern]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Tile clusters. Half A (tiles 0-3) sits in the north arm just above the inner corner with
# its pin edges facing south; half B (tiles 4-7) sits in the east arm just beside it, turned
# by 180 degrees so that its pin edges face north and its corner-end pins face west.
# The channel is drawn a little under the 10 um limit, since the macro placer snaps each tile
# to the site grid and can widen a channel by a hundredth of a micron.
set channel 9.9
set pin_gap 6.0
set cluster_a_x [expr {$corner_x - $margin - 4 - 2 * $tile_width - $channel}]
set cluster_a_y [expr {$corner_y + $pin_gap}]
set cluster_b_x [expr {$corner_x + $pin_gap}]
set cluster_b_y [expr {$corner_y - $margin - $pin_gap - 2 * $tile_height - $channel}]
foreach {tile column row} {0 0 0 1 1 0 2 0 1 3 1 1} {
  put_macro u_tile$tile \
    [expr {$cluster_a_x + $column * ($tile_width + $channel)}] \
    [expr {$cluster_a_y + $row * ($tile_height + $channel)}] R0
}
foreach {tile column row} {4 0 1 5 1 1 6 0 0 7 1 0} {
  put_macro u_tile$tile \
    [expr {$cluster_b_x + $column * ($tile_width + $channel)}] \
    [expr {$cluster_b_y + $row * ($tile_height + $channel)}] R180
}

# SRAMs keep their pins (west edge in R0) towards the logic they serve. Where two columns
# face each other, the logic of the pair sits in the channel between them.
set ram_gap 2.0
set facing_channel 30.0

# Band store at the west edge of the elbow, half A above half B, pins east.
set band_x0 $margin
set band_x1 [expr {$margin + $ram_width + 20}]
put_macro {u_band/g_half\[0\].u_k_ram/*} $band_x0 [expr {$margin + $ram_height + $ram_gap}] MY
put_macro {u_band/g_half\[0\].u_v_ram/*} $band_x1 [expr {$margin + $ram_height + $ram_gap}] MY
put_macro {u_band/g_half\[1\].u_k_ram/*} $band_x0 $margin MY
put_macro {u_band/g_half\[1\].u_v_ram/*} $band_x1 $margin MY

# Stager of half A in the elbow under cluster A, the pair facing each other.
set stager_a_x [expr {$cluster_a_x + 10}]
set stager_a_y [expr {$corner_y - 12 - $stager_height}]
put_macro {u_stager/g_half\[0\].u_q_ram/*} $stager_a_x $stager_a_y MY
put_macro {u_stager/g_half\[0\].u_do_ram/*} [expr {$stager_a_x + $stager_width + 40}] $stager_a_y R0

# Stager of half B in the elbow west of cluster B, pins east, below the corner logic.
set stager_b_x [expr {$corner_x - 12 - $stager_width}]
set stager_b_y [expr {$corner_y - 60 - $stager_height}]
put_macro {u_stager/g_half\[1\].u_q_ram/*} $stager_b_x $stager_b_y MY
put_macro {u_stager/g_half\[1\].u_do_ram/*} $stager_b_x [expr {$stager_b_y - $ram_gap - $stager_height}] MY

# Partial-sum banks 0 and 1 beyond cluster A at the west end of the north arm.
set bank_a_x0 $margin
set bank_a_x1 [expr {$margin + $ram_width + $facing_channel}]
set bank_a_y0 [expr {$corner_y + $ram_gap}]
set bank_a_y1 [expr {$bank_a_y0 + $ram_height + $ram_gap}]
put_macro {u_psum/g_bank\[0\].u_bank/g_port\[0\].u_sram/*} $bank_a_x0 $bank_a_y0 MY
put_macro {u_psum/g_bank\[0\].u_bank/g_port\[1\].u_sram/*} $bank_a_x1 $bank_a_y0 R0
put_macro {u_psum/g_bank\[1\].u_bank/g_port\[0\].u_sram/*} $bank_a_x0 $bank_a_y1 MY
put_macro {u_psum/g_bank\[1\].u_bank/g_port\[1\].u_sram/*} $bank_a_x1 $bank_a_y1 R0

# Partial-sum banks 2 and 3 beyond cluster B at the east end, bank 3 by the retire pins.
set bank_b_x1 [expr {$die_width - $margin - $ram_width}]
set bank_b_x0 [expr {$bank_b_x1 - $facing_channel - $ram_width}]
set bank_b_y0 $margin
set bank_b_y1 [expr {$margin + $ram_height + $ram_gap}]
put_macro {u_psum/g_bank\[2\].u_bank/g_port\[0\].u_sram/*} $bank_b_x0 $bank_b_y1 MY
put_macro {u_psum/g_bank\[2\].u_bank/g_port\[1\].u_sram/*} $bank_b_x1 $bank_b_y1 R0
put_macro {u_psum/g_bank\[3\].u_bank/g_port\[0\].u_sram/*} $bank_b_x0 $bank_b_y0 MY
put_macro {u_psum/g_bank\[3\].u_bank/g_port\[1\].u_sram/*} $bank_b_x1 $bank_b_y0 R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] has no place"
  }
}

# CHANNELS
# The channels inside each cluster stay free of logic, so that the tiles' pins and the top's
# wires over the tiles can reach them. The blockages are soft, because taps stand in the
# channel rows and repair may still put a buffer there.
foreach {x y} [list $cluster_a_x $cluster_a_y $cluster_b_x $cluster_b_y] {
  set cluster_width [expr {2 * $tile_width + $channel}]
  set cluster_height [expr {2 * $tile_height + $channel}]
  create_blockage -soft -region [list [expr {$x + $tile_width}] $y [expr {$x + $tile_width + $channel}] [expr {$y + $cluster_height}]]
  create_blockage -soft -region [list $x [expr {$y + $tile_height}] [expr {$x + $cluster_width}] [expr {$y + $tile_height + $channel}]]
}

# PLACEMENT REGIONS
# Each region holds the instances whose names match one of its patterns, with the escapes of
# the netlist removed.
proc place_group {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
    [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "floorplan: region $name matches no instance"
  }
  puts [format "region %s: %d instances in (%.1f, %.1f) to (%.1f, %.1f)" $name $members $x0 $y0 $x1 $y1]
}

# The skid buffer drives the retire pins within half a period, so the unit is held to the
# strip under tile 7 and beside bank 3, where those pins are.
set retire_x0 [expr {$cluster_b_x + 2 * $tile_width + $channel - 60}]
set retire_x1 [expr {$bank_b_x0 - 2}]
set retire_y1 [expr {$cluster_b_y - 1}]
place_group retire [list $retire_x0 $margin $retire_x1 $retire_y1] {u_retire/*}

# The stall registers and their OR sit at the inner corner, which every tile's stall and
# part_hold pin faces. The softmax-gradient unit lies beside them, so that its broadcast
# registers start from the corner too.
set stall_size 14.0
set corner_x1 [expr {$corner_x - $margin}]
set corner_y1 [expr {$corner_y - $margin}]
place_group stall [list [expr {$corner_x1 - $stall_size}] [expr {$corner_y1 - $stall_size}] $corner_x1 $corner_y1] {u_stall/*}
place_group softmax [list [expr {$corner_x1 - $stall_size - 96}] [expr {$corner_y1 - 48}] \
  [expr {$corner_x1 - $stall_size}] $corner_y1] {u_softmax/*}

# Each bank's adder and its operand registers stay in the middle of the channel between the
# bank's two SRAMs, beside both pin edges, because the adder's first stage uses nearly the
# whole period.
set adder_size 24.0
foreach {bank x0 y0} [list 0 $bank_a_x0 $bank_a_y0 1 $bank_a_x0 $bank_a_y1 2 $bank_b_x0 $bank_b_y1 3 $bank_b_x0 $bank_b_y0] {
  set center_x [expr {$x0 + $ram_width + $facing_channel / 2}]
  set center_y [expr {$y0 + $ram_height / 2}]
  place_group bank${bank}_adder [list [expr {$center_x - $adder_size / 2}] [expr {$center_y - $adder_size / 2}] \
    [expr {$center_x + $adder_size / 2}] [expr {$center_y + $adder_size / 2}]] \
    [list "u_psum/g_bank\\\[$bank\\\].u_bank/u_add/*" "u_psum/g_bank\\\[$bank\\\].u_bank/operand_*"]
}

# TAPS
# Rows keep 2 um from every macro, which leaves room for hold buffers at the SRAM pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

write_db $level_dir/2_floorplan.odb
