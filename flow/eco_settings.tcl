# all-layer change of the top
# fill is taken out this far round each new cell, so that it finds free sites
set eco_fill_window 6.0

# the routing layers of the touched nets, and the global router's capacity on them
set eco_layers {M2 M7}
set eco_layer_adjustment 0.3

# routes tried again, each after releasing the held wiring that shuts in a
# new cell or stands too close to the new wiring
set eco_route_attempts 8
# held wiring over a new cell this near a violation is released too
set eco_release_reach 1.0

# a pin on a path of release 1.1 with less setup slack than the scale weighs
# up to 1 + weight times as much in the new cells' places
set eco_slack_scale 250.0
set eco_slack_weight 8.0
