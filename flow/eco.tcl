# ------------------------------------------------------------------------------
# eco.tcl   Timing repair on the extracted routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/clock_pins.tcl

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
# Partition clock pins
# ------------------------------------------------------------------------------

# The tree sizes the pins' leaf buffers on placement estimates, and the routed
# wires can leave the pins further apart than their shares of the skew budget
# (cts_pin_skew). Where they do, each leaf buffer in turn takes the size that
# gives the least skew over both corners on the extracted wires, each
# corner's spread counted against its share, until a pass over the pins
# changes none. The resized buffers are then placed and routed again.
proc report_pin_arrivals {pins stage} {
  foreach corner [dict keys $::cts_pin_skew] {
    puts "eco: partition clock pins at $corner $stage: [lmap arrival [pin_arrivals $pins $corner] {format %.1f $arrival}] ps"
  }
}

proc balance_pin_drivers {pins} {
  set sized {}
  for {set pass 0} {$pass < [llength $pins]} {incr pass} {
    set changed 0
    foreach pin $pins {
      set driver [pin_driver $pin]
      set name [$driver getName]
      set best [[$driver getMaster] getName]
      set best_cost [pin_skew_cost $pins]
      set kept $best
      foreach cell $::cts_pin_buffers {
        replace_cell $name $cell
        set cost [pin_skew_cost $pins]
        if {$cost < $best_cost} {
          set best $cell
          set best_cost $cost
        }
      }
      replace_cell $name $best
      if {$best ne $kept} {
        puts [format "eco: %s takes %s for %s, skew cost %.3f" $name $best $pin $best_cost]
        incr changed
        dict set sized $name $best
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return [dict size $sized]
}

if {[info exists cts_pin_buffers]} {
  set pins [partition_clock_pins]
  report_pin_arrivals $pins routed
  if {[pin_skew_cost $pins] > 1.0} {
    global_route -start_incremental
    set sized [balance_pin_drivers $pins]
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report
    read_extracted_parasitics
    report_pin_arrivals $pins "after resizing $sized buffers"
    set report [open $timing_report a]
    puts $report [format "pins     setup %8.2f ps  hold %8.2f ps" [worst_slack -max] [worst_slack -min]]
    close $report
  }
}

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# Each round repairs on the extracted wires, routes the changed nets again and
# extracts anew. Setup repair only sizes cells, because new buffers in the
# top's strip above the slices left the incremental route with shorts. Hold
# repair pads only the ends under its margin, because padding the others took
# the setup slack of the partition inputs.
# The repair on global routes pads some inputs for more hold than the
# extracted wires ask, by up to 25 ps at FF, and those ends then miss setup
# (run 22: the slice's shim input shim_tx_data[78] missed setup by 15 ps with
# 24 ps of hold slack at FF behind eight hold buffers). On each end that
# misses setup, the hold buffers of its worst path are taken out one at a
# time, the nearest to the end first, each in a trial that is kept only if
# the end's setup slack grows, the end's hold slack stays at the margin or
# above, and the level's worst hold slack gets no worse than the margin or
# than it was. A delay cell that cannot go is tried as each faster
# cell of the ladder in turn, since one delay cell can be worth more hold at
# FF than the end has to spare (run 23: 6 ps of setup missed beside 10 ps of
# hold slack). A net that loses a buffer has no extracted wire until
# the round extracts again, which makes its hold read short, not long.

# Delay cells and the buffer, slowest first
set hold_trim_ladder {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
  BUFx2_ASAP7_75t_L}

# An end is a register pin or an output port.
proc end_slack {name property} {
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports $name]
  }
  return [get_property $end $property]
}

proc trim_hold_padding {} {
  set block [ord::get_db_block]
  # Names first: a path's pins go with a removed buffer.
  set plan {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack] {
    set buffers {}
    foreach pin [[$path_end path] pins] {
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> inst_name]} {
        set buffers [linsert $buffers 0 $inst_name]
      }
    }
    lappend plan [get_full_name [get_property $path_end endpoint]] $buffers
  }
  set removed 0
  set swapped 0
  unset_dont_use $::hold_cells
  foreach {end_pin buffers} $plan {
    foreach inst_name $buffers {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set setup_before [end_slack $end_pin slack_max]
      if {$setup_before >= 0} {
        break
      }
      set hold_floor [expr {min([worst_slack -min], $::eco_hold_margin)}]
      trial_begin
      remove_buffers [list $inst_name]
      if {[end_slack $end_pin slack_max] > $setup_before
          && [worst_slack -min] >= $hold_floor
          && [end_slack $end_pin slack_min] >= $::eco_hold_margin} {
        trial_keep
        incr removed
        continue
      }
      trial_undo
      # A delay cell that cannot go may still give way to a faster one.
      set inst [$block findInst $inst_name]
      set step [lsearch -exact $::hold_trim_ladder [[$inst getMaster] getName]]
      if {$step < 0} {
        continue
      }
      foreach master [lrange $::hold_trim_ladder [expr {$step + 1}] end] {
        trial_begin
        replace_cell $inst_name $master
        if {[end_slack $end_pin slack_max] > $setup_before
            && [worst_slack -min] >= $hold_floor
            && [end_slack $end_pin slack_min] >= $::eco_hold_margin} {
          trial_keep
          incr swapped
          break
        }
        trial_undo
      }
    }
  }
  set_dont_use $::hold_cells
  puts "eco: $removed hold buffers taken out and $swapped made faster before ends that miss setup"
  return [expr {$removed + $swapped}]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[worst_slack -max] >= 0 && [worst_slack -min] >= $eco_hold_margin} {
    break
  }
  global_route -start_incremental
  trim_hold_padding
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
  restore_port_buffers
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
