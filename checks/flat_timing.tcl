# ------------------------------------------------------------------------------
# flat_timing.tcl   Flat timing of the top with its partitions
# ------------------------------------------------------------------------------

# One corner per session, because the port delays count from the mean clock
# arrival, which differs between corners. The views, constraints and list of
# open items can be copies (FLAT_VIEWS, CONSTRAINTS, PENDING), so that a
# broken input can be tried without touching the real ones.
set checks_dir [file dirname [file normalize [info script]]]
set root_dir   [file dirname $checks_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner          [string tolower [setting CORNER ss]]
set mode            [setting MODE func]
set build_root      [file normalize [setting BUILD_ROOT $root_dir/build]]
set views_root      [file normalize [setting FLAT_VIEWS $build_root]]
set constraints_dir [file normalize [setting CONSTRAINTS $root_dir/constraints]]
set pending_file    [file normalize [setting PENDING $root_dir/signoff/pending]]
set report_dir      [file normalize [setting FLAT_REPORT_DIR $build_root/checks_timing]]
set reference       [setting FLAT_REFERENCE flow]
set signoff_dir     [file normalize [setting FLAT_SIGNOFF_DIR $build_root/signoff]]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set path_count      [setting FLAT_PATH_COUNT 5000]
set listed_paths    [setting FLAT_LISTED_PATHS 10]

# Setup is judged at the slow corner and hold at the fast one.
set delay_kind [dict get {ss max ff min} $corner]
set check_name [dict get {max setup min hold} $delay_kind]
set figure_key [dict get {max setup_slack min hold_slack} $delay_kind]

# Partition modules and their levels
set partition_levels {courser_aligner aligner courser_slice slice}

file mkdir $report_dir
set report_file $report_dir/flat_${mode}_$corner.rpt
file delete $report_file
set report_lines {}
set failures {}

proc note {line} {
  lappend ::report_lines $line
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL $reason"
}

proc finish {summary} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set line "$verdict flat $::mode $::corner $summary"
  if {[llength $::failures]} {
    append line " ([join $::failures {; }])"
  }
  set report [open $::report_file w]
  puts $report [join $::report_lines \n]
  puts $report ""
  puts $report $line
  close $report
  puts $line
  exit [expr {[llength $::failures] > 0}]
}

proc need_file {file} {
  if {![file exists $file]} {
    fail "missing $file"
    finish "not timed"
  }
}

# Whether the list of open items holds an own key
proc pending {key} {
  if {![file exists $::pending_file]} {
    return 0
  }
  foreach line [split [exec cat $::pending_file] \n] {
    if {[lindex [string trim $line] 0] eq $key} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

need_file $pending_file
set libraries $::env(LIBS_[string toupper $corner])
foreach file $libraries {
  need_file $file
}
foreach level {aligner slice courser} {
  need_file $views_root/$level/6_final.v
  need_file $views_root/$level/6_final.spef
}
set sdc_file $constraints_dir/courser_$mode.sdc
need_file $sdc_file

note "Flat timing of courser, $mode mode, corner $corner"
note ""
note "Views      $views_root/{aligner,slice,courser}/6_final.{v,spef}"
note "SDC        $sdc_file"
note "Liberty    [llength $libraries] files of LIBS_[string toupper $corner]"
note ""

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

set run_start [clock seconds]

foreach file $libraries {
  read_liberty $file
}
foreach level {aligner slice courser} {
  read_verilog $views_root/$level/6_final.v
}
link_design courser

# Partition instances at the top
set instance_levels {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {[dict exists $partition_levels $module]} {
    dict set instance_levels [get_full_name $cell] [dict get $partition_levels $module]
  }
}
if {[dict size $instance_levels] != 5} {
  fail "found [dict size $instance_levels] partition instances, not 5"
  finish "not timed"
}

read_spef $views_root/courser/6_final.spef
dict for {instance level} $instance_levels {
  read_spef -path $instance $views_root/$level/6_final.spef
}

# Constraints
# Sign-off never sets layout_flow, so the scan ports keep their setup here.
#
# The port delays count from the top's own mean clock arrival, as in the
# top's sign-off, where the partitions are macros and are no sinks of the
# tree. The sign-off helper's register search is narrowed to the top's
# registers for that, and FLAT_ARRIVAL=all counts the partitions' too.
set arrival_registers [setting FLAT_ARRIVAL top]
rename all_registers flat_all_registers
proc all_registers {args} {
  set found [uplevel 1 [list flat_all_registers {*}$args]]
  if {$::arrival_registers ne "top" || [uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $found
  }
  set pattern "^([join [dict keys $::instance_levels] |])/"
  get_pins -quiet [lsearch -all -inline -not -regexp [lmap pin $found {get_full_name $pin}] $pattern]
}

set ::clock_tree_built 1
set sdc_output ""
if {[catch {tee -quiet -variable sdc_output [list read_sdc $sdc_file]} message]} {
  fail "SDC error: [lindex [split $message \n] 0]"
  finish "not timed"
}
set_propagated_clock [all_clocks]
set arrivals {}
foreach clock [all_clocks] {
  lappend arrivals [format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
note "Mean clock arrival, $arrival_registers registers: [join $arrivals {, }]"
set sdc_warnings [regexp -all -inline -line {^.*\[WARNING.*$} $sdc_output]
note "SDC warnings: [llength $sdc_warnings]"
foreach line [lrange $sdc_warnings 0 4] {
  note "  [string trim $line]"
}

# The timer only warns on a line that names no clock or matches nothing, and
# drops that line, so a warning fails the check as an error does.
if {[llength $sdc_warnings] > 0} {
  fail "[llength $sdc_warnings] SDC warnings, such as [string trim [lindex $sdc_warnings 0]]"
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# Outputs that drive no load (unused SRAM read bits, open half-adder carries)
# carry no parasitics and time nothing, so only loaded drivers are counted.
tee -quiet -variable annotation_output {report_parasitic_annotation -report_unannotated}
set unannotated {}
set floating 0
foreach line [split $annotation_output \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [llength [get_pins -quiet $name]] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$loads > 0} {
    lappend unannotated $name
  } else {
    incr floating
  }
}
note "Unannotated drivers with loads: [llength $unannotated] (at most $unannotated_limit), without loads: $floating"
foreach name [lrange $unannotated 0 4] {
  note "  $name"
}
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] unannotated drivers with loads, such as [lindex $unannotated 0]"
}

# Endpoints without a constraint would drop out of the figures unseen. An
# input that drives nothing is still listed as one, and is left to the
# structure check.
proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 0 || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] == 0} {
    return 1
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}
}

tee -quiet -variable unconstrained_output {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
set unread {}
foreach line [split $unconstrained_output \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {[Ww]arning|unconstrained} $name]} {
    continue
  }
  if {[unread_input $name]} {
    lappend unread $name
  } else {
    lappend unconstrained $name
  }
}
note "Unconstrained endpoints: [llength $unconstrained], and [llength $unread] unread inputs set aside"
foreach name [lrange $unconstrained 0 4] {
  note "  $name"
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# Level of a pin: the partition instance that holds it, or the top
proc pin_level {name} {
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && [dict exists $::instance_levels $head]} {
    return $head
  }
  return top
}

# Partition port that a crossing passes, found among the top net's pins. A
# hop between two partitions without a top cell is named by the receiving
# side's own net, which is its input port.
proc crossing_port {from to} {
  set from_level [pin_level [get_full_name $from]]
  set to_level   [pin_level [get_full_name $to]]
  set partition [expr {$to_level ne "top" ? $to_level : $from_level}]
  foreach pin [list $from $to] {
    if {[pin_level [get_full_name $pin]] ne "top"} {
      continue
    }
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set name [get_full_name $other]
      if {[string match $partition/* $name] && [llength [split $name /]] == 2} {
        return $name
      }
    }
  }
  set net [get_nets -quiet -of_objects $to]
  if {[llength $net]} {
    return [get_full_name $net]
  }
  return [get_full_name $to]
}

# Data part of a path: the levels of its start, its end and all its pins, and
# the partition ports where it crosses
proc classify {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set pins [lreverse [[$path_end path] pins]]
  set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  set pins [lrange $pins [expr {max($first, 0)}] end]
  set levels {}
  set crossings {}
  set previous ""
  foreach pin $pins {
    set level [pin_level [get_full_name $pin]]
    if {$level ni $levels} {
      lappend levels $level
    }
    if {$previous ne "" && [pin_level [get_full_name $previous]] ne $level} {
      lappend crossings [crossing_port $previous $pin]
    }
    set previous $pin
  }
  set start_level [pin_level [get_full_name [lindex $pins 0]]]
  set end_level   [pin_level [get_full_name [lindex $pins end]]]
  return [list $start_level $end_level $levels $crossings]
}

# Bus name of a crossing net, as the kind of boundary
proc crossing_kind {port} {
  regsub {\[\d+\]$} [lindex [split $port /] end] {} bus
  return $bus
}

proc path_entries {path_ends} {
  lmap path_end $path_ends {
    lassign [classify $path_end] start_level end_level levels crossings
    list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] $levels $crossings $start_level $end_level
  }
}

set path_ends [find_timing_paths -path_delay $delay_kind -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} {
  fail "no timed paths"
  finish "not timed"
}
set worst [get_property [lindex $path_ends 0] slack]
set last  [get_property [lindex $path_ends end] slack]
tee -quiet -variable tns_output [list report_tns -$delay_kind -digits 2]
regexp {tns\s+\S*\s*(-?[\d.]+)} $tns_output -> tns
if {![info exists tns]} {
  set tns [lindex $tns_output end]
}

set inside {}
foreach entry [path_entries $path_ends] {
  if {[llength [lindex $entry 3]] == 1} {
    lappend inside $entry
  }
}

# The boundary paths are searched apart, through the partitions' ports, as
# at FF they lie far behind the worst paths inside the levels.
set partition_ports {}
foreach instance [dict keys $instance_levels] {
  lappend partition_ports {*}[get_pins $instance/*]
}
set boundary_ends [find_timing_paths -path_delay $delay_kind -through $partition_ports \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set boundary_last [expr {[llength $boundary_ends] ? [get_property [lindex $boundary_ends end] slack] : ""}]

set boundary {}
set kinds {}
foreach entry [path_entries $boundary_ends] {
  if {[llength [lindex $entry 3]] == 1} {
    continue
  }
  lappend boundary $entry
  set slack [lindex $entry 0]
  foreach port [lsort -unique [lmap port [lindex $entry 4] {crossing_kind $port}]] {
    if {![dict exists $kinds $port]} {
      dict set kinds $port [list $slack 0 "[lindex $entry 1] -> [lindex $entry 2]"]
    }
    lassign [dict get $kinds $port] kind_worst kind_negative kind_path
    dict set kinds $port [list $kind_worst [expr {$kind_negative + ($slack < 0)}] $kind_path]
  }
}

# ------------------------------------------------------------------------------
# Own figures of the levels
# ------------------------------------------------------------------------------

# From the flow's final timing report, per corner and check
proc flow_figure {level} {
  set file $::build_root/$level/reports/6_final_timing.rpt
  need_file $file
  set section ""
  set section_kind ""
  set worst ""
  foreach line [split [exec cat $file] \n] {
    if {[regexp {^(Clock |Startpoint:)} $line]} {
      break
    }
    if {[regexp {^Corner (\S+)} $line -> section_corner]} {
      set section $section_corner
    } elseif {[regexp {^(min|max)_delay/} $line -> kind]} {
      set section_kind $kind
    } elseif {$section eq $::corner && $section_kind eq $::delay_kind
              && [regexp {(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq ""} {
    fail "no $::check_name slack at $::corner in $file"
  }
  return $worst
}

# From sign-off's report, in ns: the mode and corner's own figure if it has
# one, else the level's worst
proc signoff_figure {level} {
  set file $::signoff_dir/$level/report.json
  need_file $file
  set text [exec cat $file]
  set corner [string toupper $::corner]
  foreach key [list ${::figure_key}_${::mode}_${corner}_ns ${::figure_key}_ns] {
    if {[regexp "\"$key\"\\s*:\\s*(-?\[\\d.eE+-\]+)" $text -> value]} {
      return [expr {1000.0 * $value}]
    }
  }
  fail "no $::figure_key in $file"
  return ""
}

set own {}
foreach level {aligner slice courser} {
  switch $reference {
    flow    {dict set own $level [flow_figure $level]}
    signoff {dict set own $level [signoff_figure $level]}
    default {
      fail "FLAT_REFERENCE is $reference, not flow or signoff"
      finish "not timed"
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

proc path_line {entry} {
  lassign $entry slack start end levels crossings
  set via [expr {[llength $crossings] ? " via [join $crossings {, }]" : ""}]
  format "%8s  %s -> %s%s" [ps $slack] $start $end $via
}

note ""
note "Worst $check_name slack  [ps $worst] ps"
note "TNS                 [ps $tns] ps"
note "Paths examined      [llength $path_ends], one per endpoint, down to [ps $last] ps"
note "Boundary paths      [llength $boundary_ends], one per endpoint, down to [ps $boundary_last] ps"
note ""
# A level's own figure covers the paths that start or end in it, port paths
# included, so the flat figure beside it takes the same paths. The inside
# column has the paths that stay within the level.
note "Level comparison, $check_name slack in ps ($reference figures)"
note [format "  %-8s %10s %12s %12s %12s" level own flat difference "flat inside"]
foreach level {aligner slice courser} {
  set instances [expr {$level eq "courser" ? "top" : [dict keys [dict filter $instance_levels value $level]]}]
  set flat ""
  set flat_inside ""
  foreach entry [concat $boundary $inside] {
    lassign $entry slack start end levels crossings start_level end_level
    if {$start_level in $instances || $end_level in $instances} {
      if {$flat eq "" || $slack < $flat} {
        set flat $slack
      }
      if {[llength $levels] == 1 && ($flat_inside eq "" || $slack < $flat_inside)} {
        set flat_inside $slack
      }
    }
  }
  set own_figure [dict get $own $level]
  set difference [expr {$flat ne "" && $own_figure ne "" ? $flat - $own_figure : ""}]
  set flat_text   [expr {$flat eq "" ? "> [ps $last]" : [ps $flat]}]
  set inside_text [expr {$flat_inside eq "" ? "> [ps $last]" : [ps $flat_inside]}]
  note [format "  %-8s %10s %12s %12s %12s" $level [ps $own_figure] $flat_text [ps $difference] $inside_text]
}

note ""
note "Boundary kinds by partition port: worst slack, negative endpoints and worst path"
foreach {kind figures} [lsort -stride 2 -index {1 0} -real $kinds] {
  lassign $figures kind_worst kind_negative kind_path
  note [format "  %-20s %8s %6d  %s" $kind [ps $kind_worst] $kind_negative $kind_path]
}

note ""
note "Worst paths across a partition boundary"
foreach entry [lrange $boundary 0 [expr {$listed_paths - 1}]] {
  note [path_line $entry]
}
note ""
note "Worst paths inside one level"
foreach entry [lrange $inside 0 [expr {$listed_paths - 1}]] {
  note "[path_line $entry]  ([lindex $entry 3])"
}
note ""
note "Run time [expr {[clock seconds] - $run_start}] s"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$worst < 0} {
  if {[pending flat-timing]} {
    note "Negative slack, listed in pending as flat-timing"
  } else {
    fail "negative $check_name slack [ps $worst] ps"
  }
}

set worst_boundary [expr {[llength $boundary] ? [ps [lindex $boundary 0 0]] : "none"}]
set worst_inside   [expr {[llength $inside] ? [ps [lindex $inside 0 0]] : "> [ps $last]"}]
finish "$check_name WNS [ps $worst] ps TNS [ps $tns] ps, boundary $worst_boundary ps, inside levels $worst_inside ps"
