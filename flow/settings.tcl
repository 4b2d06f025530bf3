# libraries
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L SL}
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_32x46 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64}
set corner SS
set threads 8

# cells that the repairs never choose, by reason:
#   *xp* and *x1p5: the thinnest drives, over 80 ps at SS within a few um of wire
#   DFFHQx4: no scan twin
#   SDFL*, DFFLQN*, DFFLQx4: falling-edge flops, which the design has none of
#   DHL*, DLL*: latches, which the design has none of
#   ICG*: the wrappers' clock gates stay as instantiated, and the tree drives them
# scan flops may take a larger drive of SDFH, since a buffer behind an SDFHx1
# costs more power than the flop's next size
set dont_use {*xp*_ASAP7* *x1p5_ASAP7* DFFHQx4* SDFL* DFFLQN* DFFLQx4* DHL* DLL* ICG*}
# the top's repeaters start at BUFx4, which carries twice the wire of a
# BUFx2 within the 80 ps limit, so its link buses take fewer of them
array set level_dont_use {creq_chan {} creq_top {BUFx2_ASAP7* BUFx3_ASAP7*}}
# the kit's delay cells, about 2.5 times a BUFx2's delay at FF, are freed for
# hold repair alone; with HB3xp67 and HB4xp67 alone, their delay at SS took
# the setup margin of the sample inputs and the top's symbol outputs
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# floorplan
set site asap7sc7p5t
set row_height 0.27
set utilization 0.52
# growth from the scan netlist to routing: the partition's first routed layout
# (whole sign-off run 5) grew 18% and sat at 47.3% with 30% allowed; 19% puts
# the routed partition near the 52% target
set growth 0.19
set aspect 2.0

# outlines step with the sites and M5 tracks across, and with rows and M4 tracks up
set width_step 0.432
set height_step 0.54
set core_margin {1.296 2.16}

# outlines frozen with the RTL, core and die in um; the plan derives them
array set frozen_core {creq_chan {136.080 68.040} creq_top {172.800 363.960}}
array set frozen_die {creq_chan {138.672 72.360} creq_top {175.392 368.280}}

set tap_master TAPCELL_ASAP7_75t_R
set tap_step 25.0
set tap_reach 30.0

set macro_halo 1.08
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5
set hold_room_density 0.5

# top floorplan
set partition_gap 8.0
set north_block 50.0
# the plan's 20 um left the channel's mouth at 120 to 160% of the router's
# capacity once the partition's link pins moved to its south-east corner;
# 30 um carried the link repeaters of release 1.1, and with repeaters from
# BUFx4 up the global route of a 23.76 um channel leaves no overflow
set east_channel 23.76
set west_strip 10.0
# the corner of the north block over the channel's mouth, left to the wires
set mouth_overlap 15.0
set mouth_depth 14.0
set partition_halo 0.54

# tracks: layer, x offset, x pitch, y offset, y pitch
set tracks {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
}

# M2 has seven tracks in each row, not one pitch
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}
set m2_x_track {0.009 0.036}

# routing layers
set bottom_routing_layer M2
array set top_routing_layer {creq_chan M6 creq_top M7}
array set top_supply_layer {creq_chan M6 creq_top M9}

# pins
array set pin_layers {
    creq_chan {horizontal M4 vertical M5}
    creq_top {horizontal M4 vertical M5}
}
set pin_min_distance 2
# the top keeps release 1.3's pins, from the reference abstract that the
# drop-in check compares against
array set frozen_pins {creq_top runs/release-1.3/dropin/creq_top.abstract.txt}

# port groups by edge
array set port_edges {
    creq_chan {
        west {smp_*}
        east {sym_* cfg_* lck_*}
        north {clk rst_n}
        south {scan_*}
    }
    creq_top {
        west {ch*_smp_*}
        east {ch*_sym_*}
        north {h* irq clk rst_n}
        south {scan_*}
    }
}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m5_memory_strap {0.12 0.072 1.08 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.2 10.8 1.0}
# the top's mesh of 1.6 um straps every 25 um dropped 3.9% from the bumps;
# the generator takes at most 2 um on M8 and M9, so the pitch is halved, and
# halved again after mem_locked's corner, 30 um from the nearest bump, read 2.02%
set m8_strap {2.0 1.0 6.25 2.0}
set m9_strap {2.0 1.0 6.25 2.0}

# upper vias need wider cut spacing than the generator takes by default
array set cut_pitch {M6-M7 0.078 M7-M8 0.078 M8-M9 0.114}

# M8 and M9 have no resistance in the technology LEF; these are the extraction
# rules' figures at the 0.04 um minimum width, in kohm per um as set_layer_rc
# takes them (0.338 and 0.356 ohm per square)
array set upper_layer_resistance {M8 8.45e-3 M9 8.89e-3}

# placement
set place_density 0.62
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
array set scan_chains {creq_chan 4 creq_top 2}
array set scan_first_port {creq_chan 0 creq_top 16}
set scan_enable scan_en
set scan_mode scan_mode
# the functional constraints' output delay of the top's scan_out ports on clk,
# and what the layout adds to it for flat timing
set scan_out_budget 94
set flat_scan_out_allowance 60

# spare cells, in clusters on a grid of each level's core; cells by drive and
# function, x1 to x4, tie cells last
set spare_prefix spare_
set spare_flop SDFHx1
# gates by kind of cluster
array set spare_gates {
    creq_chan {
        NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 INVx2 BUFx4 BUFx4
        AO22x1 OA22x2 XOR2x1 XNOR2x1
    }
    field {
        NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 INVx2 BUFx4 BUFx4
        AO22x1 OA22x2 XOR2x1 XNOR2x1
    }
    creq_top {
        NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 INVx2 BUFx2
        AO22x1 OA22x2 XOR2x1 XNOR2x1
    }
}
set spare_flavour ASAP7_75t_R
# inputs tied high; every other spare input is tied low
set spare_high_inputs {NOR2x1 OA22x2 XNOR2x1}
# clusters across and up over the partition's core; at the top, across west
# and east of the field and up over the north block, and one beside each
# partition in the west strip and in the east channel
array set spare_grid {creq_chan {8 4} creq_top {4 1 2}}
# field over the top's register block: clusters across and up, pitch in um,
# and its east edge in um in from the north block's, which moves with the
# east channel
set spare_field {6 4}
set spare_field_pitch {11.2 12.6}
set spare_field_anchor 22.4
# flops of a cluster by clock; the channels' clusters hold none
array set spare_flops {creq_chan {clk clk} creq_top {clk clk hclk}}
# farthest register from a cluster, and in the field from a field cluster, in um
array set spare_reach {creq_chan 14.0 creq_top 17.0}
set spare_field_reach 11.9
# wire that a one-unit gate and a BUFx4 drive within 80 ps at SS, in um
set spare_gate_reach 18.0
set spare_buffer_reach 60.0

# corners for repair after placement, and for the timing views
set repair_corners {SS FF}
set view_corners {SS TT FF}

set port_buffer BUFx2_ASAP7_75t_R

# clock tree, in the libraries' ps
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 30
set setup_margin 5
set slew_margin 10
# the top's detailed routes detour round the channel's mouth, and its first
# routed layout read 77 slew misses after a repair on global routes at 10%
array set route_slew_margin {creq_chan 10 creq_top 25}
set cap_margin 10
# hold is closed 6 ps past zero, because flat timing of the top reads it 4 to 6 ps worse
array set hold_margins {creq_chan 6 creq_top 6}
# placement estimates read hold about 20 ps worse at FF than the extracted
# layout, so the tree's repair stops this far short of the margin and the
# repairs on global routes and extracted wires close the rest
set placement_hold_allowance 15
# the top's setup repair on global routes sizes and swaps cells but adds no
# buffers: there its repeater chains down the east channel read up to 170 ps
# worse than once routed (u_chan3/cfg_addr[8] at -119.5 ps on top flow run
# 87, where top flow run 84, with no setup repair kept on global routes, gave
# the group 55 ps at the port budget check), and the 535 buffers that the
# repair added for them took the top to 19,895 cells without spares, over
# release 1.3's 19,680
array set route_setup_buffering {creq_chan 1 creq_top 0}
# flavours go back from SLVT to LVT and from LVT to RVT on the routed
# layout wherever every path through the cell keeps this much setup slack
set vt_recovery_slack 20
# and its edge stays within the slew margin at its output; at the top, whose
# repeaters drive up to 60 um of wire, at every load of its nets as well,
# since two repeaters swapped back to RVT read 80.2 and 80.1 ps at their far
# pins at sign-off (top flow run 83)
array set swap_slew_at_loads {creq_chan 0 creq_top 1}
# cells go down in drive on the routed layout by the same rule, and the hold
# margin at FF as well; the thinnest drives, which the repairs never choose on
# estimated wires, are timed here on their own extracted wire and may be taken
set sizing 1
set sizing_passes 2
# paths within this of the hold margin at FF keep their cells' sizes and
# their nets' wires, since new routes beside them moved the partition's
# worst sample hold path by 0.3 ps
set sizing_hold_guard 4
# the new routes of a sized cell's nets lengthen the paths through it; a
# cell goes down only where its paths keep this much more than the recovery
# slack before the route
set sizing_route_margin 10
# the sized cells' nets are most of the level's, so a path that sizing did
# not touch can still lose this much to its neighbours' new routes; an FFE
# path lost 3.3 ps below the recovery slack on the partition of the
# power-following detector with its scan-out load (partition flow run 103)
set sizing_route_allowance 4
# and a hold path can lose this much at FF, where the sized registers' smaller
# clock pins move the arrivals on their leaf nets by tenths of a picosecond
set sizing_hold_allowance 0.5
# the partition's budget view lowers its inputs' setup constraints at SS by
# this much, in ps, a little under the 37.7 to 41.3 ps by which the top's
# clock reaches a partition's clock pin later at its late arrival than at its
# early one (top flow runs 84 and 86): the port budget check counts an input's
# side from the late arrival, the flow's setup timing captures at the early
# one (see flow/budget_view.py)
set budget_input_clock_allowance 36
# the chip's clock tree is balanced against the block's insertion delay, the
# arrival of each clock at the reference register that the hand-off's
# stand-alone SDC names; each of the top's clocks is brought back to release
# 1.3's at SS and FF, in ps, within less than the 2 ps that a drop-in allows.
# hclk, left as built until release 1.5, moved with each new placement of the
# top (+11.9, +4.5 and +13.1 ps at SS on releases 1.4, 1.4.1 and 1.5)
array set clock_reference_arrival {creq_top {clk {SS 493.3 FF 259.1} hclk {SS 128.0 FF 69.0}}}
set arrival_tolerance 1.8
# on global routes each clock's arrival is aimed this much later than its
# reference, in ps, so that the routed trim, which has only flavour steps, is
# left with steps that make it earlier: the routed clock came out earlier than
# its estimate on every top layout that measured it. For clk that was 4.2 ps
# at SS and 2.1 at FF on release 1.4's candidate, 1.1 and 0.8 on top flow run
# 85, and 6.5 and 3.3 on the first top of the two-mode detector, whose routed
# tree stood 2.7 and 3.4 ps early with no step to slow it; for hclk, with its
# root beside its port, 1.9 to 2.1 ps at SS and 0.9 to 1.1 at FF on release
# 1.5's top
array set clock_estimate_bias {creq_top {clk {SS 6.5 FF 3.4} hclk {SS 2.1 FF 1.1}}}
# a trim step is not taken where it spreads the clock's registers further
# apart than this, in ps, or than the tree left them, at a repair corner.
# Without it hclk's trim took buffers of its small branches a size up or down
# and left its registers 23 to 31 ps apart at SS (5 to 7 ps as the tree built
# them); the register nearest the mean, from which the port delays and the
# drop-in count, then stood 2.3 ps early at SS on release 1.4.1's partition,
# and an AHB-Lite input kept 3.8 ps of hold at FF. clk, with no limit, keeps
# its finer steps
array set clock_trim_spread {creq_top {hclk 10}}
# the top's logic power is in its clock tree and its registers' clock pins,
# which its clock gates take, so the top is not sized: sizing its registers
# gave 0.06 mW (top flow run 78), and the new routes of their 3,330 nets left
# an untouched net of an SLVT inverter 2.8 ps over the slew limit (run 82)
array set sizing_scope {creq_chan all creq_top none}
# the partition's utilization without spares stays within 0.02 of its 52%
array set sizing_least_utilization {creq_chan 0.505 creq_top 0}
set sizing_dont_use {DFFHQx4* SDFL* DFFLQN* DFFLQx4* DHL* DLL* ICG*}
# the top's first ECO left 33 of 278 slew misses where its new wires detoured
set eco_rounds 3
# the partition's ECO repairs and routes again, the top's swaps flavours only
array set eco_mode {creq_chan repair creq_top swap}
# from this drive on, a slew miss on a long wire is split by a buffer, since a
# larger driver barely sharpens an edge at the far end of the wire
set eco_split_drive 8
set eco_split_buffer BUFx4_ASAP7_75t_SL

# routing
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
