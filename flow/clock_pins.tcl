# ------------------------------------------------------------------------------
# clock_pins.tcl   Arrivals at the partitions' clock pins of the top
# ------------------------------------------------------------------------------

# The clock pins of every partition instance at the top
proc partition_clock_pins {} {
  set pins {}
  foreach part $::partitions {
    foreach inst [instances_of courser_$part] {
      lappend pins $inst/core_clk
    }
  }
  return $pins
}

# The arrival of a pin at one corner, taken midway between its early and late
# arrival of the rising edge, as the port budgets take it
proc pin_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_arrivals {pins corner} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [pin_arrival $pin $corner]
  }
  return $arrivals
}

# The pins' spread of arrivals at each corner over that corner's share of the
# skew budget (cts_pin_skew), the larger of the two: above 1, a share is missed.
proc pin_skew_cost {pins} {
  set cost 0.0
  foreach {corner share} $::cts_pin_skew {
    set arrivals [pin_arrivals $pins $corner]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set cost [expr {max($cost, $spread / $share)}]
  }
  return $cost
}

# The instance that drives a pin's net
proc pin_driver {pin} {
  return [[[[[ord::get_db_block] findITerm $pin] getNet] getFirstOutput] getInst]
}
