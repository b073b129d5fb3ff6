# ------------------------------------------------------------------------------
# courser_shift.sdc   Top level constraints, scan shift mode
# ------------------------------------------------------------------------------

# Scan shift holds the scan enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Clocks
# ==============================================================================

# The tester shifts both clocks at 100 MHz from one source, so the two are
# timed together in this mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]

source [file join [file dirname [info script]] common.sdc]

# ==============================================================================
# Ports
# ==============================================================================

# Tester budget, 25 % of the period
set tester_share [expr {0.25 * 10000}]

# The top's own chains take scan ports 0 to 3 in the order of their clocks'
# names, so the fab_clk flops form chain 3 and every other chain is on
# core_clk.
set fabric_chain 3
set core_scan_inputs  {}
set core_scan_outputs {}
for {set index 0} {$index < 68} {incr index} {
  if {$index != $fabric_chain} {
    lappend core_scan_inputs  "scan_in\[$index\]"
    lappend core_scan_outputs "scan_out\[$index\]"
  }
}

# core_clk ports
set core         [at_mean_arrival core_clk]
set core_inputs  [get_ports [concat {dec_* enc_ready shim_rx*_ready shim_tx*_valid shim_tx*_data* shim_tx*_am scan_en test_mode} $core_scan_inputs]]
set core_outputs [get_ports [concat {enc_valid enc_data* enc_am* shim_rx*_valid shim_rx*_data* shim_rx*_am shim_tx*_ready} $core_scan_outputs]]
set_input_delay  {*}$core -max $tester_share $core_inputs
set_input_delay  {*}$core -min 0             $core_inputs
set_output_delay {*}$core -max $tester_share $core_outputs
set_output_delay {*}$core -min 0             $core_outputs

# fab_clk ports
set fabric      [at_mean_arrival fab_clk]
set ahb_inputs  [get_ports [list ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready fab_rst_n "scan_in\[$fabric_chain\]"]]
set ahb_outputs [get_ports [list ahb_hreadyout ahb_hresp ahb_hrdata* "scan_out\[$fabric_chain\]"]]
set_input_delay  {*}$fabric -max $tester_share $ahb_inputs
set_input_delay  {*}$fabric -min 0             $ahb_inputs
set_output_delay {*}$fabric -max $tester_share $ahb_outputs
set_output_delay {*}$fabric -min 0             $ahb_outputs

# Core reset
# core_rst_n is asynchronous and reaches only the reset synchronizer, which
# takes its release. One core period bounds its wire in place of a budget, and
# its removal is not timed.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 709.2 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ==============================================================================
# Crossing between fab_clk and core_clk
# ==============================================================================

# Functional paths between the clocks end at D pins that the held scan enable
# deselects, yet the timer still checks them. Their hold is waived, while a
# chain's step between the clocks, into an SI pin, stays fully timed.
set fabric_d_pins [get_pins -of_objects [all_registers -cells -clock fab_clk]  -filter "name == D"]
set core_d_pins   [get_pins -of_objects [all_registers -cells -clock core_clk] -filter "name == D"]
set_false_path -hold -from [get_clocks fab_clk]  -to $core_d_pins
set_false_path -hold -from [get_clocks core_clk] -to $fabric_d_pins
