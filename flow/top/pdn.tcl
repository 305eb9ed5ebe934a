source flow/setup.tcl
read_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 meet M5 straps between the macros. M6 and M7 run over everything, down
# to the tiles' M5 straps and the SRAMs' M5 straps, and the mesh on M8 and M9 carries the
# bump feeds. M9 straps repeat every 30 um so that a feed is never over 35 um from a cluster.
# M7 repeats every 10.8 um, since the SRAMs draw about 5 W/mm2 and M7 at twice that pitch
# dropped 6 mV over them.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 30 -offset 6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 30 -offset 6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default cut pitches break the via spacing rules between M6 and M7 and between M8 and M9.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -macro -cells atb_tile -halo 1
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMS
# Their own M6 straps come at half the core's pitch, since an SRAM draws about three times
# the power density of a tile and M6 spans between M7 straps carried 4 mV over them.
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram7_64x256} -halo 2
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $level_dir/3_pdn.odb
