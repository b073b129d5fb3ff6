# ------------------------------------------------------------------------------
# settings.tcl   Aligner partition flow settings
# ------------------------------------------------------------------------------

set top_module          courser_aligner
set scan_chains         16
set planned_utilization 0.60

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The height is fixed by the top's channels round the notch. The width gives
# 59 % utilization at placement, port buffers included; at 96 um the buffers
# took it to 60.2 %.
set die_area            {0 0 98 115}
set core_area           {0.540 0.540 97.416 114.210}
set macro_halo          2.0
set tap_distance        25
set row_min_height      0.0

# The notch's top edge lies 98 um above the aligner's bottom edge.
set notch_top           98.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_exclude        {}
set scan_no_end         {}
set scan_leaf_order     1

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn_m5_width        0.216
set pdn_m5_spacing      0.072
set pdn_m5_pitch        2.700
set pdn_m6_width        0.160
set pdn_m6_spacing      0.096
set pdn_m6_pitch        2.700

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M3 M5}
set edge_pin_steps        {M4 3 M6 3}
set encoder_pin_steps     {M4 1 M6 1}
set top_pin_steps         {M5 2 M3 2}

# Spine and ring pins run from here to the right corner, under the top's
# logic region and the channel beside it.
set spine_pins_from     30.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers       M2-M6
set clock_layers        M4-M6
set place_density       0.60

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew        30

# Common mean latency of the partitions' registers at SS, the slice's own
# tree, and the delay of one root buffer there
set cts_insertion_target 233
set cts_delay_step       25
set setup_margin        0
set hold_margin         5
set hold_buffer_percent 40

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set routing_adjustment  0.25

# The repair on global routes keeps 5 ps in hand, and the eco stage makes up
# on the extracted wires what the estimate missed. At 15 ps the spine inputs
# took up to five hold cells and ended 0.2 ps short of setup.
set route_hold_margin   5

# The repair on the extracted routes
set eco_hold_margin     2
set eco_rounds          2
set eco_setup_margin    3
