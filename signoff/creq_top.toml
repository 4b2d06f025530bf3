include = ["signoff/creq_top.limits.toml", "signoff/creq_top.common.toml"]
design = "designs/creq_top.json"

[files]
synth = "build/creq_top/synth/synth.v"
def = "build/creq_top/final/final.def"
gds = "build/creq_top/final/final.gds"
