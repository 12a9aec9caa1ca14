include = "signoff/divot_tile.limits.toml"
design = "designs/divot_tile.json"

[files]
synth = "build/tile/synth/divot_tile.v"
def = "build/tile/6_route.def"
gds = "build/tile/divot_tile.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/divot_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/divot_tile_shift.sdc"]

# drivers and loads as at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the broadcast and fill buses leave registers in the middle of the spine
[[timing.port]]
name = "cur_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 45]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 50]

# results end at the merge registers in the spine
[[timing.port]]
name = "best_*"
modes = ["func"]
output_pct = [0, 45]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement"
