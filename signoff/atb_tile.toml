include = "signoff/atb_tile.limits.toml"
design = "designs/atb_tile.json"

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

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
