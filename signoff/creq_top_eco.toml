include = ["signoff/creq_top.limits.toml", "signoff/creq_top.common.toml"]
design = "designs/creq_top_eco.json"

# release 1.2: the change in eco/ made in the metal and via layers of release
# 1.1's routed top, with its spare cells
[files]
synth = "build/creq_top_eco/synth/synth.v"
def = "build/creq_top_eco/final/final.def"
gds = "build/creq_top_eco/final/final.gds"

# against release 1.1's routed top: the base layers, every cell and the
# clock tree as they were, and the power mesh's layers untouched; the
# change's wiring lies on M1 to M7 (see the run record for which and why)
[frozen]
start = "build/creq_top/final/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on release 1.1's base layers: spare cells rewired, no cell added, moved, removed or resized"
