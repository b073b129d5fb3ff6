# ------------------------------------------------------------------------------
# place.tcl   Placement, scan stitching and timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/scan.tcl

load_stage 1_floorplan
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A level may cap the density of cells over the corner above its SRAM column
# during global placement, for one revision (settings). The cap is lifted
# afterwards, because the fixed end caps under it would fail the placement
# check.
set corner_blockage {}
if {[info exists corner_max_density] && [dict exists $corner_max_density $revision]} {
  set corner_blockage [create_blockage -region [column_corner] \
    -max_density [dict get $corner_max_density $revision]]
  puts "place: corner [column_corner] um held to [dict get $corner_max_density $revision] % of cells"
}
global_placement -timing_driven -density $place_density
if {$corner_blockage ne ""} {
  odb::dbBlockage_destroy $corner_blockage
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains $scan_chains scan_in scan_out $scan_no_end

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that the level's timing
# views see one known cell behind each pin. At the top a port that meets
# only a partition pin gets one too, which sign-off's electrical check asks
# for.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# Every tied input gets a tie cell of its own next to it. At the top one tie
# otherwise feeds a whole slot of a slice across the channels.
repair_tie_fanout -separation 0.5

estimate_parasitics -placement
repair_design
clear_read_band
detailed_placement

estimate_parasitics -placement
repair_timing -setup
clear_read_band
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report [stage_report 2_place_timing]
report_worst_slack -max > $timing_report
report_tns -max >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -corner ss -format end -slack_max 0 -group_path_count 1000 \
  > [stage_report 2_place_violators]
puts [exec head -2 $timing_report]
write_area_report [stage_report 2_place_area]

save_stage 2_place

# ------------------------------------------------------------------------------
# Supply drop estimate
# ------------------------------------------------------------------------------

# Static drop at SS, with macros at their planned power and an input activity
# of 0.2, as a check of the straps. Sign-off judges the drop at the workload's
# activity.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_w $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power_w $master]
  }
}
set_power_activity -input -activity 0.2
set drop_report [open [stage_report 2_place_drop] w]
foreach net {VDD VSS} {
  set voltages $report_dir/2_place_drop_$net.csv
  analyze_power_grid -net $net -corner ss -voltage_file $voltages
  set worst 0.0
  foreach line [lrange [split [string trim [exec cat $voltages]] "\n"] 1 end] {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_ss - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  puts $drop_report [format "%-4s worst drop %6.2f mV  %5.2f %% of %.2f V" $net \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply_ss}] $supply_ss]
}
close $drop_report
puts [exec cat [stage_report 2_place_drop]]

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

draw_picture 2_place
