# ------------------------------------------------------------------------------
# cts.tcl   Clock tree, timing repair and hold buffers
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] load.tcl]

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
  $pin connect [[$nearest findITerm CLK] getNet]
  puts "cts: [$sram getName] clocked from [[[$nearest findITerm CLK] getNet] getName]"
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
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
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
