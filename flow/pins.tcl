# ------------------------------------------------------------------------------
# pins.tcl   Ordered pin rows along die edges
# ------------------------------------------------------------------------------

# Bits of one port in index order, lowest first
proc port_bits {name} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list -1 $bterm_name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Ports whose names match a pattern, in the order of port_bits for each port
proc ports_matching {pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    if {[string match $pattern $base] && $base ni $names} {
      lappend names $base
    }
  }
  set bits {}
  foreach name [lsort $names] {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# Spans along an edge that supply shapes of a layer take, widened by one
# pitch. Only shapes that come within a micron of the edge count, so the
# SRAM straps low in the slice leave its top edge free.
proc supply_spans {layer edge} {
  set block [ord::get_db_block]
  set pitch [$layer getPitch]
  set die [$block getDieArea]
  set reach [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        switch $edge {
          left   {set near [expr {[$box xMin] - [$die xMin] <= $reach}]}
          right  {set near [expr {[$die xMax] - [$box xMax] <= $reach}]}
          bottom {set near [expr {[$box yMin] - [$die yMin] <= $reach}]}
          top    {set near [expr {[$die yMax] - [$box yMax] <= $reach}]}
        }
        if {!$near} {
          continue
        }
        if {$edge in {left right}} {
          lappend spans [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        } else {
          lappend spans [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        }
      }
    }
  }
  return $spans
}

# Free tracks of a layer between low and high (microns) along an edge
proc edge_tracks {layer_name edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {left right}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set spans [supply_spans $layer $edge]
  set free {}
  foreach track $tracks {
    if {$track < $low * $dbu || $track > $high * $dbu} {
      continue
    }
    set taken 0
    foreach span $spans {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend free $track
    }
  }
  return $free
}

# Slots {position layer} for count pins, spread evenly over the free tracks of
# the layers, each layer keeping at least its step in tracks between pins.
# Equal arguments give equal slots, so opposite edges line up.
proc edge_slots {edge low high layer_steps count} {
  set capacity 0
  foreach {layer step} $layer_steps {
    set free($layer) [edge_tracks $layer $edge $low $high]
    set room($layer) [expr {[llength $free($layer)] / $step}]
    incr capacity $room($layer)
  }
  if {$count > $capacity} {
    error "$count pins do not fit on the $edge edge from $low to $high um ($capacity places)"
  }

  set slots {}
  set left_over $count
  set layers [dict keys $layer_steps]
  foreach layer $layers {
    if {$layer eq [lindex $layers end]} {
      set share $left_over
    } else {
      set share [expr {min($room($layer), round(double($count) * $room($layer) / $capacity))}]
    }
    incr left_over -$share
    set tracks [llength $free($layer)]
    for {set i 0} {$i < $share} {incr i} {
      set index [expr {int(($i + 0.5) * $tracks / $share)}]
      lappend slots [list [lindex $free($layer) $index] $layer]
    }
  }
  return [lsort -integer -index 0 $slots]
}

# One pin per slot, on the die edge. Each is given on the edge line and moved
# in by half its length, which the placer reports each time (PPL-0070).
suppress_message PPL 70

proc place_edge_pins {ports edge slots} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[llength $ports] > [llength $slots]} {
    error "[llength $ports] ports for [llength $slots] slots on the $edge edge"
  }
  foreach port $ports slot [lrange $slots 0 [llength $ports]-1] {
    lassign $slot position layer
    set along [expr {double($position) / $dbu}]
    switch $edge {
      left   {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
      right  {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
      bottom {set location [list $along [expr {[$die yMin] / double($dbu)}]]}
      top    {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

# ------------------------------------------------------------------------------
# Pins of the base revision
# ------------------------------------------------------------------------------

# The final revision keeps every signal pin where the base has it. The pins
# that the pin placer sets (clock, reset, scan and the AHB side of the top)
# follow the netlist, so each is drawn again on its base shape, read from
# the base's floorplan DEF. The supply pins follow the grid, which is the
# same in both.
proc keep_base_pins {def_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set handle [open $def_file]
  set inside 0
  set name ""
  set signal 0
  set kept 0
  while {[gets $handle line] >= 0} {
    if {[string match "PINS *" $line]} {
      set inside 1
      continue
    }
    if {[string match "END PINS*" $line]} {
      break
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> pin]} {
      set name $pin
      set signal [regexp {USE SIGNAL} $line]
      set rects {}
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      lappend rects [list $layer $x1 $y1 $x2 $y2]
    } elseif {$signal && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$orient ne "N" || [llength $rects] != 1} {
        error "pin $name of $def_file has [llength $rects] shapes in orientation $orient"
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pin $name of $def_file is no port of this design"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      lassign [lindex $rects 0] layer x1 y1 x2 y2
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}]
      $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
      incr kept
    }
  }
  close $handle
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$kept != $signals} {
    error "$def_file gives $kept signal pins for $signals signal ports"
  }
  puts "signal pins kept from $def_file: $kept"
}
