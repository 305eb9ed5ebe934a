include = "signoff/atb_tile.limits.toml"
design = "designs/atb_tile.json"

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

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
# Flops are swapped for scan flops after the floorplan and chained after a first global
# placement, so the chains exist only in the layout. The ports stand in the RTL with the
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
