# ------------------------------------------------------------------------------
# abstract.tcl   Partition LEF and timing views for the top
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage 6_final
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# ------------------------------------------------------------------------------
# LEF, then one session per corner
# ------------------------------------------------------------------------------

# Each corner's view is written in a session that has loaded that corner
# alone. With both loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the top.
proc write_lef_and_views {} {
  read_db $::build_dir/$::stage.odb
  write_abstract_lef -bloat_occupied_layers $::abstract_dir/$::level.lef
  # The typical view serves sign-off's typical corner at the top.
  foreach corner [concat $::corners tt] {
    exec env ABSTRACT_CORNER=$corner [info nameofexecutable] -exit -no_init -no_splash \
      -threads $::threads $::flow_dir/abstract.tcl >& $::build_dir/logs/abstract_$corner.log
  }
}

# The view is written without the SDC's driving cells, because the model
# would count the clock port's driver into every arc.
proc write_corner_view {corner} {
  define_corners $corner
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  read_db $::build_dir/$::stage.odb

  read_wire_values
  if {[file exists $::build_dir/$::stage.spef]} {
    read_spef -corner $corner $::build_dir/$::stage.spef
    set ::clock_tree_built 1
  } else {
    estimate_parasitics -placement
  }
  set ::env(SDC_WITHOUT_DRIVERS) 1
  read_constraints
  if {[file exists $::build_dir/$::stage.spef]} {
    set_propagated_clock [all_clocks]
  }
  write_timing_model -corner $corner -library_name ${::level}_$corner \
    -cell_name $::top_module $::abstract_dir/${::level}_$corner.lib

  # Mean latency of the registers, which the top's tree balances against
  set latency [open $::abstract_dir/${::level}_${corner}_latency.txt w]
  puts $latency [format %.2f [mean_clock_arrival core_clk]]
  close $latency
}

if {[info exists ::env(ABSTRACT_CORNER)]} {
  write_corner_view $::env(ABSTRACT_CORNER)
} else {
  write_lef_and_views
}
