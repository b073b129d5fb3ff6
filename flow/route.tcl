# ------------------------------------------------------------------------------
# route.tcl   Global route, repair on routes, detailed route
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 3_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints_after_tree

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file [stage_report 4_groute_congestion]
write_db $build_dir/4_groute.odb

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
repair_hold $route_hold_margin {*}$route_hold_options

# Some inputs end with more hold buffers than the routed clock needs, and
# miss setup for them (one chain input of the slice kept 41 ps of hold slack
# at FF and missed setup by 10 ps). A second round of setup repair wins part
# of that back, and hold is repaired once more.
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
repair_hold $route_hold_margin {*}$route_hold_options

detailed_placement
check_placement
global_route -congestion_report_file [stage_report 4_groute_congestion]

estimate_parasitics -global_routing
set timing_report [stage_report 4_groute_timing]
report_worst_slack -max > $timing_report
report_tns -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns -min >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
puts [exec head -4 $timing_report]
save_stage 4_groute

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report [stage_report 5_route_drc]
detailed_route -output_drc $drc_report
save_stage 5_route
draw_picture 5_route

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

check_router_markers $drc_report
