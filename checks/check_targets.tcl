# ------------------------------------------------------------------------------
# check_targets.tcl   Final layouts against the design targets
# ------------------------------------------------------------------------------

# The flow folder can be a copy, as FLOW, and TARGET_SETTINGS names a file
# that is read after the targets below, so that a changed bound can be tried
# without touching either.
set checks_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $checks_dir/../flow]
if {[info exists ::env(FLOW)] && $::env(FLOW) ne ""} {
  set flow_dir [file normalize $::env(FLOW)]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Empty for the layout checks, ss or ff for the clock check of the top
set corner [string tolower [setting TARGETS_CORNER ""]]

set check_reports [file normalize [setting TARGETS_REPORT_DIR $checks_dir/../build/checks_targets]]
file mkdir $check_reports

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Courser-FXT Design Specification, sections 5 and 6, and for the clock pins
# the Courser-FXT Architecture, section 8. The slice's ceiling is the final
# revision's, because its outline is sized for that logic.
set target_utilization  {slice 64.0 aligner 60.0}
set target_slvt_share   28.0
set target_channel      12.0
set target_ir_drop      3.0
set target_ir_share     {courser 2.5 aligner 0.5 slice 0.5}

# Skew among the partitions' clock pins at the top
#
# The partitions' trees are built to one common insertion target, so a
# partition's mean register arrival is its pin's arrival plus that target
# plus its own tree's miss of it. The boundary budget allows 20 ps at SS and
# 10 ps at FF between the mean arrivals of two levels. Half of that goes to
# the pins and half stays for the trees' misses, which the abstracts do not
# show.
set target_clock_skew   {ss 10.0 ff 5.0}

set partition_clock     core_clk
set partition_clock_pin core_clk

if {[info exists ::env(TARGET_SETTINGS)] && $::env(TARGET_SETTINGS) ne ""} {
  source $::env(TARGET_SETTINGS)
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set passed 0
set failed 0

# A check's body returns its value, and a reason when the target is missed.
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

proc note {line} {
  puts "NOTE $line"
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# ------------------------------------------------------------------------------
# Settings and final database
# ------------------------------------------------------------------------------

# The clock check reads one corner's Liberty alone, because with both corners
# loaded the latencies of the two mix.
if {[catch {
  source $flow_dir/load.tcl
  set final_db $build_dir/6_final.odb
  if {![file exists $final_db]} {
    error "no final database $final_db"
  }
  if {$corner ne ""} {
    if {$corner ni $corners || [llength $partitions] == 0} {
      error "the clock check runs at the top, at one of $corners"
    }
    set final_spef $build_dir/6_final.spef
    set sdc_file $constraints_dir/${level}_func.sdc
    foreach file [concat [corner_libraries $corner] [lmap part $partitions {partition_lib $part $corner}] \
        $final_spef $sdc_file] {
      if {![file exists $file]} {
        error "no file $file"
      }
    }
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
    foreach part $partitions {
      read_liberty [partition_lib $part $corner]
    }
  }
  read_db $final_db

  # The parasitics go in before the SDC, whose port delays count from the tree.
  if {$corner ne ""} {
    read_spef $final_spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
  }
} message]} {
  puts "FAIL load - [lindex [split $message \n] 0]"
  incr failed
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level_kind [expr {[llength $partitions] > 0 ? "top" : "partition"}]

# Partition instances at the top as {name master x0 y0 x1 y1}
proc partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [[$inst getMaster] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# ------------------------------------------------------------------------------
# Clock pins of the partitions
# ------------------------------------------------------------------------------

# The arrival of a pin is taken midway between its early and late arrival of
# the rising edge, as the port budgets take it.
if {$corner ne ""} {
  check clock_skew_$corner {
    set pins {}
    foreach partition [lsort -index 0 [partition_boxes]] {
      lappend pins [lindex $partition 0]/$partition_clock_pin
    }
    if {[llength $pins] != 5} {
      error "[llength $pins] partition clock pins, not 5"
    }
    set arrivals {}
    foreach pin $pins {
      tee -quiet -variable text [list report_arrival -digits 3 $pin]
      set head "($partition_clock ^) r "
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival at $pin"
      }
      if {$late <= 0.0} {
        error "$pin has no clock tree in front of it"
      }
      set middle [expr {($early + $late) / 2.0}]
      note [format "clock_arrival_%s %-20s %7.1f to %7.1f ps, middle %7.1f ps" $corner $pin $early $late $middle]
      dict set arrivals $pin $middle
    }
    note [format "clock_arrival_%s %-20s %7.1f ps (mean of the top's own registers)" $corner top \
      [mean_clock_arrival $partition_clock]]

    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    set skew [expr {[lindex $sorted end] - [lindex $sorted 1]}]
    set limit [dict get $target_clock_skew $corner]
    set value [format "%.1fps (%s to %s)" $skew [lindex $sorted 0] [lindex $sorted end-1]]
    if {$skew > $limit} {
      return [list $value [format "above %.1f ps" $limit]]
    }
    list $value
  }

  finish
}

# ------------------------------------------------------------------------------
# Utilization and Vt mix
# ------------------------------------------------------------------------------

# Utilization is read from the flow's own area report, which counts cells,
# taps and macros over the core and leaves fill and decap cells out. The
# level settings' planned figure is shown beside it.
proc utilization {} {
  set area_report $::check_reports/area_$::level.rpt
  write_area_report $area_report
  if {![regexp -line {^utilization\s+([0-9.]+) %} [exec cat $area_report] -> percent]} {
    error "no utilization in $area_report"
  }
  return [list $percent [format "%.1f%% (planned %.1f%%)" $percent [expr {100.0 * $::planned_utilization}]]]
}

# The top has no target, so its figure is only reported.
if {[dict exists $target_utilization $level]} {
  check utilization {
    lassign [utilization] percent value
    set limit [dict get $target_utilization $level]
    if {$percent > $limit} {
      return [list $value [format "above %.1f %%" $limit]]
    }
    list $value
  }
} elseif {[catch {note "utilization [lindex [utilization] 1]"} message]} {
  puts "FAIL utilization - cannot run: [lindex [split $message \n] 0]"
  incr failed
}

# Only the level's own cells count. Fill, decap and tap cells, SRAMs and
# partitions are left out.
check slvt_share {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    incr slvt [string match *_SL [$master getName]]
  }
  if {$cells == 0} {
    error "no cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  set value [format "%.2f%% (%d of %d cells)" $share $slvt $cells]
  if {$share > $target_slvt_share} {
    return [list $value [format "above %.1f %%" $target_slvt_share]]
  }
  list $value
}

# ------------------------------------------------------------------------------
# Channels at the top
# ------------------------------------------------------------------------------

# Each partition's channel to its nearest neighbour on the right and above.
# Over the part of the aligner's top edge that no slice faces, the top logic
# region stands, and its channel is measured to the lowest top cell there.
if {$level_kind eq "top"} {
  check channels {
    set boxes [partition_boxes]
    if {[llength $boxes] < 2} {
      error "fewer than two partitions placed"
    }
    set limit [expr {round($target_channel * $dbu)}]
    set gaps {}
    set problems {}
    foreach a $boxes {
      lassign $a name_a master_a ax0 ay0 ax1 ay1
      set right {}
      set above {}
      foreach b $boxes {
        lassign $b name_b master_b bx0 by0 bx1 by1
        if {$name_a eq $name_b} {
          continue
        }
        set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$x_overlap > 0 && $y_overlap > 0} {
          lappend problems "$name_a overlaps $name_b"
        } elseif {$y_overlap > 0 && $bx0 >= $ax1 && ($right eq "" || $bx0 - $ax1 < [lindex $right 1])} {
          set right [list $name_b [expr {$bx0 - $ax1}]]
        } elseif {$x_overlap > 0 && $by0 >= $ay1 && ($above eq "" || $by0 - $ay1 < [lindex $above 1])} {
          set above [list $name_b [expr {$by0 - $ay1}]]
        }
      }
      foreach neighbour [list $right $above] {
        if {$neighbour ne ""} {
          lappend gaps [list "$name_a-[lindex $neighbour 0]" [lindex $neighbour 1]]
        }
      }
    }

    set aligners [lsearch -all -inline -index 1 $boxes courser_aligner]
    if {[llength $aligners] != 1} {
      error "[llength $aligners] courser_aligner instances"
    }
    lassign [lindex $aligners 0] aligner master x0 y0 x1 y1
    foreach partition $boxes {
      lassign $partition name master bx0 by0 bx1 by1
      if {$name ne $aligner && $bx1 > $x0 && $bx0 < $x1 && $by0 >= $y1} {
        if {$bx0 <= $x0} {
          set x0 [expr {max($x0, $bx1)}]
        }
        if {$bx1 >= $x1} {
          set x1 [expr {min($x1, $bx0)}]
        }
      }
    }
    if {$x0 < $x1} {
      set lowest ""
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] >= $y1
            && ($lowest eq "" || [$box yMin] < $lowest)} {
          set lowest [$box yMin]
        }
      }
      if {$lowest eq ""} {
        lappend problems "no top logic over the aligner"
      } else {
        lappend gaps [list "$aligner-top_logic" [expr {$lowest - $y1}]]
      }
    }

    set widest 0
    foreach gap $gaps {
      lassign $gap name width
      set widest [expr {max($widest, $width)}]
      if {$width > $limit} {
        lappend problems [format "%s %.3f um" $name [microns $width]]
      }
    }
    set value [format "%.3fum, %s" [microns $widest] \
      [join [lmap gap $gaps {format "%s %.3f" [lindex $gap 0] [microns [lindex $gap 1]]}] ", "]]
    if {[llength $problems] > 0} {
      return [list $value "channels too wide or overlapping: [join $problems {, }]"]
    }
    list $value
  }
}

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------

# Each level's drop comes from its whole sign-off run: SIGNOFF_REPORT_LEVEL
# names the report, and SIGNOFF_NAME_LEVEL the name that the report must
# carry, which is the configuration's. A missing report or figure fails.
proc ir_drop {name} {
  set file [setting SIGNOFF_REPORT_$name ""]
  if {$file eq ""} {
    error "no sign-off report named for $name"
  }
  if {![file exists $file]} {
    error "no sign-off report $file"
  }
  set text [exec cat $file]
  set expected [setting SIGNOFF_NAME_$name $name]
  if {![regexp {"name"\s*:\s*"([^"]*)"} $text -> report_name] || $report_name ne $expected} {
    error "$file is not a report of $expected"
  }
  if {![regexp {"figures"\s*:\s*\{([^{}]*)\}} $text -> figures]
      || ![regexp {"ir_drop_pct"\s*:\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*(?:,|$)} $figures -> percent]} {
    error "no ir_drop_pct figure in $file"
  }
  return $percent
}

# A report whose run read another final DEF than the one in the build tree
# is still judged, and the value says so.
proc report_layout {name} {
  set text [exec cat [setting SIGNOFF_REPORT_$name ""]]
  set def [file normalize $::build_root/$name/6_final.def]
  # The report names its inputs from the project's root, and a top's report
  # names the other revision's DEF of the same level too: take the one that
  # is this build's.
  set recorded ""
  foreach {- key hash} [regexp -all -inline {"([^"]*/6_final\.def)"\s*:\s*"([0-9a-f]+)"} $text] {
    if {[file normalize [file join $::root_dir $key]] eq $def} {
      set recorded $hash
    }
  }
  if {$recorded eq ""} {
    return "run on an unnamed layout"
  }
  if {![file exists $def] || [lindex [exec sha256sum $def] 0] ne $recorded} {
    return "run on another 6_final.def"
  }
  return "run on this 6_final.def"
}

check ir_drop_share {
  set percent [ir_drop $level]
  set limit [dict get $target_ir_share $level]
  set value [format "%.3f%% (%s)" $percent [report_layout $level]]
  if {$percent > $limit} {
    return [list $value [format "above the level's %.1f %%" $limit]]
  }
  list $value
}

# The partitions' drops add to the top's, so the top with its worst
# partition must stay within the whole limit. A level without a figure fails
# the sum, which is still formed from the others.
if {$level_kind eq "top"} {
  check ir_drop_total {
    set drops {}
    set missing {}
    foreach name [concat $level $partitions] {
      if {[catch {dict set drops $name [ir_drop $name]} message]} {
        lappend missing $message
      }
    }
    set top [expr {[dict exists $drops $level] ? [dict get $drops $level] : 0.0}]
    set worst {none 0.0}
    foreach part $partitions {
      if {[dict exists $drops $part] && [dict get $drops $part] > [lindex $worst 1]} {
        set worst [list $part [dict get $drops $part]]
      }
    }
    set total [expr {$top + [lindex $worst 1]}]
    set value [format "%.3f%% (%s %.3f + %s %.3f)" $total $level $top {*}$worst]
    set reasons {}
    if {$total > $target_ir_drop} {
      lappend reasons [format "above %.1f %%" $target_ir_drop]
    }
    if {[llength $missing] > 0} {
      lappend reasons [join $missing "; "]
    }
    if {[llength $reasons] > 0} {
      return [list $value [join $reasons "; "]]
    }
    list $value
  }
}

finish
