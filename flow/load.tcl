# ------------------------------------------------------------------------------
# load.tcl   Kit views, level settings and stage database
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

if {![info exists ::env(LEVEL)]} {
  error "LEVEL is not set (aligner, slice or courser)"
}
set level $::env(LEVEL)
if {![file exists $flow_dir/$level/settings.tcl]} {
  error "no settings for level $level"
}

# A scratch build tree can stand in for build/ by BUILD_ROOT.
set build_root $root_dir/build
if {[info exists ::env(BUILD_ROOT)]} {
  set build_root [file normalize $::env(BUILD_ROOT)]
}
set build_dir $build_root/$level

set constraints_dir $root_dir/constraints
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints_dir [file normalize $::env(CONSTRAINTS)]
}
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/logs

# The revision being built, base or final, for settings that differ
set revision base
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Commands of the layout tool's own, such as trial edits, come from hooks
# that the make include names.
if {![info exists ::env(LAYOUT_HOOKS)]} {
  error "LAYOUT_HOOKS is not set; run the stage through make"
}
foreach hook $::env(LAYOUT_HOOKS) {
  source $hook
}

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# The kit's files come from the make include, which exports them.
foreach name {PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS LIBS_FF} {
  if {![info exists ::env($name)]} {
    error "$name is not set; run the stage through make"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set corners      {ss ff}

# Weak and delay cells stay out of repair, and so do latches, clock gates and
# flops without a scan twin. Scan flops may be sized.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}
set hold_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# SS supply, and the power that the drop estimate gives each SRAM
set supply_ss    0.63
set macro_power_w {fakeram7_64x256 0.007 fakeram7_64x21 0.0015}

# Each flavour has its own implant layers, so gaps beside SLVT cells take
# SLVT fill.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# The SRAM views are typical only, so both corners read the same file.
proc corner_libraries {corner} {
  return $::env(LIBS_[string toupper $corner])
}

# Partition abstracts, used at the top
proc partition_lef {part} {
  return $::build_root/$part/abstract/$part.lef
}
proc partition_lib {part corner} {
  if {[info exists ::partition_view_dir]} {
    return $::partition_view_dir/${part}_$corner.lib
  }
  return $::build_root/$part/abstract/${part}_$corner.lib
}

# ------------------------------------------------------------------------------
# Stage procedures
# ------------------------------------------------------------------------------

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
    foreach part $::partitions {
      read_liberty -corner $corner [partition_lib $part $corner]
    }
  }
}

proc read_lefs {} {
  foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
  }
  foreach part $::partitions {
    read_lef [partition_lef $part]
  }
}

# The platform's wire values leave M8 and M9 without resistance, which stops
# the drop analysis. They get the extraction rules' values.
proc read_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
}

proc read_constraints {} {
  set ::layout_flow 1
  read_sdc $::constraints_dir/$::level.sdc
}

# Port delays count from the registers' mean clock arrival, which the SDC
# finds from the tree once clock_tree_built is set. Parasitics must be in
# place first.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  set ::layout_flow 1
  read_sdc $::constraints_dir/$::level.sdc
  set_propagated_clock [all_clocks]
}

# Hold repair may use the kit's delay cells, which the weak-cell rule bars
# elsewhere. The partitions' inputs take some 40 ps of hold buffers each.
proc repair_hold {margin args} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent {*}$args
  set_dont_use $::hold_cells
}

# Every switching input keeps the buffer or inverter that placement and
# repair put behind it, which the level's timing views and sign-off's
# electrical check expect. Setup repair may rebuild logic onto the port net
# itself, past that buffer (run 26: a remapped gate on the slice's
# shim_rx_ready). Loads on an input's net other than buffers and inverters go
# behind a new port buffer. Clock inputs keep their tree.
proc restore_port_buffers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  set restored 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} {
      continue
    }
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]
          && ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set box [$port getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $loads] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name port_buffer_$restored -net_name port_buffer_net_$restored
    puts "port buffer: [llength $loads] loads of [$port getName] behind a new buffer"
    incr restored
  }
  return $restored
}

# Setup repair adds its new cells to the group of the cell they drive from,
# so inverters can land in the SRAM read band. Members other than flops and
# buffers leave the group, and the next legalization moves them out.
proc clear_read_band {} {
  set band [[ord::get_db_block] findGroup sram_read_band]
  if {$band eq "NULL"} {
    return
  }
  foreach inst [$band getInsts] {
    if {![regexp {^(SDF|DFF|BUF|HB)} [[$inst getMaster] getName]]} {
      $band removeInst $inst
    }
  }
}

# The corner above a level's SRAM column, in microns: from the core's left
# edge to the column's right edge, and from the halo above the highest 64x256
# to the core's top
proc column_corner {} {
  lassign $::core_area x0 y0 x1 y1
  set right 0
  set top 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram7_* $master]} {
      continue
    }
    set box [$inst getBBox]
    set right [expr {max($right, [$box xMax])}]
    if {$master eq "fakeram7_64x256"} {
      set top [expr {max($top, [$box yMax])}]
    }
  }
  return [list $x0 [expr {[microns $top] + $::macro_halo}] [microns $right] $y1]
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_wire_values
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Database units to microns
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of a master, by name
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# The layout tool draws no pictures, so OpenROAD renders the stage's DEF.
proc draw_picture {stage} {
  set log $::build_dir/logs/${stage}_picture.log
  if {[catch {
    exec env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$stage LEVEL=$::level BUILD_ROOT=$::build_root \
      openroad -no_init -exit $::flow_dir/picture.tcl >& $log
  }]} {
    puts "picture: failed, see $log"
  }
}

proc stage_report {stage} {
  return $::report_dir/$stage.rpt
}

# Core area from its outline, a box or a polygon, in square microns
proc core_area_um2 {} {
  if {[llength $::core_area] == 4} {
    lassign $::core_area x0 y0 x1 y1
    set corners [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
  } else {
    set corners $::core_area
  }
  set twice_area 0.0
  set count [expr {[llength $corners] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    lassign [lrange $corners [expr {2 * (($i + 1) % $count)}] [expr {2 * (($i + 1) % $count) + 1}]] x1 y1
    set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($twice_area) / 2.0}]
}

# Utilization counts cells, taps and macros over the core, as sign-off does.
# Fill and decap cells are left out, so the final report compares with the
# placed one.
proc write_area_report {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [core_area_um2]
  set area(macro) 0.0
  set area(tap) 0.0
  set area(cell) 0.0
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set um2 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } else {
      set kind cell
      incr cells
      incr slvt [string match *_SL $name]
      incr flops [string match SDF* $name]
    }
    set area($kind) [expr {$area($kind) + $um2}]
  }
  set used [expr {$area(cell) + $area(tap) + $area(macro)}]

  set report [open $file w]
  puts $report [format "%-30s %10.1f um2" "core area" $core]
  puts $report [format "%-30s %10.1f um2" "macro area" $area(macro)]
  puts $report [format "%-30s %10.1f um2" "tap area" $area(tap)]
  puts $report [format "%-30s %10.1f um2" "standard cell area" $area(cell)]
  puts $report [format "%-30s %10d" "standard cells" $cells]
  puts $report [format "%-30s %10d" "scan flops" $flops]
  puts $report [format "%-30s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $report [format "%-30s %10.1f %%" "utilization" [expr {100.0 * $used / $core}]]
  puts $report [format "%-30s %10.1f %%" "utilization beside macros" \
    [expr {100.0 * ($used - $area(macro)) / ($core - $area(macro))}]]
  puts $report [format "%-30s %10.1f um2" "core at planned utilization" \
    [expr {$used / $::planned_utilization}]]
  close $report
  puts [exec cat $file]
}

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

# Inner edges of an L-shaped die, as {x0 y0 x1 y1}: the outline's edges that
# are not on its bounding box
proc inner_edges {} {
  if {[llength $::die_area] == 4} {
    return {}
  }
  set xs [lmap {x y} $::die_area {set x}]
  set ys [lmap {x y} $::die_area {set y}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set count [expr {[llength $::die_area] / 2}]
  set edges {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $::die_area [expr {2 * $i}] end] x0 y0
    lassign [lrange $::die_area [expr {2 * (($i + 1) % $count)}] end] x1 y1
    set on_box [expr {($x0 == $x1 && ($x0 == [lindex $box 0] || $x0 == [lindex $box 2]))
      || ($y0 == $y1 && ($y0 == [lindex $box 1] || $y0 == [lindex $box 3]))}]
    if {!$on_box} {
      lappend edges [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  return $edges
}

# Whether sign-off's list of open items holds this level's routing
proc routing_pending {} {
  set file $::root_dir/signoff/pending
  if {![file exists $file]} {
    return 0
  }
  foreach line [split [exec cat $file] "\n"] {
    set key [lindex [string trim $line] 0]
    if {$key eq "" || [string match "#*" $key]} {
      continue
    }
    lassign [split $key :] name check
    if {$check eq "routing" && [string match $name $::level]} {
      return 1
    }
  }
  return 0
}

# The router marks every pin on an inner edge of a polygon die against the
# space outside the die. Sign-off's own check of the same layout does not, so
# those markers are counted apart. Any other marker fails the stage, after the
# database is saved for a look, unless the level's routing is listed as open.
proc check_router_markers {drc_report} {
  set counted 0
  set set_aside 0
  if {[file exists $drc_report]} {
    set edges [inner_edges]
    set text [exec cat $drc_report]
    foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
        {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
      set on_edge 0
      if {[string match *obstruction* $sources]} {
        foreach edge $edges {
          lassign $edge ex0 ey0 ex1 ey1
          set near 0.002
          if {$x0 >= $ex0 - $near && $x1 <= $ex1 + $near && $y0 >= $ey0 - $near && $y1 <= $ey1 + $near
              && ((abs($x0 - $ex0) <= $near || abs($x1 - $ex0) <= $near) && $ex0 == $ex1
                  || (abs($y0 - $ey0) <= $near || abs($y1 - $ey0) <= $near) && $ey0 == $ey1)} {
            set on_edge 1
          }
        }
      }
      if {$on_edge} {
        incr set_aside
      } else {
        incr counted
      }
    }
  }
  puts "route: $counted router markers, $set_aside more on pins of the die's inner edges"
  if {$counted > 0 && ![routing_pending]} {
    error "$counted router markers, see $drc_report"
  }
}

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

set partitions {}
set route_hold_options {}
source $flow_dir/$level/settings.tcl
