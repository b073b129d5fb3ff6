# ------------------------------------------------------------------------------
# pdn.tcl   Power grid of partitions and top
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Partition: rails, M5/M6 mesh, M6 straps as the block's supply pins
# ------------------------------------------------------------------------------

# Straps stand centred in the core, so the rails run out equally far past the
# first and the last strap at both ends.
proc centred_offset {span width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  return [expr {round(1000 * fmod($span - $pair, $pitch) / 2.0) / 1000.0}]
}

if {$level ne "courser"} {
  lassign $core_area core_x0 core_y0 core_x1 core_y1
  set pdn_m5_offset [centred_offset [expr {$core_x1 - $core_x0}] $pdn_m5_width $pdn_m5_spacing $pdn_m5_pitch]
  set pdn_m6_offset [centred_offset [expr {$core_y1 - $core_y0}] $pdn_m6_width $pdn_m6_spacing $pdn_m6_pitch]

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
  add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
    -pitch $pdn_m6_pitch -offset $pdn_m6_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The SRAMs' supply pins are M4 bars across the macro. Their own M5 straps
  # are denser than the core's, because a 64x21 is only 5.5 um wide and would
  # meet a single pair of core straps. The grid's halo is half the rows' halo,
  # so the rails next to a macro keep their vias.
  if {[llength [instances_of fakeram7_64x256]] + [llength [instances_of fakeram7_64x21]] > 0} {
    define_pdn_grid -name sram -macro -cells {fakeram7_.*} -voltage_domains CORE \
      -halo [expr {$macro_halo / 2}]
    add_pdn_stripe -grid sram -layer M5 -width $pdn_sram_m5_width -spacing $pdn_m5_spacing \
      -pitch $pdn_sram_m5_pitch -offset $pdn_sram_m5_offset
    add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1
    add_pdn_connect -grid sram -layers {M5 M6}
  }
}

# ------------------------------------------------------------------------------
# Top: rails, M5 straps over the own rows, M7 over everything, M8/M9 mesh
# ------------------------------------------------------------------------------

# No M6 straps at the top, because partition pins and the wires between the
# slices run on M6. M5 and M7 both run upright, so M8 joins them.
if {$level eq "courser"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
  add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
    -pitch $pdn_m7_pitch -offset $pdn_m7_offset
  add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
    -pitch $pdn_m8_pitch -offset $pdn_m8_offset
  add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
    -pitch $pdn_m9_pitch -offset $pdn_m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  # The stack from M5 to M8 passes V6, whose cuts the deck wants 45 nm apart,
  # and pdngen's default array sets them 34 nm apart (17,656 spacing markers
  # at sign-off). Its M6 pads may stand at most 640 nm tall, and with all the
  # rows that the 1.6 um M8 strap holds they took its height (557 markers),
  # so six rows of cuts are kept.
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions bring their supply up as M6 straps, and M7 lands on them. The
  # cut pitch keeps the V6 cuts 45 nm apart, as the kit's deck wants.
  define_pdn_grid -name partitions -macro -cells {courser_aligner courser_slice} \
    -voltage_domains CORE -halo 0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# ------------------------------------------------------------------------------
# SRAM supply landings
# ------------------------------------------------------------------------------

# The SRAM supply bars are 96 nm tall, an even multiple of the M4 width, and
# a generated M4-M5 via fills the bar's height, which the deck forbids for a
# drawn shape. Each landing therefore takes a via of its own, one row of cuts
# with a 72 nm pad inside the bar.
proc narrow_sram_landings {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bar [expr {round(0.096 * $dbu)}]
  set pad [expr {round(0.072 * $dbu)}]
  set m4 [[ord::get_db_tech] findLayer M4]
  set landings {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $m4 || [$sbox yMax] - [$sbox yMin] != $bar} {
          continue
        }
        lappend landings [list $swire $sbox $via]
      }
    }
  }
  set narrow {}
  foreach landing $landings {
    lassign $landing swire sbox via
    if {![dict exists $narrow $via]} {
      set params [$via getViaParams]
      set cut [$params getYCutSize]
      $params setYBottomEnclosure [expr {($pad - $cut) / 2}]
      set new [odb::dbVia_create $block sram_landing[dict size $narrow]]
      $new setViaParams $params
      $new setViaGenerateRule [$via getViaGenerateRule]
      dict set narrow $via $new
    }
    lassign [$sbox getViaXY] x y
    odb::dbSBox_create $swire [dict get $narrow $via] $x $y [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
  }
  if {[llength $landings] == 0} {
    error "no SRAM supply landing found on the M4 bars"
  }
  puts "SRAM supply landings narrowed: [llength $landings]"
}

if {$level ne "courser" && [llength [instances_of fakeram7_64x256]] + [llength [instances_of fakeram7_64x21]] > 0} {
  narrow_sram_landings
}
