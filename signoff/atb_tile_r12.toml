include = "signoff/atb_tile.limits.toml"
design = "build/r12/atb_tile.json"

[files]
synth = "build/tile_r12/1_synth.v"
def = "build/tile_r12/6_final.def"
gds = "build/tile_r12/6_final.gds"

# MEMORIES
# The tile holds no SRAM, but it is tested where it stands, by the top's bench.
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/atb_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atb_tile_shift.sdc"]

# PORT BUDGETS
# Shares of the period spent outside the tile, derived from the top's floorplan
# in the specification (Tile port budgets). Specific entries come first.
[[timing.port]]
name = "stall"
input_pct = [0, 45]

[[timing.port]]
name = "flush_pop"
input_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
# Flops are swapped for scan flops after the floorplan and chained after the clock tree, leaf
# by leaf, so the chains exist only in the layout. The ports stand in the RTL with the
# outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ctl_beat[2]"]
reason = "a pair has four beats at four elements a cycle, so the top bit of the beat index is always 0; the port keeps three bits for two elements a cycle"

# REVISION 1.2
# T5 replaces T4 under the same abstract, so the tile's ports, pins and outline are those of
# the 1.1 layout, which make builds as a reference in a folder of its own.
[frozen]
start = "build/tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tile is laid out anew for hold and power, and each top places it by the 1.1 abstract"

# Power at the workload, 10.76 mW in 1.1.
[[goal]]
figure = "power_mw"
max = 9.7
