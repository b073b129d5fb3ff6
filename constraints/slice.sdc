# ------------------------------------------------------------------------------
# slice.sdc   Instance slice constraints, functional timing
# ------------------------------------------------------------------------------

# scan_en and test_mode stay free here, so that the flow also repairs the
# shift paths through clock gates. slice_func.sdc holds them at 0.

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name core_clk -period 709.2 [get_ports core_clk]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] boundary.sdc]

# SRAM timing
# The SRAM views hold one typical condition, which serves the slow and the fast
# corner alike, so the macros get 10 % each way in place of 5 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]

set core [at_mean_arrival core_clk]

# ==============================================================================
# Shim streams
# ==============================================================================

# The shim pins face the top's own ports 8 um away, so each takes the top's
# 320 ps budget plus the top's part of the path. That part is 75 ps of clock
# OCV and arrival spread, as on a hop, and a port buffer with its wire (25 ps).
set shim_inputs  [get_ports {shim_rx_ready shim_tx_valid shim_tx_data* shim_tx_am}]
set shim_outputs [get_ports {shim_rx_valid shim_rx_data* shim_rx_am shim_tx_ready}]
set_input_delay  {*}$core -max 420             $shim_inputs
set_input_delay  {*}$core -min $port_input_min $shim_inputs
set_output_delay {*}$core -max 420             $shim_outputs
set_output_delay {*}$core -min $port_output_min $shim_outputs

# ==============================================================================
# Chain, register ring and reset
# ==============================================================================

set hop_inputs  [get_ports {chain_*_in* ring_req_in* ring_rsp_in* rst_n}]
set hop_outputs [get_ports {chain_*_out* ring_req_out*}]
set ring_responses [get_ports ring_rsp_out*]
set_input_delay  {*}$core -max $hop_input_max     $hop_inputs
set_input_delay  {*}$core -min $hop_input_min     $hop_inputs
set_output_delay {*}$core -max $hop_output_max    $hop_outputs
set_output_delay {*}$core -min $hop_output_min    $hop_outputs
set_output_delay {*}$core -max $hop_output_max    $ring_responses
set_output_delay {*}$core -min $ring_response_min $ring_responses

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
