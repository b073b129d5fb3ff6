# ------------------------------------------------------------------------------
# worst_paths.tcl   Ten worst setup paths of a routed level
# ------------------------------------------------------------------------------

# A report, not a check: start, end, slack and logic depth (cells between the
# launching and capturing registers or ports) of the worst paths at SS, on the
# extracted wires of the eco stage.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

load_stage 5_eco
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $build_dir/objects/5_route.spef
}
read_constraints_after_tree

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set ends [find_timing_paths -path_delay max -corner ss -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack]

set rows {}
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set registers [list [file dirname $start] [file dirname $end]]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] > 0 && [file dirname $name] ni $registers} {
      lappend cells [file dirname $name]
    }
  }
  set depth [llength [lsort -unique $cells]]
  lappend rows [list [get_property $path_end slack] $depth $start $end]
}

# Each path group gives its own worst, so the list is cut after sorting.
puts "worst setup paths of $level at SS"
puts [format "%8s  %5s  %-48s  %s" slack depth start end]
foreach row [lrange [lsort -real -index 0 $rows] 0 $count-1] {
  lassign $row slack depth start end
  puts [format "%8.1f  %5d  %-48s  %s" $slack $depth $start $end]
}
