# ------------------------------------------------------------------------------
# floorplan.tcl   Netlist to floorplan, grid, pins and scan flops
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/pins.tcl
source $flow_dir/scan.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lefs
read_libraries
read_verilog $build_dir/synth/synth.v
link_design $top_module
read_wire_values
read_constraints

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

swap_scan_flops scan_en $scan_exclude

# ------------------------------------------------------------------------------
# Die, rows and tracks
# ------------------------------------------------------------------------------

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros and regions of the level
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/$level/floorplan.tcl

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

# The end caps are tap cells too, so the short rows in the top's channels
# have a tap at each end.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_height $row_min_height
source $flow_dir/pdn.tcl

# ------------------------------------------------------------------------------
# Pins, clear of the grid's straps
# ------------------------------------------------------------------------------

source $flow_dir/$level/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks
if {[info exists ::env(BASE_PINS)] && $::env(BASE_PINS) ne ""} {
  keep_base_pins $::env(BASE_PINS)/$level/1_floorplan.def
}

# ------------------------------------------------------------------------------
# Area report and database
# ------------------------------------------------------------------------------

write_area_report [stage_report 1_floorplan]
save_stage 1_floorplan
