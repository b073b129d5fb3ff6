# ------------------------------------------------------------------------------
# floorplan.tcl   Top: partitions round the notch
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The aligner stands in the lower arm, 12 um from the notch's vertical edge.
# The slices stand in a row in the upper arm, u_slice0 at the right next to
# the top logic, each 8 um under the die's top edge.
set aligners [instances_of courser_aligner]
set slices [instances_of courser_slice]
if {[llength $aligners] != 1 || [llength $slices] != 4} {
  error "the top needs one courser_aligner and four courser_slice instances"
}

place_macro -macro_name [lindex $aligners 0] -location $aligner_origin -orientation R0 -exact
foreach name $slices {x y} $slice_origins {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# ------------------------------------------------------------------------------
# Rows clear of the slice pins
# ------------------------------------------------------------------------------

# Buffers placed in the channel rows beside the slices' chain pins left M4
# spacing and M5 shorts at every pin row, because their wires had to turn
# into the dense pin rows. The rows in the channels on both sides of every
# slice are therefore cut away before the taps go in. A placement blockage
# would leave the taps under it. The rows above the slices stay for the
# buffers of the shim ports, whose pins face the die's top edge.
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set right [$box xMax]
    odb::dbRow_destroy $row
    set count [expr {($x0 - $origin_x) / $step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_left $site $origin_x $origin_y $orient HORIZONTAL $count $step
    }
    set start [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
    set count [expr {($right - $start) / $step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_right $site $start $origin_y $orient HORIZONTAL $count $step
    }
  }
}

set die_top [expr {round([tcl::mathfunc::max {*}[lmap {x y} $die_area {set y}]] * $dbu)}]
set channel [expr {round($channel_width * $dbu)}]
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  clear_rows [expr {[$box xMin] - $channel}] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]
}
