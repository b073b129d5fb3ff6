# ------------------------------------------------------------------------------
# aligner.sdc   Aligner partition constraints, functional timing
# ------------------------------------------------------------------------------

# scan_en and test_mode stay free here, so that the flow also repairs the
# shift paths through clock gates. aligner_func.sdc holds them at 0.

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name core_clk -period 709.2 [get_ports core_clk]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] boundary.sdc]

set core [at_mean_arrival core_clk]

# ==============================================================================
# Decoder and encoder
# ==============================================================================

# These pins face the top's own ports, so each takes the top's 250 ps budget
# plus the top's part of the path. That part is 75 ps of clock OCV and arrival
# spread, as on a hop, and a port buffer with its wire. The decoder bus
# crosses 12 um (25 ps), and the encoder bus runs up to 380 um of repeated M6
# along the strip above the notch (115 ps).
set decoder_inputs  [get_ports dec_*]
set encoder_inputs  [get_ports enc_ready]
set encoder_outputs [get_ports {enc_valid enc_data* enc_am*}]
set_input_delay  {*}$core -max 350             $decoder_inputs
set_input_delay  {*}$core -min $port_input_min $decoder_inputs
set_input_delay  {*}$core -max 440             $encoder_inputs
set_input_delay  {*}$core -min $port_input_min $encoder_inputs
set_output_delay {*}$core -max 440             $encoder_outputs
set_output_delay {*}$core -min $port_output_min $encoder_outputs

# ==============================================================================
# Spine, register ring and reset
# ==============================================================================

set hop_inputs  [get_ports {spine_tx_in* spine_tx_count_in* ring_req_in* ring_rsp_in* rst_n}]
set hop_outputs [get_ports {spine_rx_out* spine_req_out* ring_req_out* ring_rsp_out*}]
set_input_delay  {*}$core -max $hop_input_max     $hop_inputs
set_input_delay  {*}$core -min $aligner_input_min $hop_inputs
set_output_delay {*}$core -max $hop_output_max $hop_outputs
set_output_delay {*}$core -min $hop_output_min $hop_outputs

# ==============================================================================
# Test
# ==============================================================================

# The scan ports carry no functional data. They take the tester's 25 % of the
# period in this mode too, so that nothing is left unconstrained before or
# after the chains are stitched.
set test_inputs  [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set test_share   [expr {0.25 * 709.2}]
set_input_delay  {*}$core -max $test_share     $test_inputs
set_input_delay  {*}$core -min $hop_input_min  $test_inputs
set_output_delay {*}$core -max $test_share     $test_outputs
set_output_delay {*}$core -min $hop_output_min $test_outputs

# The layout flow sets layout_flow before it reads this file, and sign-off
# never does. The test ports switch only in shift mode, where sign-off times
# them at 10 ns with the tester's budget, and in func mode the case analysis
# holds them. At 709.2 ps they would buffer scan_en and the chain ends across
# the whole level for nothing, so the flow drops their setup and keeps their
# hold, which the shift mode needs.
if {[info exists ::layout_flow]} {
  set_false_path -setup -from $test_inputs
  set_false_path -setup -to $test_outputs
}
