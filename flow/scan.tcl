# ------------------------------------------------------------------------------
# scan.tcl   Scan flop swap and chain stitching
# ------------------------------------------------------------------------------

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each DFFHQN/DFFLQN becomes the SDFH/SDFL of the same drive and flavour,
# which has the same QN. Flops with an asynchronous set or reset have no scan
# twin and stay as they are, which keeps the reset synchronizer off the chains.
# A flop with Q has no twin either, so synthesis must not use one.
proc swap_scan_flops {scan_enable exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Qx} $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      lappend kept $name
      continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_$flavour] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  global_connect
  puts "scan: $swapped flops swapped, [llength $kept] kept out by name"
  return $swapped
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The port that clocks a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Place of an object as {along depth}: along the die edge that holds the scan
# ports, and the distance from that edge.
proc edge_frame {box edge} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    bottom {return [list $x [expr {$y - [$die yMin]}]]}
    top    {return [list $x [expr {[$die yMax] - $y}]]}
    left   {return [list $y [expr {$x - [$die xMin]}]]}
    right  {return [list $y [expr {[$die xMax] - $x}]]}
  }
}

# The die edge nearest to a port
proc port_edge {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}] \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}]]
  set nearest bottom
  foreach {edge gap} $gaps {
    if {$gap < [dict get $gaps $nearest]} {
      set nearest $edge
    }
  }
  return $nearest
}

# Rows of flops by depth, each row travelled the other way from the last
proc snake {entries direction} {
  set entries [lsort -integer -index 2 {*}$direction $entries]
  set size [llength $entries]
  set rows [expr {max(1, int(sqrt($size)))}]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set part [lrange $entries [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]]
    if {$row % 2} {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -index 1 $part]
    }
    lappend order {*}[lmap entry $part {lindex $entry 0}]
  }
  return $order
}

# Chains side by side along the port edge. Each runs away from the edge
# through one half of its band and back through the other, so that both of
# its ends lie near the scan ports.
proc chain_orders {flops bands edge} {
  set entries [lmap inst $flops {list $inst {*}[edge_frame [$inst getBBox] $edge]}]
  set entries [lsort -integer -index 1 $entries]
  set count [llength $entries]
  set orders {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $entries [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    set half [expr {[llength $members] / 2}]
    set outward [snake [lrange $members 0 $half-1] {}]
    set inward [snake [lrange $members $half end] -decreasing]
    lappend orders [concat $outward $inward]
  }
  return $orders
}

# Cuts away what drove a scan output in the netlist (a tie, often buffered)
proc free_output {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    $driver disconnect
    remove_if_unloaded [$driver getInst]
  }
}

proc remove_if_unloaded {cell} {
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs [$iterm getNet]
  }
  odb::dbInst_destroy $cell
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL"} {
      $driver disconnect
      remove_if_unloaded [$driver getInst]
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Chains by clock domain and place. A chain never ends on a flop that names
# match in no_end (a synchronizer's first stage): that flop changes places
# with the one before it.
proc stitch_scan_chains {count scan_in scan_out no_end} {
  set flops [scan_flops]
  if {[llength $flops] == 0} {
    error "no scan flops to stitch"
  }

  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [clock_root $inst] $inst
  }
  if {[dict size $domains] > $count} {
    error "[dict size $domains] clock domains for $count chains"
  }

  # Domains take the scan ports in the order of their clock ports' names, so
  # that the constraints can name each chain's clock.
  set sorted [dict create]
  foreach root [lsort [dict keys $domains]] {
    dict set sorted $root [dict get $domains $root]
  }
  set domains $sorted

  # Chains per domain by flop count, at least one each
  set total [llength $flops]
  set shares [dict create]
  set given 0
  dict for {root members} $domains {
    set share [expr {max(1, int(double($count) * [llength $members] / $total))}]
    dict set shares $root $share
    incr given $share
  }
  while {$given < $count} {
    set best ""
    dict for {root members} $domains {
      set load [expr {double([llength $members]) / [dict get $shares $root]}]
      if {$best eq "" || $load > $best_load} {
        set best $root
        set best_load $load
      }
    }
    dict incr shares $best
    incr given
  }

  set edge [port_edge "$scan_out\[0\]"]
  set chain 0
  set longest 0
  dict for {root members} $domains {
    set bands [dict get $shares $root]

    # The domain's ports in their order along the edge, to meet its bands
    set ports {}
    for {set index $chain} {$index < $chain + $bands} {incr index} {
      set bterm [[ord::get_db_block] findBTerm "$scan_out\[$index\]"]
      if {$bterm eq "NULL"} {
        error "no port $scan_out\[$index\]"
      }
      set box [$bterm getBBox]
      lappend ports [list $index [lindex [edge_frame $box $edge] 0]]
    }
    set ports [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]

    foreach links [chain_orders $members $bands $edge] index $ports {
      if {[llength $links] > 1 && [matches_any [[lindex $links end] getName] $no_end]} {
        set links [lreplace $links end-1 end [lindex $links end] [lindex $links end-1]]
      }

      set previous [port_net "$scan_in\[$index\]"]
      foreach inst $links {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
      }
      set bterm [[ord::get_db_block] findBTerm "$scan_out\[$index\]"]
      set output [$bterm getNet]
      if {$output ne "NULL"} {
        free_output $output
        $bterm disconnect
        if {[llength [$output getITerms]] == 0} {
          odb::dbNet_destroy $output
        }
      }
      $bterm connect $previous

      puts [format "scan: chain %2d  %-10s  %5d flops" $index $root [llength $links]]
      set longest [expr {max($longest, [llength $links])}]
    }
    incr chain $bands
  }
  puts "scan: [llength $flops] flops on $count chains, longest $longest"
}

# ------------------------------------------------------------------------------
# Order by clock leaf
# ------------------------------------------------------------------------------

# The first scan pin that a net reaches through buffers and pairs of
# inverters, which repair may have put on a link and shared with the logic
proc next_scan_pin {net {inverted 0} {depth 0}} {
  if {$net eq "NULL" || $depth > 6} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set flip [regexp {^(INV|CKINV)} $master]
      set found [next_scan_pin [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# A net that only its driver holds goes, and so does a buffer left without
# loads, back to the first net that still has one.
proc drop_unloaded_net {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  $driver disconnect
  odb::dbNet_destroy $net
  if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL"} {
      drop_unloaded_net $input
    }
  }
}

# Once the tree is built, each chain takes its flops leaf by leaf: a leaf's
# flops follow each other in the order of the stitch, and the leaves in the
# order that the stitch first meets them. Links between leaves carry the
# skew between them and need hold cells, and links within a leaf do not.
proc order_chains_by_leaf {count scan_in scan_out no_end} {
  set total_before 0
  set total_after 0
  set traced 0
  for {set index 0} {$index < $count} {incr index} {
    set head [port_net "$scan_in\[$index\]"]
    set pin [next_scan_pin $head]
    if {$pin eq ""} {
      error "scan_in\[$index\] reaches no scan flop"
    }
    set head [$pin getNet]

    set links {}
    while {$pin ne ""} {
      set inst [$pin getInst]
      lappend links $inst
      if {[llength $links] > 100000} {
        error "chain $index does not end"
      }
      set pin [next_scan_pin [[$inst findITerm QN] getNet]]
    }

    # The chain's end: the input of the buffer that drives scan_out, or the
    # port itself
    set bterm [[ord::get_db_block] findBTerm "$scan_out\[$index\]"]
    set tail $bterm
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set tail [[$driver getInst] findITerm A]
    }
    incr traced [llength $links]

    set leaves [dict create]
    foreach inst $links {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    foreach members [dict values $leaves] {
      lappend order {*}$members
    }
    if {[llength $order] > 1 && [matches_any [[lindex $order end] getName] $no_end]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set crossings_before 0
    set crossings_after 0
    for {set link 1} {$link < [llength $links]} {incr link} {
      foreach list {links order} name {crossings_before crossings_after} {
        set this [[[[lindex [set $list] $link] findITerm CLK] getNet] getName]
        set that [[[[lindex [set $list] $link-1] findITerm CLK] getNet] getName]
        if {$this ne $that} {
          incr $name
        }
      }
    }
    incr total_before $crossings_before
    incr total_after $crossings_after

    set previous $head
    set dropped {}
    foreach inst $order {
      set input [$inst findITerm SI]
      set net [$input getNet]
      if {$net ne $previous} {
        $input disconnect
        $input connect $previous
        lappend dropped $net
      }
      set previous [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne $previous} {
      set net [$tail getNet]
      $tail disconnect
      $tail connect $previous
      lappend dropped $net
    }
    foreach net $dropped {
      if {$net ne "NULL"} {
        drop_unloaded_net $net
      }
    }
    puts [format "scan: chain %2d  %5d flops, %4d links between leaves, %4d before" \
      $index [llength $order] $crossings_after $crossings_before]
  }
  if {$traced != [llength [scan_flops]]} {
    error "$traced flops traced on the chains, of [llength [scan_flops]]"
  }
  puts "scan: $total_after links between leaves, $total_before before"
}
