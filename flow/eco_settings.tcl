# metal-only change of the top
# the routing layers of its new wiring, and the global router's capacity on them
set eco_layers {M2 M3}
set eco_layer_adjustment 0.3
