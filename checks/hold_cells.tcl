# ------------------------------------------------------------------------------
# hold_cells.tcl   Hold buffers of a level by the boundary they pad
# ------------------------------------------------------------------------------

# A hold buffer pads the port at the end of its chain of single-input
# buffers: the input that drives it, or the output that it drives. Any other
# pads a path inside the level.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "5_eco"}]
load_stage $stage

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match HB* $master] || [string match BUF* $master]}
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

proc bus_of {bterm} {
  regsub {\[\d+\]$} [$bterm getName] {} bus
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
        return [bus_of $bterm]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set inst $driver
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
        return [bus_of $bterm]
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

set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]] || ![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set port [source_port $inst]
  if {$port ne ""} {
    set class "in  $port"
  } else {
    set port [sink_port $inst]
    set class [expr {$port ne "" ? "out $port" : "inside"}]
  }
  dict incr counts $class
}

puts "hold buffers of $level at $stage: $total"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-28s %6d" $class $count]
}
