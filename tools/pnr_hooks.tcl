# laypnr's own commands, under the names that the layout scripts in flow/ call

# nets held to a range of routing layers (M5-M6); ways into pins may leave it
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# options that end a detailed route after a time, in seconds
proc route_time_limit {seconds} {
    return [list -droute_time_limit $seconds]
}

# near misses get no higher price in area than other setup repair: on the
# partition's first layouts with spare cells the closing step of a repair on
# global routes put 4,897 inverters (4.8% of the area) into a 2 ps miss, and
# the placement's repair 6,818 buffers (7.5%) into one endpoint 3.7 ps short;
# the setting is stored in the design and holds in the stages that follow
proc plain_setup_prices {} {
    set_opt_config -area_per_period 1.2
}
