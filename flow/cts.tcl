# ------------------------------------------------------------------------------
# cts.tcl   Clock tree, timing repair and hold buffers
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/clock_pins.tcl

# ------------------------------------------------------------------------------
# Partition views for the tree
# ------------------------------------------------------------------------------

# The tree balances a partition's clock pin by the longest clock path of its
# model. At SS that runs about 50 ps past the mean in the slice and 20 ps in
# the aligner, though both are built to one mean latency, and the slices'
# pins came out 38 ps ahead of the aligner's. The tree therefore reads copies
# of the views whose clock tree paths carry the partitions' average mean
# latency at each corner, so that it balances the pins alike. Timing reads
# the views as written in every other stage.
if {[info exists cts_partition_views] && $cts_partition_views} {
  set partition_view_dir $build_dir/objects/tree_views
  file mkdir $partition_view_dir
  foreach corner $corners {
    set total 0.0
    foreach part $partitions {
      set file [open $build_root/$part/abstract/${part}_${corner}_latency.txt]
      set total [expr {$total + [string trim [read $file]]}]
      close $file
    }
    set latency [format %.2f [expr {$total / [llength $partitions]}]]
    puts "cts: partition latency at $corner $latency ps"

    foreach part $partitions {
      set file [open $build_root/$part/abstract/${part}_$corner.lib]
      set lines [split [read $file] \n]
      close $file
      set tables 0
      set replaced 0
      set view {}
      foreach line $lines {
        if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
          set tables 2
        } elseif {$tables > 0 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
          set count [llength [split $values ,]]
          set line $head[join [lrepeat $count $latency] ,]$tail
          incr tables -1
          incr replaced
        }
        lappend view $line
      }
      if {$replaced != 4} {
        error "$part $corner view: $replaced clock tree path tables, not 4"
      }
      set file [open [partition_lib $part $corner] w]
      puts -nonewline $file [join $view \n]
      close $file
    }
  }
}

load_stage 2_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 2.7 times M5's resistance, while the
# trunks run on M5 and above.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAMs leave the clock net while the tree is built and join the leaf net
# of their nearest register on the ungated tree afterwards. On a macro tree
# of their own they can be clocked far ahead of their flops, which costs hold
# buffers. The read registers beside them sit behind a clock gate, so the
# nearest register alone would give the SRAMs a gated clock.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -max_skew $cts_max_skew

# Whether a clock net reaches its port through buffers and inverters alone
proc ungated_clock_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
}

set ungated {}
set ungated_registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set name [$net getName]
  if {![dict exists $ungated $name]} {
    dict set ungated $name [ungated_clock_net $net]
  }
  if {[dict get $ungated $name]} {
    lappend ungated_registers $inst
  }
}

# A level may give each SRAM a clock buffer of its own beside that leaf's
# buffer, on the leaf buffer's input net, for one revision (settings). On
# the leaf net itself the SRAM's pin and its wire load the leaf: in the final
# revision's slice the 64x21 SRAMs' wires took their leaves to 44 and 54 fF,
# and the registers there, shim port registers among them, were clocked up
# to 41 ps after the mean at SS (run 26).
set sram_clock_buffered [expr {[info exists sram_clock_buffer]
  && [dict exists $sram_clock_buffer $revision] && [dict get $sram_clock_buffer $revision]}]
set sram_clock_buffers {}
set band [$block findGroup sram_read_band]
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set nearest ""
  foreach register $ungated_registers {
    set place [$register getLocation]
    set distance [expr {abs([lindex $place 0] - [$box xMin]) + abs([lindex $place 1] - [$box yMin])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no register on the ungated clock tree for [$sram getName]"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$sram_clock_buffered && $driver ne "NULL"
      && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    # A buffer of its own beside the leaf buffer, on the same input net
    set leaf_buffer [$driver getInst]
    $pin connect [[$leaf_buffer findITerm A] getNet]
    set place [$leaf_buffer getLocation]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
      -load_pins [get_pins [$sram getName]/clk] \
      -location [list [microns [lindex $place 0]] [microns [lindex $place 1]]] \
      -buffer_name sram_clock_[llength $sram_clock_buffers] \
      -net_name sram_clock_net_[llength $sram_clock_buffers]
    lappend sram_clock_buffers [$sram getName]
    puts "cts: [$sram getName] clocked by a buffer of its own beside [$leaf_buffer getName]"
  } else {
    $pin connect $leaf
    puts "cts: [$sram getName] clocked from [$leaf getName]"
  }
}

# A level may give named clock gates a buffer of their own beside their leaf
# buffer, on that buffer's input net, for one revision (settings). A gate
# on a loaded leaf with a long wire clocks its registers late, and shim
# input registers behind it then need more hold padding than their setup
# budget allows (run 27).
if {[info exists cts_gate_buffers] && [dict exists $cts_gate_buffers $revision]} {
  set added 0
  foreach name [dict get $cts_gate_buffers $revision] {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      error "no clock gate $name"
    }
    set pin [$gate findITerm CLK]
    set leaf_buffer [[[$pin getNet] getFirstOutput] getInst]
    if {![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
      error "$name is not clocked from a leaf buffer"
    }
    $pin disconnect
    $pin connect [[$leaf_buffer findITerm A] getNet]
    set place [$leaf_buffer getLocation]
    insert_buffer -buffer_cell $cts_gate_buffer -load_pins [get_pins $name/CLK] \
      -location [list [microns [lindex $place 0]] [microns [lindex $place 1]]] \
      -buffer_name gate_clock_$added -net_name gate_clock_net_$added
    puts "cts: $name clocked by a buffer of its own beside [$leaf_buffer getName]"
    incr added
  }
}

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

if {[info exists scan_leaf_order] && $scan_leaf_order} {
  source $flow_dir/scan.tcl
  order_chains_by_leaf $scan_chains scan_in scan_out $scan_no_end
}

# ------------------------------------------------------------------------------
# Common insertion target
# ------------------------------------------------------------------------------

# Each partition's registers are clocked at one common mean latency at SS, so
# that the top drives all partition clock pins alike. A shorter tree gets
# buffers ahead of its root, which every register shares, so its own timing
# stays as it is.
estimate_parasitics -placement
read_constraints_after_tree
if {[info exists cts_insertion_target]} {
  set clock_port [[ord::get_db_block] findBTerm core_clk]
  set port_box [$clock_port getBBox]
  set added 0
  while {$added < 8 && [mean_clock_arrival core_clk ss] < $cts_insertion_target - $cts_delay_step / 2} {
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets -of_objects [get_ports core_clk]] \
      -location [list [microns [$port_box xMin]] [microns [$port_box yMin]]] \
      -buffer_name clock_delay_$added -net_name clock_delay_net_$added
    incr added
    estimate_parasitics -placement
  }
  puts [format "cts: %d buffers ahead of the tree, mean latency at SS %.1f ps against %.1f" \
    $added [mean_clock_arrival core_clk ss] $cts_insertion_target]
}

# ------------------------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------------------------

# The tree leaves the partitions' clock pins some ps apart. Each pin has a
# leaf buffer of its own, which takes the size that brings the pin closest to
# the pins' mean arrival at SS and FF, each miss counted against its corner's
# share of the skew budget (cts_pin_skew). The eco stage sizes them again on
# the extracted wires where the routed pins miss those shares.
proc size_pin_driver {pin targets} {
  set name [[pin_driver $pin] getName]
  set best ""
  foreach cell $::cts_pin_buffers {
    replace_cell $name $cell
    estimate_parasitics -placement
    set cost 0.0
    foreach {corner target} $targets {
      set miss [expr {abs($target - [pin_arrival $pin $corner]) / [dict get $::cts_pin_skew $corner]}]
      set cost [expr {max($cost, $miss)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $cell
      set best_cost $cost
    }
  }
  replace_cell $name $best
  estimate_parasitics -placement
}

if {[info exists cts_pin_buffers]} {
  set pins [partition_clock_pins]
  estimate_parasitics -placement
  set targets {}
  foreach corner {ss ff} {
    set arrivals [pin_arrivals $pins $corner]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend targets $corner $mean
    puts [format "cts: partition clock pins at %s from the tree: %s ps, mean %.1f" \
      $corner [lmap arrival $arrivals {format %.1f $arrival}] $mean]
  }

  for {set round 0} {$round < 2} {incr round} {
    foreach pin $pins {
      size_pin_driver $pin $targets
    }
  }

  foreach corner {ss ff} {
    puts "cts: partition clock pins at $corner: [lmap arrival [pin_arrivals $pins $corner] {format %.1f $arrival}] ps"
  }
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
repair_hold $hold_margin

# Hold buffers in front of SRAM inputs join the read register band, which is
# kept free for them beside the pins.
foreach sram $srams {
  foreach pin [$sram getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      if {[$buffer getGroup] eq "NULL"} {
        $band addInst $buffer
      }
      set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    }
  }
}

detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report [stage_report 3_cts_timing]
report_worst_slack -max > $timing_report
report_tns -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns -min >> $timing_report
report_clock_skew >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $timing_report
puts [exec head -4 $timing_report]
write_area_report [stage_report 3_cts_area]

save_stage 3_cts
