set platform $::env(PLATFORM_DIR)
set fault $::env(FAULT)

# TECHNOLOGY, CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FAULT
switch [lindex $fault 0] {
  widen_die {
    # The die is made wider, with rows and cells left where they are.
    set die [$block getDieArea]
    set width [expr {round([$die dx] * [lindex $fault 1])}]
    set rect [odb::Rect]
    $rect init [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]
    $block setDieArea $rect
  }
  fill_notch {
    # The die becomes the bounding rectangle of its outline.
    set die [$block getDieArea]
    set rect [odb::Rect]
    $rect init [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    $block setDieArea $rect
  }
  move_instance {
    # One instance moves along x by the given microns.
    lassign [lrange $fault 1 end] name dx
    set inst [$block findInst $name]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($dx * $dbu)}] $y
    $inst setPlacementStatus $status
  }
  swap_threshold {
    # Every n-th regular-threshold logic cell takes its super-low-threshold twin.
    set every [lindex $fault 1]
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t)_R$} [$master getName] -> stem]} { continue }
      if {[incr count] % $every == 0} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
      }
    }
  }
  drop_straps {
    # Of each supply net's straps on one layer, all but every n-th are removed.
    lassign [lrange $fault 1 end] layer keep
    foreach net_name {VDD VSS} {
      set count 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
          if {[incr count] % $keep != 1} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
  }
  default {
    puts "unknown fault $fault"
    exit 1
  }
}

write_def $::env(FAULT_DEF)
