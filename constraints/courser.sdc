# ------------------------------------------------------------------------------
# courser.sdc   Top level constraints, functional timing
# ------------------------------------------------------------------------------

# scan_en and test_mode stay free here, so that the flow also repairs the
# shift paths through clock gates. courser_func.sdc holds them at 0.

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period  709.2 [get_ports core_clk]
create_clock -name fab_clk  -period 2000.0 [get_ports fab_clk]

source [file join [file dirname [info script]] common.sdc]

# ==============================================================================
# core_clk interfaces
# ==============================================================================

set core [at_mean_arrival core_clk]

# Decoder and encoder
set notch_inputs  [get_ports {dec_* enc_ready}]
set notch_outputs [get_ports {enc_valid enc_data* enc_am*}]
set_input_delay  {*}$core -max 250 $notch_inputs
set_input_delay  {*}$core -min   0 $notch_inputs
set_output_delay {*}$core -max 250 $notch_outputs
set_output_delay {*}$core -min   0 $notch_outputs

# Shim streams
set shim_inputs  [get_ports {shim_rx*_ready shim_tx*_valid shim_tx*_data* shim_tx*_am}]
set shim_outputs [get_ports {shim_rx*_valid shim_rx*_data* shim_rx*_am shim_tx*_ready}]
set_input_delay  {*}$core -max 320 $shim_inputs
set_input_delay  {*}$core -min   0 $shim_inputs
set_output_delay {*}$core -max 320 $shim_outputs
set_output_delay {*}$core -min   0 $shim_outputs

# Test
# The scan ports carry no functional data. They take the tester's 25 % of the
# period in this mode too, so that nothing is left unconstrained before or
# after the chains are stitched.
# The top's own chains take scan ports 0 to 3 in the order of their clocks'
# names, so chain 3 holds the fab_clk flip-flops and its ports count from
# fab_clk below. Every other chain is on core_clk.
set fabric_chain 3
set core_scan_inputs  {}
set core_scan_outputs {}
for {set index 0} {$index < 68} {incr index} {
  if {$index != $fabric_chain} {
    lappend core_scan_inputs  "scan_in\[$index\]"
    lappend core_scan_outputs "scan_out\[$index\]"
  }
}
set test_inputs  [get_ports [concat {scan_en test_mode} $core_scan_inputs]]
set test_outputs [get_ports $core_scan_outputs]
set test_share   [expr {0.25 * 709.2}]
set_input_delay  {*}$core -max $test_share $test_inputs
set_input_delay  {*}$core -min 0           $test_inputs
set_output_delay {*}$core -max $test_share $test_outputs
set_output_delay {*}$core -min 0           $test_outputs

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

# Core reset
# core_rst_n is asynchronous and reaches only the reset synchronizer, which
# takes its release. One core period bounds its wire in place of a budget, and
# its removal is not timed.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 709.2 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ==============================================================================
# fab_clk interfaces
# ==============================================================================

set fabric [at_mean_arrival fab_clk]

# AHB-Lite and fabric reset
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready fab_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric -max 1100 $ahb_inputs
set_input_delay  {*}$fabric -min    0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min    0 $ahb_outputs

# Scan chain 3
set fabric_test_inputs  [get_ports "scan_in\[$fabric_chain\]"]
set fabric_test_outputs [get_ports "scan_out\[$fabric_chain\]"]
set fabric_test_share   [expr {0.25 * 2000.0}]
set_input_delay  {*}$fabric -max $fabric_test_share $fabric_test_inputs
set_input_delay  {*}$fabric -min 0                  $fabric_test_inputs
set_output_delay {*}$fabric -max $fabric_test_share $fabric_test_outputs
set_output_delay {*}$fabric -min 0                  $fabric_test_outputs
if {[info exists ::layout_flow]} {
  set_false_path -setup -from $fabric_test_inputs
  set_false_path -setup -to $fabric_test_outputs
}

# ==============================================================================
# Crossing between fab_clk and core_clk
# ==============================================================================

# The register bridge crosses. Its request, acknowledge and reset-state lines pass
# two-stage synchronizers, and its held address, write data and read data are
# copied on a synchronized edge, two or more cycles of the capturing clock after
# the line toggles. One core period bounds every path between the clocks, so a
# held bit settles a full period before it can be copied.
set_max_delay 709.2 -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_max_delay 709.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]

# The clocks have no phase relation, so hold between them means nothing.
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
