# ------------------------------------------------------------------------------
# scan_check.tcl   Chain trace and scan shift simulation
# ------------------------------------------------------------------------------

set checks_dir [file dirname [file normalize [info script]]]
set repository [file normalize $checks_dir/../..]
source $checks_dir/simulation.tcl

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Chains per level and the top's scan bits of each partition instance, as the
# Courser-FXT Interface Specification, section 2, gives them
set levels {
  aligner {module courser_aligner bench courser_aligner_scan_tb chains 16 parts {}}
  slice   {module courser_slice   bench courser_slice_scan_tb   chains 12 parts {}}
  courser {module courser         bench courser_scan_tb         chains 68 parts {
    u_aligner {level aligner first 4  count 16}
    u_slice0  {level slice   first 20 count 12}
    u_slice1  {level slice   first 32 count 12}
    u_slice2  {level slice   first 44 count 12}
    u_slice3  {level slice   first 56 count 12}
  }}
}

# Extra shift cycles beyond the longest chain
set pattern_margin 64

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

set level ""
set work ""
set netlists [dict create]
foreach {option value} $argv {
  switch -- $option {
    -level   {set level $value}
    -work    {set work [file normalize $value]}
    -netlist {
      lassign [split $value =] name path
      dict set netlists $name [file normalize $path]
    }
    default {
      puts stderr "scan_check: unknown option $option"
      exit 2
    }
  }
}
if {![dict exists $levels $level] || $work eq ""} {
  puts stderr "usage: scan_check.tcl -level aligner|slice|courser -work FOLDER -netlist LEVEL=FILE ..."
  exit 2
}

set results {}

proc result {status name {reason ""}} {
  global results
  lappend results $status
  puts [string trimright "$status $name $reason"]
}

proc finish {} {
  global results
  set passed [llength [lsearch -all $results PASS]]
  set failed [llength [lsearch -all $results FAIL]]
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

# Output pins of every kit cell, from the cell models
proc read_cell_outputs {files} {
  set outputs [dict create]
  foreach file $files {
    set channel [open $file]
    set cell ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*module\s+(\w+)} $line -> cell]} {
        dict set outputs $cell {}
      } elseif {$cell ne "" && [regexp {^\s*output\s+([^;]*);} $line -> names]} {
        foreach pin [split $names ,] {
          dict lappend outputs $cell [string trim $pin]
        }
      }
    }
    close $channel
  }
  return $outputs
}

# A net expression as a list of bit names, most significant bit first
proc expand_bits {expression widths} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach item [split [string range $expression 1 end-1] ,] {
      lappend bits {*}[expand_bits $item $widths]
    }
    return $bits
  }
  if {[string index $expression 0] eq "\\"} {
    return [list $expression]
  }
  if {[regexp {^(\d+)'[bB]([01xXzZ]+)$} $expression -> size value]} {
    return [lmap bit [split [format %0*s $size $value] ""] {string cat const $bit}]
  }
  if {[regexp {^(\d+)'[hHdD]} $expression]} {
    error "constant $expression is not bitwise"
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  if {[regexp {^\w+\[\d+\]$} $expression]} {
    return [list $expression]
  }
  if {[dict exists $widths $expression]} {
    lassign [dict get $widths $expression] msb lsb
    return [expand_bits "$expression\[$msb:$lsb\]" $widths]
  }
  return [list $expression]
}

# Every module of a structural netlist: its ports with direction and range,
# and for each instance the master and the bits on each pin
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set modules [dict create]
  set name ""

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} {
      dict set modules $name [dict create ports $ports widths $widths instances $instances assigns $assigns]
      set name ""
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\w+)} $statement -> name]} {
      set ports [dict create]
      set widths [dict create]
      set instances [dict create]
      set assigns {}
      continue
    }
    if {$name eq ""} {
      error "$file: statement outside a module: [string range $statement 0 80]"
    }
    if {[regexp {^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> kind msb lsb names]} {
      foreach net [split $names ,] {
        set net [string trim $net]
        if {$msb ne ""} {
          dict set widths $net [list $msb $lsb]
        }
        if {$kind ne "wire"} {
          dict set ports $net [list $kind $msb $lsb]
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      lappend assigns $left $right
      continue
    }

    # Instance: master, name (escaped names end at white space), connections
    set open [string first "(" $statement [string wordend $statement 0]]
    set master [string range $statement 0 [string wordend $statement 0]-1]
    set instance [string trim [string range $statement [string length $master] $open-1]]
    set escaped [expr {[string index $instance 0] eq "\\"}]
    if {$open < 0 || [string index $statement end] ne ")" || (!$escaped && ![string is wordchar -strict $instance])} {
      error "$file: can't read statement in $name: [string range $statement 0 80]"
    }
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} [string range $statement $open+1 end-1]] {
      dict set pins $pin [string trim $net]
    }
    dict set instances $instance [list $master $pins]
  }
  if {$name ne ""} {
    error "$file: module $name has no endmodule"
  }
  return $modules
}

# Drivers of every bit in one module: {kind instance pin}, where kind is
# cell, part (an instance of another netlist module) or assign
proc module_drivers {module cell_outputs modules} {
  set widths [dict get $module widths]
  set drivers [dict create]
  dict for {instance entry} [dict get $module instances] {
    lassign $entry master pins
    if {[dict exists $modules $master]} {
      set part_ports [dict get $modules $master ports]
      dict for {pin expression} $pins {
        lassign [dict get $part_ports $pin] direction msb lsb
        if {$direction ne "output"} {
          continue
        }
        set bits [expand_bits $expression $widths]
        if {$msb eq ""} {
          set pin_bits [list $pin]
        } else {
          set pin_bits [expand_bits "$pin\[$msb:$lsb\]" {}]
        }
        foreach bit $bits pin_bit $pin_bits {
          if {$bit ne "" && ![string match const* $bit]} {
            dict set drivers $bit [list part $instance $pin_bit]
          }
        }
      }
      continue
    }
    if {![dict exists $cell_outputs $master]} {
      continue
    }
    foreach pin [dict get $cell_outputs $master] {
      if {[dict exists $pins $pin]} {
        dict set drivers [dict get $pins $pin] [list cell $instance $pin]
      }
    }
  }
  foreach {left right} [dict get $module assigns] {
    foreach bit [expand_bits $left $widths] source [expand_bits $right $widths] {
      dict set drivers $bit [list assign $source ""]
    }
  }
  return $drivers
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Follows chain k of a module from scan_out[k] back to a scan input, through
# buffers, inverters, scan flops and the chains of partition instances.
# Returns {start flops inversions own parts}: own lists the module's own scan
# flops, parts the {instance chain} segments.
proc trace_chain {name chain} {
  global modules drivers traced
  if {[dict exists $traced $name $chain]} {
    return [dict get $traced $name $chain]
  }
  set module [dict get $modules $name]
  set instances [dict get $module instances]
  set widths [dict get $module widths]
  set module_drivers [dict get $drivers $name]

  set bit "scan_out\[$chain\]"
  set flops 0
  set inversions 0
  set own {}
  set parts {}
  set seen [dict create]
  while {1} {
    if {[dict exists $seen $bit]} {
      error "chain $chain of $name loops at $bit"
    }
    dict set seen $bit 1
    if {![dict exists $module_drivers $bit]} {
      if {[regexp {^scan_in\[(\d+)\]$} $bit -> start]} {
        break
      }
      error "chain $chain of $name reaches $bit, which nothing drives"
    }
    lassign [dict get $module_drivers $bit] kind instance pin
    if {$kind eq "assign"} {
      set bit $instance
      continue
    }
    lassign [dict get $instances $instance] master pins
    if {$kind eq "part"} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> part_chain]} {
        error "chain $chain of $name reaches $instance/$pin"
      }
      lassign [trace_chain $master $part_chain] part_start part_flops part_inversions
      if {$part_start != $part_chain} {
        error "chain $part_chain of $master leads back to scan_in\[$part_start\]"
      }
      incr flops $part_flops
      incr inversions $part_inversions
      lappend parts [list $instance $part_chain]
      set input_bits [expand_bits [dict get $pins scan_in] $widths]
      set bit [lindex $input_bits end-$part_chain]
      continue
    }
    switch -regexp -- $master {
      {^(BUF|HB|CKBUF)} {
        set bit [dict get $pins A]
      }
      {^(INV|CKINV)} {
        incr inversions
        set bit [dict get $pins A]
      }
      {^SDF} {
        incr flops
        incr inversions
        lappend own $instance
        if {![dict exists $pins SI]} {
          error "scan flop $instance of $name has no SI connection"
        }
        set bit [dict get $pins SI]
      }
      default {
        error "chain $chain of $name passes $master $instance/$pin"
      }
    }
  }
  set entry [list $start $flops $inversions $own $parts]
  dict set traced $name $chain $entry
  return $entry
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

set level_module [dict get $levels $level module]
set parts [dict get $levels $level parts]
set chains [dict get $levels $level chains]
set needed [lsort -unique [concat $level [lmap {instance part} $parts {dict get $part level}]]]

file mkdir $work
set copies {}
foreach name $needed {
  if {![dict exists $netlists $name] || ![file exists [dict get $netlists $name]]} {
    set path [expr {[dict exists $netlists $name] ? [dict get $netlists $name] : "none given"}]
    result FAIL $level.netlist "no netlist of $name ($path)"
    finish
  }
  if {[catch {copy_netlist [dict get $netlists $name] $work/$name.v} copy]} {
    result FAIL $level.netlist $copy
    finish
  }
  lappend copies $copy
}
result PASS $level.netlist

if {[catch {kit_models} models]} {
  result FAIL $level.netlist $models
  finish
}
set cell_outputs [read_cell_outputs $models]
set modules [dict create]
foreach copy $copies {
  set modules [dict merge $modules [read_netlist $copy]]
}
if {![dict exists $modules $level_module]} {
  result FAIL $level.netlist "no module $level_module"
  finish
}

set drivers [dict create]
dict for {name module} $modules {
  dict set drivers $name [module_drivers $module $cell_outputs $modules]
}
set traced [dict create]

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

set lengths {}
set inverting {}
set traced_chains {}
set own_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[catch {trace_chain $level_module $chain} entry]} {
    puts [format "chain %2d  not traced" $chain]
    result FAIL $level.chain$chain "trace: $entry"
    lappend lengths 0
    lappend inverting 0
    continue
  }
  lassign $entry start flops inversions own path
  lappend lengths $flops
  lappend inverting [expr {$inversions % 2}]
  lappend own_flops {*}$own
  set through [join [lmap segment $path {join $segment " chain "}] ", "]
  puts [string trimright [format "chain %2d  %5d flops  %-12s  %s" $chain $flops \
    [expr {$inversions % 2 ? "inverting" : "noninverting"}] $through]]

  set expected_path {}
  dict for {instance part} $parts {
    set first [dict get $part first]
    if {$chain >= $first && $chain < $first + [dict get $part count]} {
      set expected_path [list [list $instance [expr {$chain - $first}]]]
    }
  }
  if {$start != $chain} {
    result FAIL $level.chain$chain "trace: leads back to scan_in\[$start\]"
  } elseif {$path ne $expected_path} {
    result FAIL $level.chain$chain "trace: runs through {$path}, expected {$expected_path}"
  } else {
    lappend traced_chains $chain
  }
}

# Every own scan flop of the level lies on exactly one chain.
set scan_flops [dict create]
dict for {instance entry} [dict get $modules $level_module instances] {
  if {[string match SDF* [lindex $entry 0]]} {
    dict set scan_flops $instance 0
  }
}
set unique_flops [lsort -unique $own_flops]
set missing [expr {[dict size $scan_flops] - [llength $unique_flops]}]
set repeated [expr {[llength $own_flops] - [llength $unique_flops]}]
puts "$level_module: [dict size $scan_flops] scan flops of its own, [llength $unique_flops] on the chains"
if {$missing != 0 || $repeated != 0} {
  result FAIL $level.flops "$missing scan flops on no chain, $repeated on two"
} else {
  result PASS $level.flops
}

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

set cycles [expr {[tcl::mathfunc::max {*}$lengths] + $pattern_margin}]
set plusargs [list +cycles=$cycles]
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend plusargs +length$chain=[lindex $lengths $chain] +invert$chain=[lindex $inverting $chain]
}

set files [concat $models [sram_models] $copies \
  $checks_dir/courser_scan_driver.sv $checks_dir/[dict get $levels $level bench].sv]
set start_time [clock milliseconds]
set status [run_simulation $files [dict get $levels $level bench] $plusargs $work/simulation.log]
set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
puts [format "simulation of %d cycles at 10 ns in %.1f s, log %s" $cycles $seconds $work/simulation.log]

set channel [open $work/simulation.log]
set log [read $channel]
close $channel
set verdicts [dict create]
foreach {- chain measured verdict} [regexp -all -inline -line {^chain\s+(\d+)\s+measured\s+(-?\d+)\s+(pass|fail)$} $log] {
  dict set verdicts $chain [list $measured $verdict]
}

# A chain that the trace failed gets no expected length, so its simulation
# result is only shown.
set failed_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $verdicts $chain]} {
    continue
  }
  lassign [dict get $verdicts $chain] measured verdict
  set length [lindex $lengths $chain]
  set seen [expr {$measured < 0 ? "no steady delay" : "a delay of $measured cycles"}]
  if {$verdict ne "pass"} {
    incr failed_chains
  }
  if {$chain ni $traced_chains} {
    puts "chain $chain: the simulation saw $seen"
  } elseif {$verdict ne "pass"} {
    result FAIL $level.chain$chain "expected the pattern after $length cycles, saw $seen"
  } else {
    result PASS $level.chain$chain
  }
}

if {[dict size $verdicts] != $chains} {
  result FAIL $level.simulation "exit $status, [dict size $verdicts] of $chains chains reported, see $work/simulation.log"
} elseif {$status != 0 && $failed_chains == 0} {
  result FAIL $level.simulation "exit $status with every chain passing, see $work/simulation.log"
} else {
  result PASS $level.simulation
}

finish
