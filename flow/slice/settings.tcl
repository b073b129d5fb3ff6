# ------------------------------------------------------------------------------
# settings.tcl   Slice partition flow settings
# ------------------------------------------------------------------------------

set top_module          courser_slice
set scan_chains         12
set planned_utilization 0.59

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 59 % of the core holds the SRAMs, taps and the placed cells of the first
# synthesis. At 200 um of height the logic beside the SRAM column was 6 um
# wide, and global routing found 1,333 nets for 791 tracks out of the band, so
# the slice is shorter and wider. The width is the largest that the die area
# limit of 11,200 um2 allows, because the final revision routes above 64 % in
# every width up to it. Width plus the 12 um channel is a multiple of
# 0.144 um, so the slices repeat on the top's tracks.
set die_area            {0 0 69.936 160}
set core_area           {0.540 0.540 69.336 159.300}
set macro_halo          2.0
set tap_distance        25

# The rows beside the lower 64x21, between two 64x256, can be reached only
# over the macros. They stand 7.2 um tall once the halo is cut, so they are
# dropped.
set row_min_height      8.0
set sram_band_width     12.0
set sram_gap            0.5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_exclude        {}
set scan_no_end         {}
set scan_leaf_order     1

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn_m5_width        0.120
set pdn_m5_spacing      0.072
set pdn_m5_pitch        2.700
set pdn_m6_width        0.160
set pdn_m6_spacing      0.096
set pdn_m6_pitch        2.700
set pdn_sram_m5_width   0.216
set pdn_sram_m5_pitch   1.080
set pdn_sram_m5_offset  0.540

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M3 M5}
# The chain and ring pairs share the 47 um of left edge below and above the
# SRAMs, which needs every M6 track.
set edge_pin_steps        {M4 2 M6 1}
set top_pin_steps         {M5 2 M3 3}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers       M2-M6
set clock_layers        M4-M6
set place_density       0.66

# The chain pairs of the left edge above the SRAM column reach the logic only
# across the corner's right side. In the final revision global placement
# filled that corner with the transmit word register and the test pattern
# units, and the repair on global routes found 1,254 nets for 1,039 tracks
# across that side (run 21). The final revision's global placement holds the
# corner to 25 % of cells; with the cap its slice routed (run 22). The base
# revision has no cap: its layout routed without one and is signed off.
set corner_max_density  {final 25}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew        30

# Each SRAM clock pin takes 25 fF. In the final revision the 64x21 SRAMs
# joined leaves whose registers include shim port registers, and those were
# clocked up to 41 ps after the mean at SS, over the port skew limit (run
# 26). The final revision's SRAMs get a clock buffer of their own beside the
# leaf buffer (cts.tcl). The base revision's leaves met the limits and are
# signed off as they are.
set sram_clock_buffer   {final 1}

# The final revision's shim input and output registers sit behind two clock
# gates that share one loaded leaf 33 um away. With the SRAMs off that leaf,
# the input registers' late clock arrival at FF was still 22 ps past the
# mean on the extracted routes, against 8 ps in the base, and their hold
# padding took more than their setup budget (run 27). Each gate gets a clock
# buffer of its own beside the leaf buffer (cts.tcl). With the input gate
# alone the slice missed setup by 7.9 ps after the eco rounds (run 28), and
# with both it met (run 29). The base revision's slice of run 49 missed in the
# same way, by 2.1 ps of setup on its shim input registers and 2.5 ps of hold
# on the output queue after the eco rounds, so it takes the buffers too.
set gate_buffered_icgs  {u_tx.u_input_gate.u_icg u_rx.u_queue.u_output_gate.u_icg}
set cts_gate_buffers    [dict create base $gate_buffered_icgs final $gate_buffered_icgs]
set cts_gate_buffer     BUFx12f_ASAP7_75t_L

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

# The repair on global routes keeps 5 ps in hand, and the repair on the
# extracted routes makes up what the estimate missed. The shim inputs leave
# about 30 ps at SS between their setup budget and the hold buffers they need
# at FF, which a larger margin on global routes used up.
set route_hold_margin   5
set eco_hold_margin     2
# The trim of surplus hold padding (eco.tcl) gains a few ps a round, and the
# final revision's slice was still gaining in its fourth round (run 23); six
# rounds took it from -45.4 to -4.2 ps of setup. The base revision's slice
# meets its goals after routing and enters no round.
set eco_rounds          6
set eco_setup_margin    3
