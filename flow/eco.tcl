# ----------------------------------------------------------------------
# eco.tcl
# Timing, slew and hold repair on a routed database
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set build   $::env(BUILD)
set reports $build/reports
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set route_thread_count 12
set_thread_count $route_thread_count

read_db $build/$input.odb
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

set bottom_layer [lindex $signal_layers 0]
set top_layer    [lindex $signal_layers 1]
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Parasitics of the routed design
# ----------------------------------------------------------------------

read_spef -corner slow $build/$input.spef
read_spef -corner fast $build/$input.spef
set_propagated_clock [all_clocks]

proc report_state {file} {
  sta::redirect_file_begin $file
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end
  sta::redirect_file_end
}
report_state $reports/${output}_before.txt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The placement estimate after global route missed about 3 ps of hold
# at FF and some slews against the extracted wires, so the repair works
# on the extraction, with a margin for the 5% derate of sign-off
set eco_hold_margin_ps  8
set eco_setup_margin_ps 5
if {$::env(ECO_ROUND) == 1} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin_ps -max_buffer_percent 2
} else {
  # New nets carry no extracted wire, so the first round's setup repair
  # judged its buffers by a wire load model, and the path through one
  # missed by 40 ps once routed (run 016). The second round works on the
  # first round's extraction and only resizes, so that every net keeps
  # its extracted parasitics.
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 2

# Only new and resized cells may move in legalization
set changed [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, resized or moved cell are rerouted in full
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted $net 1
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted $net 1
      }
    }
  }
}
foreach net [dict keys $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------

# The router can stop on a pin of an untouched net next to a new cell
# that has no access point with the old wire in place (DRT-1231, run
# 016). Those nets lose their wires too, and routing starts again.
set drc_file $reports/${output}_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1} message]
  set router_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 4 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set released 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_log] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted $net 1
      incr released
    }
  }
  if {$released == 0} {
    error $message
  }
  puts "pin access: $released more nets rerouted, attempt [expr {$attempt + 1}]"
}

set markers 0
set report [open $drc_file r]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report

set fillers [list]
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/$output.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# The extracted figures after the change come from the final stage

set summary [open $reports/${output}_summary.txt w]
puts $summary [format "%-28s %10d" "cells changed or added" [llength $changed]]
puts $summary [format "%-28s %10d" "nets rerouted" [dict size $rerouted]]
puts $summary [format "%-28s %10d" "router markers" $markers]
close $summary
