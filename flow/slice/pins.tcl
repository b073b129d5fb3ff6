# ------------------------------------------------------------------------------
# pins.tcl   Slice pins: chain pairs, shim and test
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Chain and ring pairs
# ------------------------------------------------------------------------------

# The left edge of one slice faces the right edge of the next across a 12 um
# channel, so each output on one side and the input that it feeds on the other
# side get the same slot and the wire between them runs straight. They share
# the stretches of the left edge below and above the SRAMs, in proportion to
# their lengths.
set pairs {
  ring_rsp_out       ring_rsp_in
  ring_req_in        ring_req_out
  chain_req_in       chain_req_out
  chain_tx_count_out chain_tx_count_in
  chain_tx_out       chain_tx_in
  chain_rx_in        chain_rx_out
}

set right_paired {}
set left_paired {}
set right_single {}
foreach {right left} $pairs {
  set left_bits [port_bits $left]
  set right_bits [port_bits $right]
  set paired [llength $left_bits]
  lappend left_paired {*}$left_bits
  lappend right_paired {*}[lrange $right_bits 0 $paired-1]
  lappend right_single {*}[lrange $right_bits $paired end]
}

set below_high [expr {[microns $column_bottom] - $macro_halo}]
set above_low [expr {[microns $payload_top] + $macro_halo}]
set below_length [expr {$below_high - $core_y0 - 0.5}]
set above_length [expr {$core_y1 - 0.5 - $above_low}]
set below_count [expr {round([llength $left_paired] * $below_length / ($below_length + $above_length))}]
set pair_slots [concat \
  [edge_slots left [expr {$core_y0 + 0.5}] $below_high $edge_pin_steps $below_count] \
  [edge_slots left $above_low [expr {$core_y1 - 0.5}] $edge_pin_steps \
    [expr {[llength $left_paired] - $below_count}]]]
place_edge_pins $left_paired left $pair_slots
place_edge_pins $right_paired right $pair_slots

# Slot 3 of the receive and transmit bundles has no partner on the left, and
# takes the right edge beside the SRAMs.
set single_slots [edge_slots right [expr {$below_high + 0.5}] [expr {$above_low - 0.5}] \
  $edge_pin_steps [llength $right_single]]
place_edge_pins $right_single right $single_slots

# ------------------------------------------------------------------------------
# Shim
# ------------------------------------------------------------------------------

# Along the top edge right of the SRAM column, in the order that the top
# repeats on its own top edge. Over the column, their wires would share the
# corner above it with the chain pairs of the left edge, whose only way into
# the logic is the column's upper right corner.
set shim_ports [concat [ports_matching shim_rx*] [ports_matching shim_tx*]]
set shim_slots [edge_slots top [expr {[microns $column_right] + 0.5}] [expr {$core_x1 - 0.5}] $top_pin_steps \
  [llength $shim_ports]]
place_edge_pins $shim_ports top $shim_slots

# ------------------------------------------------------------------------------
# Clock, reset and test
# ------------------------------------------------------------------------------

set_io_pin_constraint -region bottom:* -pin_names [concat \
  [ports_matching core_clk] [ports_matching rst_n] [ports_matching scan_*] \
  [ports_matching test_mode]]
