include = "signoff/sanya_atb.limits.toml"
design = "design.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sanya_atb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanya_atb_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# HARDENED TILE
[[macro]]
name = "atb_tile"
lef = "build/tile/atb_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/atb_tile_ss.lib", typical = "build/tile/atb_tile_tt.lib", fast = "build/tile/atb_tile_ff.lib" }

# SCAN PORTS OUTSIDE SHIFT, AND SHIFT BUDGETS
# The locked limits budget the scan ports in shift and the other ports in func; these give the
# remaining combinations the same 40% as the scan ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the functional mode holds scan_en and scan_mode at 0"
