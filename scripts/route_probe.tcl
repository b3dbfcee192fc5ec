# ----------------------------------------------------------------------
# route_probe.tcl
# A few detailed-routing iterations on the global-routed database, with
# the marker report written after every iteration, to find where the
# router's markers sit before a full route is started
# ----------------------------------------------------------------------

source flow/config.tcl
set out   $::env(PROBE_OUT)
set iters $::env(PROBE_ITERS)
set_thread_count $thread_count
read_db $::env(BUILD)/7_global.odb
set bottom_layer [lindex $signal_layers 0]
set top_layer    [lindex $signal_layers 1]
detailed_route -output_drc $out/markers.rpt -drc_report_iter_step 1 \
  -droute_end_iter $iters -verbose 1
