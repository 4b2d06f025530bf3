# release 1.1's routed top as the flow writes it (top flow run 52): its DEF,
# which the hand-off set does not carry; the GDS and netlist are held to the
# release 1.1 manifest
72e13c17e602f2d2559054fb487208d273fd33d1259345fca58e7774baced23d  creq_top/final.def
