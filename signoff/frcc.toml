include = ["signoff/frcc.limits.toml", "signoff/frcc.common.toml"]
design = "design.json"

[files]
synth = "build/frcc/synth/frcc.v"
def = "build/frcc/layout/9_final.def"
gds = "build/frcc/layout/frcc.gds"
