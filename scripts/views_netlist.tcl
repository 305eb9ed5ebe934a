read_db $::env(LEVEL_DIR)/6_final.odb

# Fill, decap and tap cells carry no logic and have no timing view, so the netlist leaves
# them out. The GDS holds them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} { incr left_out }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $left_out fill, decap and tap instances of [llength $physical] masters left out"
