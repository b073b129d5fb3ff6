# ------------------------------------------------------------------------------
# eco.tcl   Timing repair on the extracted routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 5_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The estimates on global routes are off by up to 25 ps of hold at FF on the
# partition inputs, in both directions, so the last repair reads the
# extracted wires.
set spef $build_dir/objects/5_route.spef
file mkdir [file dirname $spef]

proc read_extracted_parasitics {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::spef
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}

read_extracted_parasitics
read_constraints_after_tree

set timing_report [stage_report 5_eco_timing]
set report [open $timing_report w]
puts $report [format "route    setup %8.2f ps  hold %8.2f ps" [worst_slack -max] [worst_slack -min]]
close $report

# ------------------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------------------

# At the top a tie far from its partition pin can exceed the pin's slew
# limit on the extracted wire, since the channels beside the slices have no
# rows.
set drc_report [stage_report 5_eco_drc]
file copy -force [stage_report 5_route_drc] $drc_report
if {[info exists eco_repair_design] && $eco_repair_design} {
  global_route -start_incremental
  repair_design
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report
  read_extracted_parasitics
}

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# Each round repairs on the extracted wires, routes the changed nets again and
# extracts anew. Setup repair only sizes cells, because new buffers in the
# top's strip above the slices left the incremental route with shorts. Hold
# repair pads only the ends under its margin, because padding the others took
# the setup slack of the partition inputs.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[worst_slack -max] >= 0 && [worst_slack -min] >= $eco_hold_margin} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only \
    -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
  clear_read_band
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report

  read_extracted_parasitics
  set report [open $timing_report a]
  puts $report [format "round %d  setup %8.2f ps  hold %8.2f ps" $round [worst_slack -max] [worst_slack -min]]
  close $report
}

set report [open $timing_report a]
puts $report [format "final    setup %8.2f ps  hold %8.2f ps" [worst_slack -max] [worst_slack -min]]
close $report
report_tns -max >> $timing_report
report_tns -min >> $timing_report
foreach corner $corners {
  exec echo "Corner $corner" >> $timing_report
  report_checks -path_delay min_max -corner $corner -format end >> $timing_report
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $timing_report
puts [exec head -2 $timing_report]

save_stage 5_eco

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

check_router_markers $drc_report
