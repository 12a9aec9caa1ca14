include = ["signoff/divot_me.limits.toml", "signoff/divot_me_sources.toml", "signoff/divot_me_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/me/synth/divot_me.v"
def = "build/me/8_revb.def"
gds = "build/me/divot_me_revb.gds"

# the constraints take the revision's port budgets from DIVOT_REVISION
[[mode]]
name = "func"
sdc = ["constraints/divot_me_func.sdc"]
vars = { DIVOT_REVISION = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/divot_me_shift.sdc"]

# rev B port budgets
[[timing.port]]
name = "res_*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_pct = [0, 52]
output_pct = [0, 52]

# The ECO starts from the routed rev A top. Only the memory port's pins move,
# from the north edge to the middle of the east edge. The order along the
# east edge changes where they fill the band that rev A kept free, so every
# other pin is held by its shape alone.
[frozen]
start = "build/me/7_eco.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
except = ["m_axi_*"]
reason = "rev B moves the memory port to the middle of the east edge; every other pin, the outline, the clock tree and the logic stay as in rev A"

# the ECO may add or move at most 4% of the rev A top's 69,540 instances
# other than fill and tap cells
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 2781
