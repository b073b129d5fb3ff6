# ------------------------------------------------------------------------------
# check_floorplan.tcl   Placed level against floorplan and scan targets
# ------------------------------------------------------------------------------

# The flow folder can be a copy, as FLOW, so that changed settings can be
# tried without touching the flow's own.
set checks_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $checks_dir/../flow]
if {[info exists ::env(FLOW)] && $::env(FLOW) ne ""} {
  set flow_dir [file normalize $::env(FLOW)]
}

set revision base
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Courser-FXT Design Specification, sections 5 and 6, and for the final
# revision's chains the Courser-FXT Architecture, section 8. The final
# revision's utilization is the ceiling for both revisions, because the
# outline is sized for it.
set target_utilization {
  base  {slice 59.0 aligner 60.0}
  final {slice 64.0 aligner 60.0}
}
set target_utilization_band 3.0

# The targets are routed figures, and the tree, hold padding and repair add
# to the placed cells: 3.4 to 4.1 points in the slices (runs 19, 30 and 51)
# and 1.7 in the aligner. The placed band reaches that much lower.
set target_routing_growth   4.0
set target_chain_length     {base 850 final 1000}
set target_signal_layer     {partition 6 top 7}
set target_supply_layer     {partition 6 top 9}
set target_band_width       12.0
set target_channel          12.0
set target_aligner_rows     {12.0 127.0}

# Partition origins are snapped to the 0.192 um grid of the top's tracks.
set aligner_row_slack 0.2

# Planned edge of every port, by level. The aligner's left edge is split at
# the height of the notch's top edge.
set planned_edges {
  slice {
    right            {chain_rx_in chain_req_in chain_tx_out chain_tx_count_out ring_req_in ring_rsp_out}
    left             {chain_rx_out chain_req_out chain_tx_in chain_tx_count_in ring_req_out ring_rsp_in}
    top              {shim_*}
    bottom           {core_clk rst_n scan_* test_mode}
  }
  aligner {
    left_below_notch {dec_*}
    left_above_notch {enc_*}
    top              {spine_* ring_*}
    right            {core_clk rst_n scan_* test_mode}
  }
  courser {
    inner_vertical   {dec_*}
    inner_horizontal {enc_*}
    top              {shim_*}
    right            {ahb_* core_clk fab_clk core_rst_n fab_rst_n scan_* test_mode}
  }
}

# Top scan bits above the top's own chains, in the order of the Interface
# Specification, section 2
set partition_scan_order {u_aligner u_slice0 u_slice1 u_slice2 u_slice3}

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

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# ------------------------------------------------------------------------------
# Settings, views and placed design
# ------------------------------------------------------------------------------

if {[catch {
  if {![dict exists $target_utilization $revision]} {
    error "unknown revision $revision (base or final)"
  }
  source $flow_dir/load.tcl
  if {![dict exists $planned_edges $level]} {
    error "no planned pin edges for level $level"
  }
  set placed_def $build_dir/2_place.def
  if {![file exists $placed_def]} {
    error "no placed design $placed_def"
  }
  foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) \
      [lmap part $partitions {partition_lef $part}]] {
    if {![file exists $file]} {
      error "no view $file"
    }
  }
  read_lefs
  read_def $placed_def
} message]} {
  puts "FAIL load - [lindex [split $message \n] 0]"
  incr failed
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level_kind [expr {[llength $partitions] > 0 ? "top" : "partition"}]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repair may use the kit's clock buffers and inverters (CKINVDC) on data
# paths too.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# What drives a net behind buffers and inverters: {port BTERM}, {pin ITERM}
# or {none}
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    if {![is_repeater [$driver getInst]]} {
      return [list pin $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

proc metal_level {name} {
  if {![regexp {^M([0-9]+)$} $name -> level]} {
    error "not a metal layer: $name"
  }
  return $level
}

proc layer_range {text} {
  if {![regexp {^M([0-9]+)-M([0-9]+)$} $text -> low high]} {
    error "layer range not understood: $text"
  }
  return [list $low $high]
}

# Scan flops of chain index, from scan_out back to scan_in through SI pins
proc trace_chain {index} {
  set block [ord::get_db_block]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "scan_out\[$index\] is missing or open"
  }
  set net [$output getNet]
  set flops {}
  while 1 {
    lassign [source_of $net] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_in\[$index\]"} {
        error "chain $index starts at [$object getName]"
      }
      return $flops
    }
    if {$kind ne "pin"} {
      error "chain $index is open after [dict size $flops] flops"
    }
    set inst [$object getInst]
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [[$object getMTerm] getName] ni {Q QN}} {
      error "chain $index passes [$inst getName] ([[$inst getMaster] getName])"
    }
    if {[dict exists $flops $inst]} {
      error "chain $index loops at [$inst getName]"
    }
    dict set flops $inst 1
    set net [$si getNet]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

check outline {
  set placed [lsort -unique [[$block getDieAreaPolygon] getPoints]]
  if {[llength $die_area] == 4} {
    lassign $die_area x0 y0 x1 y1
    set planned [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
  } else {
    set planned $die_area
  }
  set planned [lsort -unique [lmap {x y} $planned {list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]}]]
  set die [$block getDieArea]
  set value [format "%.3fx%.3fum" [microns [$die dx]] [microns [$die dy]]]
  if {$placed ne $planned} {
    return [list $value "placed outline differs from the settings' die_area"]
  }
  list $value
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core. The band is 3 points either side of
# the planned value, and never above the final revision's value.
if {$level_kind eq "partition"} {
  check utilization {
    set planned [dict get $target_utilization $revision $level]
    set low [expr {$planned - $target_utilization_band - $target_routing_growth}]
    set high [expr {min($planned + $target_utilization_band, [dict get $target_utilization final $level])}]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set percent [expr {100.0 * $used / [core_area_um2]}]
    set value [format "%.1f%%" $percent]
    if {$percent < $low || $percent > $high} {
      return [list $value [format "outside %.1f to %.1f %% (%s revision)" $low $high $revision]]
    }
    list $value
  }
}

# ------------------------------------------------------------------------------
# SRAM read band
# ------------------------------------------------------------------------------

# The band runs along the pin side of the SRAM column over its height. Only
# the flops that take SRAM read data and buffers may stand in it.
if {$level eq "slice"} {
  check keep_out {
    set srams [lmap inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {set inst} else continue
    }]
    if {[llength $srams] == 0} {
      error "no SRAMs placed"
    }
    set band_x0 [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMax}]]
    set band_x1 [expr {$band_x0 + round($target_band_width * $dbu)}]
    set band_y0 [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMin}]]
    set band_y1 [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] yMax}]]

    set registers 0
    set buffers 0
    set others {}
    set outside {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set box [$inst getBBox]
      set overlaps [expr {[$box xMin] < $band_x1 && [$box xMax] > $band_x0
        && [$box yMin] < $band_y1 && [$box yMax] > $band_y0}]
      set register 0
      if {[is_flop $inst]} {
        lassign [source_of [[$inst findITerm D] getNet]] driver_kind driver
        set register [expr {$driver_kind eq "pin" && [[[$driver getInst] getMaster] isBlock]}]
      }
      set inside [expr {[$box xMin] >= $band_x0 && [$box xMax] <= $band_x1
        && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1}]
      if {$register && !$inside} {
        lappend outside [$inst getName]
      }
      if {!$overlaps || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
      }
      if {$register} {
        incr registers
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        incr buffers
      } else {
        lappend others [$inst getName]
      }
    }

    set value "registers=$registers,buffers=$buffers,other=[llength $others]"
    set reasons {}
    if {[llength $others] > 0} {
      lappend reasons "other logic in the band, such as [join [lrange $others 0 2] {, }]"
    }
    if {[llength $outside] > 0} {
      lappend reasons "read registers outside it ([llength $outside]), such as [lindex $outside 0]"
    }
    if {$registers == 0} {
      lappend reasons "no SRAM read registers found"
    }
    if {[llength $reasons] > 0} {
      return [list $value [join $reasons "; "]]
    }
    list $value
  }
}

# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------

check pin_sides {
  # Die edges, named by the side of the bounding box, or as inner edges of
  # an L
  set points [[$block getDieAreaPolygon] getPoints]
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set die [$block getDieArea]
  set edges {}
  foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1} {
      set name [expr {$x0 == [$die xMin] ? "left" : $x0 == [$die xMax] ? "right" : "inner_vertical"}]
    } else {
      set name [expr {$y0 == [$die yMin] ? "bottom" : $y0 == [$die yMax] ? "top" : "inner_horizontal"}]
    }
    lappend edges [list $name [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
      [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  }

  # Ports against their planned edge
  set ports 0
  set misses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    set planned ""
    dict for {edge patterns} [dict get $planned_edges $level] {
      foreach pattern $patterns {
        if {[string match $pattern $base]} {
          set planned $edge
        }
      }
    }
    set box [$bterm getBBox]
    lassign [centre $box] x y
    set placed ""
    foreach edge $edges {
      lassign $edge edge_name x0 y0 x1 y1
      if {$x0 == $x1 && ([$box xMin] == $x0 || [$box xMax] == $x0) && $y >= $y0 && $y <= $y1
          || $y0 == $y1 && ([$box yMin] == $y0 || [$box yMax] == $y0) && $x >= $x0 && $x <= $x1} {
        set placed $edge_name
      }
    }
    if {$level eq "aligner" && $placed eq "left"} {
      set placed [expr {$y > $notch_top * $dbu ? "left_above_notch" : "left_below_notch"}]
    }
    if {$planned eq ""} {
      lappend misses "$name has no planned edge"
    } elseif {$placed ne $planned} {
      lappend misses "$name on [expr {$placed eq "" ? "no edge" : $placed}], planned $planned"
    }
  }
  set value "[expr {$ports - [llength $misses]}]/$ports"
  if {$ports == 0} {
    return [list $value "no ports"]
  }
  if {[llength $misses] > 0} {
    return [list $value "ports off their edge ([llength $misses]), such as [lindex $misses 0]"]
  }
  list $value
}

# Each output on the slice's left edge feeds the same bit of the facing input
# on the next slice's right edge, so the two must share a y.
if {$level eq "slice"} {
  check pin_pairs {
    set pairs 0
    set misses {}
    foreach left [dict get $planned_edges slice left] {
      if {![regsub {_in$} $left _out right]} {
        regsub {_out$} $left _in right
      }
      foreach bterm [$block getBTerms] {
        if {![regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] || $base ne $left} {
          continue
        }
        incr pairs
        set partner [$block findBTerm "$right\[$index\]"]
        if {$partner eq "NULL"} {
          lappend misses "$right\[$index\] is missing"
        } elseif {[lindex [centre [$bterm getBBox]] 1] != [lindex [centre [$partner getBBox]] 1]} {
          lappend misses "[$bterm getName] and [$partner getName] at different y"
        }
      }
    }
    set value "[expr {$pairs - [llength $misses]}]/$pairs"
    if {$pairs == 0} {
      return [list $value "no chain or ring ports on the left edge"]
    }
    if {[llength $misses] > 0} {
      return [list $value "pairs apart ([llength $misses]), such as [lindex $misses 0]"]
    }
    list $value
  }
}

# ------------------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------------------

# The SRAMs' pins lie on the left edge of their view, so mirrored they face
# the logic on the right of the column.
if {$level eq "slice"} {
  check macro_orientation {
    set macros 0
    set misses {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      incr macros
      set middle [lindex [centre [$inst getBBox]] 0]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [lindex [centre [$iterm getBBox]] 0] <= $middle} {
          lappend misses "[$inst getName] ([$inst getOrient])"
          break
        }
      }
    }
    set value "[expr {$macros - [llength $misses]}]/$macros"
    if {$macros == 0} {
      return [list $value "no SRAMs placed"]
    }
    if {[llength $misses] > 0} {
      return [list $value "pins face away from the logic: [join $misses {, }]"]
    }
    list $value
  }
}

# Partition pins are planned for the unrotated outline.
if {$level_kind eq "top"} {
  check macro_orientation {
    set macros 0
    set misses {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr macros
        if {[$inst getOrient] ne "R0"} {
          lappend misses "[$inst getName] ([$inst getOrient])"
        }
      }
    }
    set value "[expr {$macros - [llength $misses]}]/$macros"
    if {$macros == 0} {
      return [list $value "no partitions placed"]
    }
    if {[llength $misses] > 0} {
      return [list $value "partitions not at R0: [join $misses {, }]"]
    }
    list $value
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set chains {}
check scan_chains {
  set ports [llength [lmap bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {set bterm} else continue
  }]]
  set problems {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    if {[catch {lappend chains [trace_chain $index]} message]} {
      lappend problems $message
    }
  }
  set value [llength $chains]
  if {[llength $problems] > 0} {
    return [list $value "chains broken ([llength $problems]), such as [lindex $problems 0]"]
  }
  if {$level_kind eq "partition" && $ports != $scan_chains} {
    return [list $value "$ports scan_in ports for $scan_chains planned chains"]
  }
  list $value
}

# The reset synchronizer's flops are the only ones with an asynchronous reset.
check scan_coverage {
  set count [dict create]
  foreach chain $chains {
    foreach inst [dict keys $chain] {
      dict incr count $inst
    }
  }
  set flops 0
  set misses {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [[$inst getMaster] findMTerm RESETN] ne "NULL"
        || [[$inst getMaster] findMTerm SETN] ne "NULL"} {
      continue
    }
    incr flops
    set times [expr {[dict exists $count $inst] ? [dict get $count $inst] : 0}]
    if {$times != 1} {
      lappend misses "[$inst getName] on $times chains"
    }
  }
  set value "[expr {$flops - [llength $misses]}]/$flops"
  if {[llength $chains] != $scan_chains} {
    return [list $value "not every chain could be traced"]
  }
  if {[llength $misses] > 0} {
    return [list $value "flops not on exactly one chain ([llength $misses]), such as [lindex $misses 0]"]
  }
  list $value
}

# Every pattern of scan_no_end names at least one chained flop, and none of
# those flops drives a scan_out. A pattern that matches nothing would leave
# the rule without effect.
check chain_ends {
  set chained [dict create]
  foreach chain $chains {
    foreach inst [dict keys $chain] {
      dict set chained [$inst getName] 1
    }
  }
  set matched 0
  set problems {}
  foreach pattern $scan_no_end {
    set names [lsearch -all -inline -glob [dict keys $chained] $pattern]
    if {[llength $names] == 0} {
      lappend problems "pattern $pattern matches no chained flop"
    }
    incr matched [llength $names]
  }
  foreach chain $chains {
    set last [lindex [dict keys $chain] 0]
    if {$last eq ""} {
      continue
    }
    foreach pattern $scan_no_end {
      if {[string match $pattern [$last getName]]} {
        lappend problems "a chain ends on [$last getName]"
      }
    }
  }
  set value "[llength $scan_no_end] patterns, $matched flops"
  if {[llength $chains] != $scan_chains} {
    return [list $value "not every chain could be traced"]
  }
  if {[llength $problems] > 0} {
    return [list $value "[llength $problems] problems, such as [lindex $problems 0]"]
  }
  list $value
}

check longest_chain {
  set limit [dict get $target_chain_length $revision]
  set longest [tcl::mathfunc::max 0 {*}[lmap chain $chains {dict size $chain}]]
  if {[llength $chains] != $scan_chains} {
    return [list $longest "not every chain could be traced"]
  }
  if {$longest > $limit} {
    return [list $longest "above $limit flops ($revision revision)"]
  }
  list $longest
}

# Top scan bits above the own chains pass straight to the partitions' scan
# ports, in the order of the interface.
if {$level_kind eq "top"} {
  check partition_chains {
    set index $scan_chains
    set total 0
    set misses {}
    foreach name $partition_scan_order {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend misses "no partition $name"
        continue
      }
      for {set bit 0} {[$inst findITerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
        incr total
        set port [$block findBTerm "scan_in\[$index\]"]
        set reached {}
        set nets {}
        if {$port ne "NULL"} {
          set nets [list [$port getNet]]
        }
        while {[llength $nets] > 0} {
          set nets [lassign $nets net]
          if {$net eq "NULL"} {
            continue
          }
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            if {[is_repeater [$iterm getInst]]} {
              lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } else {
              lappend reached "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
            }
          }
        }
        if {$reached ne [list "$name scan_in\[$bit\]"]} {
          lappend misses "scan_in\[$index\] reaches [expr {$reached eq {} ? "nothing" : $reached}]"
        }

        set port [$block findBTerm "scan_out\[$index\]"]
        set driver_kind none
        if {$port ne "NULL"} {
          lassign [source_of [$port getNet]] driver_kind driver
        }
        if {$driver_kind ne "pin" || [[$driver getInst] getName] ne $name
            || [[$driver getMTerm] getName] ne "scan_out\[$bit\]"} {
          lappend misses "scan_out\[$index\] is not driven by $name scan_out\[$bit\]"
        }
        incr index
      }
    }
    if {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
      lappend misses "scan_in\[$index\] and above reach no partition"
    }
    set value "[expr {$total - [llength $misses]}]/$total"
    if {$total == 0} {
      return [list $value "no partition scan ports"]
    }
    if {[llength $misses] > 0} {
      return [list $value "scan ports not passed through ([llength $misses]), such as [lindex $misses 0]"]
    }
    list $value
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signal and clock layers end at the level's top signal layer, and the pins
# lie on it or below.
check signal_layers {
  set limit [dict get $target_signal_layer $level_kind]
  set signal_top [lindex [layer_range $signal_layers] 1]
  set top [tcl::mathfunc::max $signal_top [lindex [layer_range $clock_layers] 1]]
  foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
    set top [expr {max($top, [metal_level $layer])}]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top [expr {max($top, [metal_level [[$box getTechLayer] getName]])}]
      }
    }
  }
  if {$top > $limit} {
    return [list M$top "signals above M$limit"]
  }
  if {$signal_top != $limit} {
    return [list M$top "signal_layers end at M$signal_top, planned M$limit"]
  }
  list M$top
}

# Supply layers of the grid settings (pdn_mN_*) and of the placed grid
check supply_layers {
  set limit [dict get $target_supply_layer $level_kind]
  set planned 0
  foreach name [info vars ::pdn_*] {
    if {[regexp {^::pdn_(?:[a-z]+_)*m([0-9]+)_} $name -> layer]} {
      set planned [expr {max($planned, $layer)}]
    }
  }
  set placed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        set placed [expr {max($placed, [$layer getRoutingLevel])}]
      }
    }
  }
  set top [expr {max($planned, $placed)}]
  if {$planned == 0 || $placed == 0} {
    return [list M$top "no supply layers in the [expr {$planned == 0 ? "settings" : "placed design"}]"]
  }
  if {$top > $limit} {
    return [list M$top "supply above M$limit"]
  }
  list M$top
}

# ------------------------------------------------------------------------------
# Partitions at the top
# ------------------------------------------------------------------------------

if {$level_kind eq "top"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Each partition's channel to its nearest neighbour on the right and above
  check channels {
    set widest 0
    set misses {}
    foreach a $boxes {
      lassign $a name_a ax0 ay0 ax1 ay1
      set right ""
      set above ""
      foreach b $boxes {
        lassign $b name_b bx0 by0 bx1 by1
        if {$name_a eq $name_b} {
          continue
        }
        set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$x_overlap > 0 && $y_overlap > 0} {
          lappend misses "$name_a overlaps $name_b"
        } elseif {$y_overlap > 0 && $bx0 >= $ax1 && ($right eq "" || $bx0 - $ax1 < [lindex $right 1])} {
          set right [list $name_b [expr {$bx0 - $ax1}]]
        } elseif {$x_overlap > 0 && $by0 >= $ay1 && ($above eq "" || $by0 - $ay1 < [lindex $above 1])} {
          set above [list $name_b [expr {$by0 - $ay1}]]
        }
      }
      foreach neighbour [list $right $above] {
        if {$neighbour eq ""} {
          continue
        }
        lassign $neighbour name_b gap
        set widest [expr {max($widest, $gap)}]
        if {$gap > round($target_channel * $dbu)} {
          lappend misses [format "%s to %s %.3f um" $name_a $name_b [microns $gap]]
        }
      }
    }
    set value [format "%.3fum" [microns $widest]]
    if {[llength $boxes] < 2} {
      return [list $value "fewer than two partitions placed"]
    }
    if {[llength $misses] > 0} {
      return [list $value "channels too wide or overlapping ([llength $misses]), such as [lindex $misses 0]"]
    }
    list $value
  }

  check aligner_rows {
    set aligners [instances_of courser_aligner]
    if {[llength $aligners] != 1} {
      error "[llength $aligners] courser_aligner instances"
    }
    set box [[$block findInst [lindex $aligners 0]] getBBox]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set value [format "%.3f-%.3fum" $bottom $top]
    lassign $target_aligner_rows low high
    if {abs($bottom - $low) > $aligner_row_slack || abs($top - $high) > $aligner_row_slack} {
      return [list $value [format "planned y = %.0f to %.0f um" $low $high]]
    }
    list $value
  }

  # The notch is the lower left corner of the bounding box.
  check partitions_in_die {
    set die [$block getDieArea]
    set notch_x1 [expr {[$die xMin] + round($notch_width * $dbu)}]
    set notch_y1 [expr {[$die yMin] + round($notch_height * $dbu)}]
    set misses {}
    foreach partition $boxes {
      lassign $partition name x0 y0 x1 y1
      if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        lappend misses "$name outside the die"
      } elseif {$x0 < $notch_x1 && $y0 < $notch_y1} {
        lappend misses "$name in the notch"
      }
    }
    set value "[expr {[llength $boxes] - [llength $misses]}]/[llength $boxes]"
    if {[llength $boxes] == 0} {
      return [list $value "no partitions placed"]
    }
    if {[llength $misses] > 0} {
      return [list $value [join $misses {, }]]
    }
    list $value
  }
}

finish
