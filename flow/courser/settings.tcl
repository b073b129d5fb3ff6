# ------------------------------------------------------------------------------
# settings.tcl   Top level flow settings
# ------------------------------------------------------------------------------

set top_module          courser
set partitions          {aligner slice}
set scan_chains         4
set planned_utilization 0.60

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# An L: the bounding box less the FEC block's notch at the lower left. The
# core follows it on the row and site grid. u_slice3 stands 8 um from the left
# edge and the slices follow every slice width plus a 12 um channel. The
# aligner stands 12 um right of the notch and 28.8 um right of u_slice0's left
# edge, and the top logic region takes the 72 um right of u_slice0. Edges and
# origins move by multiples of both the site and the 0.144 um pin pitch when
# the slice width changes.
set notch_width         270.800
set notch_height        110.0
set die_area            {270.800 0.000 395.984 0.000 395.984 307.000 0.000 307.000 0.000 110.000 270.800 110.000}
set core_area           {271.350 0.540 395.442 0.540 395.442 306.450 0.540 306.450 0.540 110.700 271.350 110.700}
set macro_halo          2.0
set tap_distance        25
set row_min_height      0.0

# Lower left corners of the partitions. x is a multiple of 0.144 um and y of
# 0.192 um, so that their M3 to M6 pins fall on the top's tracks.
set aligner_origin      {282.672 12.096}
set slice_origins       {253.872 139.008  171.936 139.008  90.000 139.008  8.064 139.008}

# Channels beside the slices' pins hold no rows, so that the wires between
# facing pins run straight.
set channel_width       12.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_exclude        {}
set scan_no_end         {*_sync.stage1*}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn_m5_width        0.120
set pdn_m5_spacing      0.072
set pdn_m5_pitch        5.400
set pdn_m5_offset       0.300
# M7 to M9 stand at half their first pitch. At 10.8 um (M7) and 21.6 um (M8,
# M9) sign-off read 22.5 mV (3.2 %) of static drop at the aligner's pins and
# 13.9 mV at u_slice0's, over the top's 2.5 % share.
set pdn_m7_width        0.544
set pdn_m7_spacing      0.128
set pdn_m7_pitch        5.400
set pdn_m7_offset       1.000
set pdn_m8_width        1.600
set pdn_m8_spacing      1.000
set pdn_m8_pitch        10.800
set pdn_m8_offset       2.000
set pdn_m9_width        1.600
set pdn_m9_spacing      1.000
set pdn_m9_pitch        10.800
set pdn_m9_offset       2.000

# Partition power for the drop estimate, from their own estimates at SS
set macro_power_w       [dict merge $macro_power_w {courser_aligner 0.081 courser_slice 0.036}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M3 M5}
set encoder_pin_steps     {M5 2 M3 2}

# The encoder pins take the end of the notch's top edge next to the aligner.
set encoder_pins_from   152.800

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.60

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew        30
set cts_partition_views 1
set cts_pin_skew        {ss 10.0 ff 5.0}
set cts_pin_buffers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                         BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                         BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set setup_margin        0
set hold_margin         5
set hold_buffer_percent 40

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set routing_adjustment  0.25

# The repair on global routes pads only the ends that miss. With 10 ps in
# hand and the narrow ends padded too, it put 1,201 hold buffers on shim and
# encoder outputs that had 47 ps of hold to spare once extracted, at the ends
# of the strip above the slices, and they cost setup. The repair on the
# extracted routes takes the rest.
set route_hold_margin   2
set route_hold_options  -hold_missed_only

# The repair on the extracted routes. Sign-off read hold at FF 2.9 ps below
# this repair on a scan input (run 12: -1.7 ps from scan_in[2] to the first
# flop of its chain, +1.2 ps here), so ends are padded to 5 ps.
set eco_hold_margin     5
set eco_repair_design   1
set eco_rounds          2
set eco_setup_margin    3
