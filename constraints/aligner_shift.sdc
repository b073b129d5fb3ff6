# ------------------------------------------------------------------------------
# aligner_shift.sdc   Aligner partition constraints, scan shift mode
# ------------------------------------------------------------------------------

# Scan shift holds the scan enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] boundary.sdc]

# ==============================================================================
# Ports
# ==============================================================================

# Tester budget, 25 % of the period, with the hold margin of any hop
set core         [at_mean_arrival core_clk]
set tester_share [expr {0.25 * 10000}]
set_input_delay  {*}$core -max $tester_share   [all_inputs -no_clocks]
set_input_delay  {*}$core -min $hop_input_min  [all_inputs -no_clocks]
set_output_delay {*}$core -max $tester_share   [all_outputs]
set_output_delay {*}$core -min $hop_output_min [all_outputs]

# The hops into the aligner are repaired by their senders in this mode too.
set sent_inputs [get_ports {spine_tx_in* spine_tx_count_in* ring_req_in* ring_rsp_in* rst_n}]
set_input_delay  {*}$core -min $aligner_input_min $sent_inputs
