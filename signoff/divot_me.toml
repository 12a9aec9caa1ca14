include = ["signoff/divot_me.limits.toml", "signoff/divot_me_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/me/synth/divot_me.v"
def = "build/me/6_route.def"
gds = "build/me/divot_me.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "divot_tile"
lef = "build/tile/views/divot_tile.lef"
gds = "build/tile/divot_tile.gds"
lib = { slow = "build/tile/views/divot_tile_SS.lib", typical = "build/tile/views/divot_tile_TT.lib", fast = "build/tile/views/divot_tile_FF.lib" }
report = "build/signoff/divot_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/divot_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/divot_me_shift.sdc"]

# the fabric reset is released synchronously to hclk by the bus, so it
# carries the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement"

# the sources are written by flow/me/power_sources.tcl from the routed grid
[[rebuilt]]
committed = "signoff/divot_me_sources.toml"
built = "build/me/power_sources.toml"
