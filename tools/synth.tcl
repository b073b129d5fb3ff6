# ------------------------------------------------------------------------------
# synth.tcl   Synthesis of one level with gatesyn
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

set options [dict create \
  -top      {} \
  -files    {} \
  -sdc      {} \
  -out      {} \
  -libs     {} \
  -macros   {} \
  -lefs     {} \
  -rc       {} \
  -threads  4 \
  -param    {} \
  -define   {} \
  -blackbox {} \
  -reset    {} \
]
set repeated {-param -define -blackbox -reset}

foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "synth.tcl: unknown option $name"
    exit 2
  }
  if {$name in $repeated} {
    dict lappend options $name $value
  } else {
    dict set options $name $value
  }
}
foreach name {-top -files -sdc -out -libs} {
  if {[dict get $options $name] eq {}} {
    puts stderr "synth.tcl: $name is required"
    exit 2
  }
}

set top     [dict get $options -top]
set out_dir [dict get $options -out]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first Liberty file sets the units (ps, fF), so the macros' ns views come last.
set_thread_count [dict get $options -threads]
foreach library [concat [dict get $options -libs] [dict get $options -macros]] {
  read_liberty $library
}
foreach lef [dict get $options -lefs] {
  read_lef $lef
}
if {[dict get $options -rc] ne {}} {
  flow_source [dict get $options -rc]
}

# Flip-flops only with a scan twin (DFFHQNx1 to x3 for SDFHx1 to x3), and
# DFFASRHQNx1 for the reset synchronizer. The small xp cells stay barred as in
# the platform, because their pins are hard to reach.
set barred_cells [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF*}]
foreach cell [get_lib_cells ICG*] {
  if {[get_name $cell] ne "ICGx1_ASAP7_75t_L"} {
    lappend barred_cells $cell
  }
}
set_dont_use $barred_cells

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources {}
set list_file [open [dict get $options -files]]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne {} && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file

set read_options [list -top $top]
foreach parameter [dict get $options -param] {
  lappend read_options -parameter $parameter
}
foreach macro [dict get $options -define] {
  lappend read_options -define $macro
}
foreach module [dict get $options -blackbox] {
  lappend read_options -blackbox $module
}

# Registers keep their source names and polarity, so that the sign-off RTL
# check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl {*}$read_options $sources
if {[dict get $options -reset] ne {}} {
  set_reset_inputs [dict get $options -reset]
}
link_design $top

# Clock gates stay, also those whose enable is tied high. Every one sits in
# the clock gate wrapper as u_icg.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Port delays count from the registers' mean clock arrival (at_mean_arrival),
# so the estimated clock tree must not be charged at the ports. A zero
# latency makes every clock arrive as given.
set_clock_latency 0 [all_clocks]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_netlist $out_dir/synth.v

# Partition instances lose their parameters, because the Verilog reader of
# the layout tools stops on a parameter of a cell (STA-0171).
if {[dict get $options -blackbox] ne {}} {
  set netlist_file [open $out_dir/synth.v]
  set netlist [read $netlist_file]
  close $netlist_file
  foreach module [dict get $options -blackbox] {
    regsub -all -line "^(\\s*$module) #\\(\[^;\]*?\\) (\\S+) \\(" $netlist {\1 \2 (} netlist
  }
  set netlist_file [open $out_dir/synth.v w]
  puts -nonewline $netlist_file $netlist
  close $netlist_file
}

write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results             > $out_dir/results.rpt
report_checks -path_count 20 -format full > $out_dir/checks.rpt
report_estimate            > $out_dir/estimate.rpt
report_cell_usage -flat    > $out_dir/cell_usage.rpt
report_check_types -violators > $out_dir/electrical.rpt

# Cell counts by kind and Vt. Partition instances of the top are counted apart.
set kinds {total logic buffers inverters ties flip_flops async_flip_flops clock_gates macros partitions}
foreach kind $kinds {
  set count($kind) 0
}
set thresholds {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master in [dict get $options -blackbox]} {
    incr count(partitions)
    continue
  }
  incr count(total)
  if {[get_property $cell is_macro] || [string match fakeram* $master]} {
    incr count(macros)
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    if {![info exists by_vt($vt)]} {
      set by_vt($vt) 0
      lappend thresholds $vt
    }
    incr by_vt($vt)
  }
  if {[string match ICG* $master]} {
    incr count(clock_gates)
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr count(flip_flops)
    if {[string match DFFASR* $master]} {
      incr count(async_flip_flops)
    }
  } elseif {[string match TIE* $master]} {
    incr count(ties)
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffers)
  } else {
    if {[get_property $cell is_inverter]} {
      incr count(inverters)
    }
    incr count(logic)
  }
}

# Worst slack of the layout estimate, which the run's FLOW-040 note gives too
set estimated_slack {}
set estimate_file [open $out_dir/estimate.rpt]
foreach line [split [read $estimate_file] "\n"] {
  if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} {
    if {$estimated_slack eq {} || $slack < $estimated_slack} {
      set estimated_slack $slack
    }
  }
}
close $estimate_file

set area {}
set results_file [open $out_dir/results.rpt]
regexp -line {^area ([0-9.]+)$} [read $results_file] -> area
close $results_file

set report [open $out_dir/counts.rpt w]
puts $report [format "%-24s %s" design $top]
puts $report [format "%-24s %s" parameters [join [dict get $options -param] " "]]
puts $report [format "%-24s %s" defines [join [dict get $options -define] " "]]
puts $report [format "%-24s %s" estimated_slack_ps $estimated_slack]
puts $report [format "%-24s %.1f" ideal_slack_ps [worst_slack -max]]
puts $report [format "%-24s %.1f" ideal_negative_ps [total_negative_slack -max]]
puts $report [format "%-24s %s" area_um2 $area]
foreach kind $kinds {
  puts $report [format "%-24s %d" $kind $count($kind)]
}
set standard_cells [expr {$count(total) - $count(macros)}]
foreach vt [lsort $thresholds] {
  set share [expr {$standard_cells > 0 ? 100.0 * $by_vt($vt) / $standard_cells : 0.0}]
  puts $report [format "%-24s %d (%.1f %%)" cells_$vt $by_vt($vt) $share]
}
close $report
