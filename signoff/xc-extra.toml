include = ["signoff/xc.limits.toml", "signoff/xc.common.toml"]
design = "design.json"

patience = 6

[vars]
layout = "build/xc"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[decks]
extra_rules = true
