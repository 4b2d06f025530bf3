include = ["signoff/creq_top.limits.toml", "signoff/creq_top.common.toml"]
design = "designs/creq_top_eco.json"

# release 1.2.1: release 1.2's change made on all layers of release 1.1's
# routed top, with new cells in free sites and spare flops as its registers
[files]
synth = "build/creq_top_eco/synth/synth.v"
def = "build/creq_top_eco/final/final.def"
gds = "build/creq_top_eco/final/final.gds"

# against release 1.1's routed top: every cell where it was, the clock tree,
# ports and pins as they were, and the power mesh's layers untouched.
# base_layers is not kept, since the new cells stand on sites where fill
# stood; the touched nets' wiring lies on M1 to M7 (see the run record).
# The check counts no fill among the start cells, so the fill that gave way
# to the new cells needs no except.
[frozen]
start = "build/creq_top/final/final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "an all-layer change on release 1.1's placement: new cells in free sites, fill removed only under them, no start cell moved, removed or resized"
