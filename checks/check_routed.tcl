# ------------------------------------------------------------------------------
# check_routed.tcl   Routed level against the CI gates
# ------------------------------------------------------------------------------

# The flow folder and the list of open items can be copies, as FLOW and
# PENDING, so that a broken input can be tried without touching the real ones.
set checks_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $checks_dir/../flow]
if {[info exists ::env(FLOW)] && $::env(FLOW) ne ""} {
  set flow_dir [file normalize $::env(FLOW)]
}

set pending_file [file normalize $checks_dir/../signoff/pending]
if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
  set pending_file [file normalize $::env(PENDING)]
}

# Fault lists of the checks go beside the log.
set check_reports [file normalize $checks_dir/../build/checks_gates]
if {[info exists ::env(ROUTED_CHECK_DIR)] && $::env(ROUTED_CHECK_DIR) ne ""} {
  set check_reports [file normalize $::env(ROUTED_CHECK_DIR)]
}
file mkdir $check_reports

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set passed 0
set failed 0

# A check's body returns its value, and a reason when the gate is missed.
# A body that stops on an error fails the check.
proc check {name body} {
  set code [catch {uplevel #0 $body} outcome]
  if {$code == 1} {
    puts "FAIL $name - cannot run: [lindex [split $outcome \n] 0]"
    incr ::failed
    return
  }
  lassign $outcome value reason
  if {$reason eq ""} {
    puts "PASS $name $value"
    incr ::passed
  } else {
    puts "FAIL $name $value $reason"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Whether the list of open items holds LEVEL:CHECK or a pattern over it
proc pending {check} {
  if {![file exists $::pending_file]} {
    return 0
  }
  foreach line [split [exec cat $::pending_file] "\n"] {
    set key [lindex [string trim $line] 0]
    if {$key eq "" || [string match "#*" $key]} {
      continue
    }
    lassign [split $key :] name listed
    if {$listed eq $check && [string match $name $::level]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Routed design, parasitics and constraints
# ------------------------------------------------------------------------------

# The parasitics are extracted from the routed metal with the final stage's
# rules. The SDC is read after them, because its port delays count from the
# tree.
set sdc_output ""
if {[catch {
  source $flow_dir/load.tcl
  set routed_db $build_dir/5_eco.odb
  if {![file exists $routed_db]} {
    error "no routed database $routed_db"
  }
  read_libraries
  read_db $routed_db
  read_wire_values
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  tee -variable sdc_output {read_constraints_after_tree}
} message]} {
  puts "FAIL load - [lindex [split $message \n] 0]"
  incr failed
  finish
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

check sdc_matches {
  set misses [regexp -all -inline -line {^.*(?:not found|no match|matches nothing|matched nothing).*$} $sdc_output]
  if {[llength $misses] > 0} {
    return [list [llength $misses] "constraints that match nothing, such as [string trim [lindex $misses 0]]"]
  }
  list 0
}

# An input that drives nothing ends no path, but the timer still lists it as
# an unconstrained endpoint. Such inputs are the structure check's business
# (unread_input), so they are named here and not counted.
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

check constrained {
  tee -variable setup_output {check_setup -verbose}
  set groups {}
  set unread {}
  foreach line [split $setup_output \n] {
    if {[regexp {[Ww]arning} $line]} {
      lappend groups [list $line {}]
    } elseif {[string trim $line] ne "" && [llength $groups] > 0} {
      set name [string trim $line]
      if {[unread_input $name]} {
        lappend unread $name
      } else {
        lset groups end 1 [concat [lindex $groups end 1] [list $name]]
      }
    }
  }
  set warnings {}
  foreach group $groups {
    lassign $group line names
    if {[llength $names] > 0 || ![regexp {unconstrained endpoints} $line]} {
      lappend warnings "[string trim $line] [lrange $names 0 2]"
    }
  }
  if {[llength $warnings] > 0} {
    return [list [llength $warnings] [lindex $warnings 0]]
  }
  if {[llength $unread] > 0} {
    return [list "0, unread inputs left to the structure check: [join [lsort $unread] { }]"]
  }
  list 0
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------

check placement {
  set report $check_reports/placement_$level.rpt
  file delete $report
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    return [list - "faults ([lindex [split $message \n] 0]), see $report"]
  }
  list clean
}

# Whether a box lies inside an outline, which is a rectangle {x0 y0 x1 y1} or
# a rectilinear polygon {x y ...}. Each band between two of the outline's y
# values is open where a vertical edge crosses it, up to the next one.
proc inside_outline {box outline} {
  lassign $box x0 y0 x1 y1
  if {[llength $outline] == 4} {
    lassign $outline left bottom right top
    set outline [list $left $bottom $right $bottom $right $top $left $top]
  }
  set count [expr {[llength $outline] / 2}]
  set verticals {}
  set ys {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $outline [expr {2 * $i}] end] ax ay
    lassign [lrange $outline [expr {2 * (($i + 1) % $count)}] end] bx by
    lappend ys $ay
    if {$ax == $bx} {
      lappend verticals [list $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
    }
  }
  set ys [lsort -integer -unique $ys]
  if {$y0 < [lindex $ys 0] || $y1 > [lindex $ys end]} {
    return 0
  }
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    if {$high <= $y0 || $low >= $y1} {
      continue
    }
    set middle [expr {($low + $high) / 2.0}]
    set xs [lsort -integer [lmap edge $verticals {
      lassign $edge x bottom top
      if {$bottom < $middle && $middle < $top} {set x} else continue
    }]]
    set within 0
    foreach {left right} $xs {
      if {$x0 >= $left && $x1 <= $right} {
        set within 1
      }
    }
    if {!$within} {
      return 0
    }
  }
  return 1
}

# Macros are the kit's SRAMs in a partition and the partitions at the top.
# The database holds the core as a box only, so the die's outline stands in
# for the notch of an L-shaped level.
check macros {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set die [concat {*}[[$block getDieAreaPolygon] getPoints]]
  set boxes {}
  set misses {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $box x0 y0 x1 y1
    if {![$inst isPlaced]} {
      lappend misses "$name is not placed"
    } elseif {![inside_outline $box $core] || ![inside_outline $box $die]} {
      lappend misses "$name outside the core"
    } elseif {$x0 % $grid != 0 || $y0 % $grid != 0} {
      lappend misses "$name off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {min($x1, $ox1) > max($x0, $ox0) && min($y1, $oy1) > max($y0, $oy0)} {
        lappend misses "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name {*}$box]
  }
  set value "[expr {[llength $boxes] - [llength $misses]}]/[llength $boxes]"
  if {[llength $misses] > 0} {
    return [list $value "illegal macros ([llength $misses]), such as [lindex $misses 0]"]
  }
  list $value
}

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------

check supply_pins {
  set pins 0
  set misses {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend misses "[$inst getName] [[$iterm getMTerm] getName]"
      }
    }
  }
  set value "[expr {$pins - [llength $misses]}]/$pins"
  if {[llength $misses] > 0} {
    return [list $value "supply pins off their net ([llength $misses]), such as [lindex $misses 0]"]
  }
  list $value
}

foreach supply {VDD VSS} {
  check power_grid_$supply {
    set report $check_reports/grid_${supply}_$level.rpt
    file delete $report
    if {[catch {check_power_grid -net $supply -error_file $report} message]} {
      return [list - "unconnected shapes or pins ([lindex [split $message \n] 0]), see $report"]
    }
    list clean
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A net with global guides but no wire counts as unrouted too.
check routed_nets {
  set nets 0
  set misses {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend misses [$net getName]
    }
  }
  set value "[expr {$nets - [llength $misses]}]/$nets"
  if {[llength $misses] > 0} {
    return [list $value "nets without wires ([llength $misses]), such as [lindex $misses 0]"]
  }
  list $value
}

# Markers on pins of the die's inner edges are counted apart, as in the route
# and ECO stages, because sign-off's own check of the layout does not raise them.
check router_markers {
  set drc_report [stage_report 5_eco_drc]
  if {![file exists $drc_report]} {
    error "no router report $drc_report"
  }
  set edges [inner_edges]
  set near 0.002
  set counted 0
  set set_aside 0
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
      {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} \
      [exec cat $drc_report]] {
    set on_edge 0
    if {[string match *obstruction* $sources]} {
      foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        set inside [expr {$x0 >= $ex0 - $near && $x1 <= $ex1 + $near
          && $y0 >= $ey0 - $near && $y1 <= $ey1 + $near}]
        set vertical_edge [expr {$ex0 == $ex1 && (abs($x0 - $ex0) <= $near || abs($x1 - $ex0) <= $near)}]
        set horizontal_edge [expr {$ey0 == $ey1 && (abs($y0 - $ey0) <= $near || abs($y1 - $ey0) <= $near)}]
        if {$inside && ($vertical_edge || $horizontal_edge)} {
          set on_edge 1
        }
      }
    }
    if {$on_edge} {
      incr set_aside
    } else {
      incr counted
    }
  }
  set value "$counted ($set_aside on inner edges)"
  if {$counted > 0} {
    if {[pending routing]} {
      return [list "$value, listed in pending"]
    }
    return [list $value "router markers, see $drc_report"]
  }
  list $value
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# The flow's corners are the slow one first, then the fast one.
foreach {name delay corner} [list setup_slack max [lindex $corners 0] hold_slack min [lindex $corners end]] {
  check $name {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no timed paths at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    set value [format "%.1fps@%s" $slack $corner]
    if {$slack < 0} {
      if {[pending slack]} {
        return [list "$value, listed in pending"]
      }
      return [list $value "negative"]
    }
    list $value
  }
}

finish
