# ----------------------------------------------------------------------
# port_timing.tcl
# Interface slacks and ring pin timing
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file     [setting PORT_TIMING_DB build/flow/8_final.odb]
set spef_file   [setting PORT_TIMING_SPEF build/flow/8_final.spef]
set sdc_file    [setting PORT_TIMING_SDC constraints/acq_engine_func.sdc]
set corner      [setting PORT_TIMING_CORNER SS]
set report_file [setting PORT_TIMING_REPORT build/checks/port_timing_$corner.txt]

set lines    [list]
set failures [list]

proc line {text} {
  lappend ::lines $text
}

proc fail {text} {
  lappend ::failures $text
}

proc finish {} {
  foreach failure $::failures {
    line "PORT_TIMING FAIL: $failure"
  }
  if {![llength $::failures]} {
    line "PORT_TIMING PASS"
  }
  file mkdir [file dirname $::report_file]
  set channel [open $::report_file w]
  foreach text $::lines {
    puts $text
    puts $channel $text
  }
  close $channel
  exit [expr {[llength $::failures] ? 1 : 0}]
}

line "port timing: $db_file, $spef_file, $sdc_file, corner $corner"

foreach {label file} [list database $db_file parasitics $spef_file constraints $sdc_file] {
  if {![file readable $file]} {
    fail "$label $file is missing"
  }
}
if {$corner ni {SS FF}} {
  fail "PORT_TIMING_CORNER must be SS or FF, not $corner"
}
if {[llength $failures]} {
  finish
}

# ----------------------------------------------------------------------
# Design, one corner
# ----------------------------------------------------------------------

set_thread_count 4
read_db $db_file
source $platform_dir/liberty_suppressions.tcl

# One file per group and flavour: the kit holds a second FF release of
# SIMPLE_RVT, which sign-off does not read
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# The parasitics go in ahead of the constraints, so that the reference
# registers of the port delays are chosen on the extracted clock tree
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

proc worst_path {check args} {
  set delay [dict get {setup max hold min} $check]
  set paths [find_timing_paths {*}$args -path_delay $delay \
    -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  return [lindex $paths 0]
}

# Slack of a path, or empty after a failure
proc slack_of {path label} {
  if {$path eq ""} {
    fail "no path for $label"
    return ""
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    fail "$label slack reads '$slack'"
    return ""
  }
  return $slack
}

proc path_ends {path} {
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

switch $corner {
  SS { set clock_checks {setup hold} ; set port_check setup }
  FF { set clock_checks {hold}       ; set port_check hold }
}

# ----------------------------------------------------------------------
# clk_core and clk_trk
# ----------------------------------------------------------------------

foreach {launch capture} {clk_core clk_trk clk_trk clk_core} {
  set launch_clock  [get_clocks -quiet $launch]
  set capture_clock [get_clocks -quiet $capture]
  if {![llength $launch_clock] || ![llength $capture_clock]} {
    fail "$launch or $capture is not a clock of $sdc_file"
    continue
  }
  foreach check $clock_checks {
    set path  [worst_path $check -from $launch_clock -to $capture_clock]
    set slack [slack_of $path "$check $launch->$capture"]
    if {$slack ne ""} {
      line [format "PORT_TIMING %s %s %s->%s %.1f ps (%s)" $corner $check $launch $capture $slack [path_ends $path]]
    }
  }
}

# ----------------------------------------------------------------------
# Port paths by interface
# ----------------------------------------------------------------------

# Pattern, direction and the clock of its budget
set interfaces {
  smp_*      from clk_core
  hof_lost   from clk_trk
  ring_in_*  from clk_ring
  hof_*      to   clk_trk
  ring_out_* to   clk_ring
}

# Each ring port delay D counts from the clk_ring arrival L at a
# reference register, late for setup and early for hold. With period T
# and uncertainties Us and Uh, the ring figures follow from the slacks:
#   ring_out after the edge      SS  T - Us - D_out_max + L - setup slack
#                                FF  L + Uh - D_out_min + hold slack
#   ring_in ahead of next edge   SS  T - (L + D_in_max + driver) - setup slack
#   ring_in held after the edge  FF  (L + D_in_min + driver) - hold slack
# The ring_out figures are the data arrival at the output port, and each
# bracket is the arrival at the input pin. That includes the budgeted
# driver's delay into the pin's load, which OpenSTA puts on the arc to
# the first load, so the arrival there is taken as the one at the pin.
set ring_lines [list]

# A path from find_timing_paths is freed by the next search, so each
# ring figure is read before the next interface is timed.
foreach {pattern direction budget_clock} $interfaces {
  set kind  [dict get {from input to output} $direction]
  set ports [get_ports -quiet -filter "direction == $kind" $pattern]
  if {![llength $ports]} {
    fail "no $kind matches $pattern"
    continue
  }
  set path  [worst_path $port_check -$direction $ports]
  set slack [slack_of $path "$port_check $direction $pattern"]
  if {$slack eq ""} {
    continue
  }
  set clock [clock_name [get_property $path [expr {$direction eq "from" ? "startpoint_clock" : "endpoint_clock"}]]]
  if {$clock ne $budget_clock} {
    fail "the worst $port_check path $direction $pattern is timed on $clock, not $budget_clock"
    continue
  }
  line [format "PORT_TIMING %s %s %s %s %.1f ps (%s)" $corner $port_check $direction $pattern $slack [path_ends $path]]

  if {![string match ring_* $pattern]} {
    continue
  }
  set points  [get_property $path points]
  set launch  [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]
  if {$launch ne "clk_ring" || $capture ne "clk_ring" || [$path is_path_delay] || [llength $points] < 2} {
    fail "the worst $port_check path $direction $pattern is not timed from clk_ring to clk_ring"
    continue
  }
  if {$pattern eq "ring_out_*"} {
    set arrival [get_property [lindex $points end] arrival]
    lappend ring_lines [format "PORT_TIMING %s clock-to-output ring_out_* %.1f ps" $corner $arrival]
  } elseif {$port_check eq "setup"} {
    set period [get_property [get_clocks clk_ring] period]
    set at_pin [get_property [lindex $points 1] arrival]
    lappend ring_lines [format "PORT_TIMING %s setup-requirement ring_in_* %.1f ps" $corner [expr {$period - $at_pin - $slack}]]
  } else {
    set at_pin [get_property [lindex $points 1] arrival]
    lappend ring_lines [format "PORT_TIMING %s hold-requirement ring_in_* %.1f ps" $corner [expr {$at_pin - $slack}]]
  }
}

foreach text $ring_lines {
  line $text
}

finish
