# ----------------------------------------------------------------------
# route.tcl
# Global and detailed routing, fill
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set build   $::env(BUILD)
set reports $build/reports
# Detailed routing is most of the run and nothing else runs beside it,
# so it takes twelve of the fifteen cores; the count is fixed so that
# the run repeats exactly
set route_thread_count 12
set_thread_count $route_thread_count

read_db $build/6_cts.odb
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
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set bottom_layer [lindex $signal_layers 0]
set top_layer    [lindex $signal_layers 1]
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25

set congestion_file $reports/7_route_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file

# Overflow stops the run here, before hours of detailed routing
set overflow 0
if {[file exists $congestion_file]} {
  set report [open $congestion_file r]
  while {[gets $report line] >= 0} {
    if {[string match *violation* $line]} {
      incr overflow
    }
  }
  close $report
}
if {$overflow > 0} {
  write_db $build/7_global.odb
  error "global route left $overflow congested regions, see $reports/7_route_congestion.rpt"
}

# ----------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------

# Routed wires read slower than the placement estimate, so slews and
# setup are repaired again here, then hold, and only the touched nets
# rerouted. Without the slew repair, 21 pins of run 015 were over the
# 320 ps limit at SS after routing.
set hold_margin_ps 10
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -max_buffer_percent $max_buffer_percent
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $max_buffer_percent
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/7_global.odb

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so this is skipped there
set antenna_rules 0
foreach layer [$tech getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The marker report is also written every fifth iteration, so that a
# run that stops converging can be read (scripts/marker_map.py) and
# stopped without waiting for its end
set drc_file $reports/7_route_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1

# Saved before fill, so that a fault after routing costs no new route
write_db $build/7_droute.odb

set markers 0
set report [open $drc_file r]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report

if {$antenna_rules > 0} {
  check_antennas -report_file $reports/7_route_antenna.rpt
}

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

# One filler set per threshold flavour: rows hold R, L and SL cells, and
# with R fillers alone the placer stops on DPL-0050 (run 015)
set fillers [list]
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/7_route.odb

set summary [open $reports/7_route_summary.txt w]
puts $summary [format "%-28s %10d" "global route overflow" $overflow]
puts $summary [format "%-28s %10d" "antenna rules" $antenna_rules]
puts $summary [format "%-28s %10d" "router markers" $markers]
close $summary
