# ------------------------------------------------------------------------------
# final.tcl   Fill, netlist, parasitics and final timing
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 5_eco

# ------------------------------------------------------------------------------
# Fill and database
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_constraints_after_tree

set timing_report [stage_report 6_final_timing]
report_worst_slack -max > $timing_report
report_tns -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns -min >> $timing_report
foreach corner $corners {
  exec echo "Corner $corner" >> $timing_report
  report_checks -path_delay min_max -corner $corner -format end >> $timing_report
}
report_clock_skew >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts [exec head -4 $timing_report]
write_area_report [stage_report 6_final_area]
