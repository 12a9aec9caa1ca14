include = ["signoff/divot_me.limits.toml", "signoff/divot_me_sources.toml", "signoff/divot_me_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/me/synth/divot_me.v"
def = "build/me/7_eco.def"
gds = "build/me/divot_me.gds"

[[mode]]
name = "func"
sdc = ["constraints/divot_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/divot_me_shift.sdc"]
