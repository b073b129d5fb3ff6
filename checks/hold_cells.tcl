# ------------------------------------------------------------------------------
# hold_cells.tcl   Hold buffers of a level by the class of the end they pad
# ------------------------------------------------------------------------------

# A hold buffer is an instance that hold repair named hold<N>. It pads the
# port at the end of its chain of single-input buffers: the input that
# drives it, or the output that it drives. Any other pads the ends that its
# output reaches through buffers: a scan flip-flop's SI pin (scan shift
# link), an SRAM pin, a clock gate's enable, a partition pin at the top, or
# another register pin (functional).
#
# For each class the report gives the buffers, their area, the stage that
# put them in (the first of the stage databases that holds an instance of
# that name), and the hold slack that the padded ends keep on the routed
# layout with its extracted wires, at FF unless HOLD_CORNER names another
# corner. A buffer's end is the worst of the ends it reaches. Surplus
# counts, end by end, the buffers that could go, the slowest first, while
# the end's slack stays at the margin or above, each buffer's delay read at
# the same corner; buffers that pad several ends count only at their worst
# end. It is an estimate: a removed buffer changes its neighbours' load and
# wire.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set stage  [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $eco_hold_margin}]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "ff"}]
if {$corner ni $corners} {
  error "HOLD_CORNER is one of $corners, not $corner"
}

# Timing of one corner, FF unless HOLD_CORNER names another
set corners [list $corner]
load_stage $stage
set spef $build_dir/$stage.spef
if {![file exists $spef]} {
  error "no extracted wires for $stage ($spef)"
}
read_spef -corner $corner $spef
read_constraints_after_tree

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  regexp {^(HB|BUF)} [[$inst getMaster] getName]
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return ""
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc bus_of {name} {
  regsub {\[\d+\]$} $name {} bus
  return $bus
}

# Port upstream through buffers, or ""
proc source_port {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set net [[input_term $inst] getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [bus_of [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# Port downstream through buffers with a single load, or ""
proc sink_port {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set net [[output_term $inst] getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [bus_of [$bterm getName]]
      }
    }
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
      return ""
    }
    set inst [lindex $loads 0]
  }
  return ""
}

# End pins downstream through buffers, as inst/pin names with their class
proc end_pins {inst} {
  set ends {}
  set queue [list $inst]
  set seen 0
  while {[llength $queue] > 0 && $seen < 4096} {
    set queue [lassign $queue current]
    incr seen
    set net [[output_term $current] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [$bterm getName] port
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      set master [[$load getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {^(HB|BUF)} $master]} {
        lappend queue $load
        continue
      }
      if {[string match fakeram7_* $master]} {
        set class "SRAM pin"
      } elseif {[string match ICG* $master]} {
        set class "clock gate enable"
      } elseif {[string match courser_* $master]} {
        set class "partition pin [bus_of $pin]"
      } elseif {$pin eq "SI"} {
        set class "scan shift link"
      } else {
        set class "functional"
      }
      lappend ends [$load getName]/$pin $class
    }
  }
  return $ends
}

proc end_hold_slack {name} {
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports $name]
  }
  return [get_property $end slack_min]
}

# Least early arrival of a pin, rise or fall
proc early_arrival {pin} {
  tee -quiet -variable text [list report_arrival -scene $::corner -digits 3 [get_pins $pin]]
  set least ""
  foreach {all early} [regexp -all -inline {[rf] (-?[0-9.]+):} $text] {
    if {$least eq "" || $early < $least} {
      set least $early
    }
  }
  if {$least eq ""} {
    error "no arrival at $pin: $text"
  }
  return $least
}

# Stage that put each buffer in, from the stage databases' DEFs
set stage_names {}
foreach {label file} {place 2_place cts 3_cts route 5_route eco 5_eco} {
  set path $build_dir/$file.def
  if {![file exists $path]} {
    error "no $file.def to date the hold buffers"
  }
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*- (hold[0-9]+) } $line -> name] && ![dict exists $stage_names $name]} {
      dict set stage_names $name $label
    }
  }
  close $handle
  if {$file eq $stage} {
    break
  }
}

# Class, stage, area and end of every hold buffer
set buffers {}
set end_slack {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set born [expr {[dict exists $stage_names $name] ? [dict get $stage_names $name] : "final"}]
  set port [source_port $inst]
  if {$port ne ""} {
    set class "in $port"
  } else {
    set port [sink_port $inst]
    set class [expr {$port ne "" ? "out $port" : ""}]
  }
  set worst ""
  set worst_class ""
  foreach {end end_class} [end_pins $inst] {
    if {![dict exists $end_slack $end]} {
      dict set end_slack $end [end_hold_slack $end]
    }
    set slack [dict get $end_slack $end]
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $end
      set worst_slack $slack
      set worst_class $end_class
    }
  }
  if {$worst eq ""} {
    error "hold buffer $name reaches no end"
  }
  if {$class eq ""} {
    set class $worst_class
  }
  set out_pin $name/[[[output_term $inst] getMTerm] getName]
  set in_pin $name/[[[input_term $inst] getMTerm] getName]
  set delay [expr {[early_arrival $out_pin] - [early_arrival $in_pin]}]
  dict set buffers $name [list $class $born $area $worst $delay]
}

# Surplus, end by end
set by_end {}
dict for {name info} $buffers {
  dict lappend by_end [lindex $info 3] $name
}
set surplus {}
dict for {end names} $by_end {
  set room [expr {[dict get $end_slack $end] - $margin}]
  set names [lsort -command [list apply {{buffers a b} {
    expr {[lindex [dict get $buffers $b] 4] > [lindex [dict get $buffers $a] 4] ? 1 : -1}
  }} $buffers] $names]
  foreach name $names {
    set delay [lindex [dict get $buffers $name] 4]
    if {$delay <= $room} {
      dict set surplus $name 1
      set room [expr {$room - $delay}]
    }
  }
}

# Table by class
set rows {}
set total_count 0
set total_area 0.0
set total_surplus 0
set total_surplus_area 0.0
dict for {name info} $buffers {
  lassign $info class born area end delay
  if {![dict exists $rows $class]} {
    dict set rows $class [dict create count 0 area 0.0 place 0 cts 0 route 0 eco 0 final 0 \
      surplus 0 surplus_area 0.0 slacks {}]
  }
  set row [dict get $rows $class]
  dict incr row count
  dict set row area [expr {[dict get $row area] + $area}]
  dict incr row $born
  if {[dict exists $surplus $name]} {
    dict incr row surplus
    dict set row surplus_area [expr {[dict get $row surplus_area] + $area}]
    incr total_surplus
    set total_surplus_area [expr {$total_surplus_area + $area}]
  }
  set slacks [dict get $row slacks]
  dict set slacks $end [dict get $end_slack $end]
  dict set row slacks $slacks
  dict set rows $class $row
  incr total_count
  set total_area [expr {$total_area + $area}]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

puts "hold buffers of $level ($revision) at $stage, hold at $corner: $total_count, [format %.1f $total_area] um2,\
  surplus $total_surplus ([format %.1f $total_surplus_area] um2) above a $margin ps margin"
puts [format "  %-34s %6s %8s %6s %6s %6s %6s %6s %8s %8s %8s %9s" class buffers um2 place cts route eco \
  ends "min ps" "med ps" surplus "sur. um2"]
foreach class [lsort [dict keys $rows]] {
  set row [dict get $rows $class]
  set slacks [dict values [dict get $row slacks]]
  puts [format "  %-34s %6d %8.1f %6d %6d %6d %6d %6d %8.1f %8.1f %8d %9.1f" $class \
    [dict get $row count] [dict get $row area] [dict get $row place] [dict get $row cts] \
    [dict get $row route] [dict get $row eco] [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [median $slacks] [dict get $row surplus] [dict get $row surplus_area]]
  if {[dict get $row final] > 0} {
    puts "    [dict get $row final] of them in no stage database before $stage"
  }
}
