# ----------------------------------------------------------------------
# final.tcl
# Final database, DEF, parasitics, timing, GDS
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set build   $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count

read_db $build/7_eco2.odb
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

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      $build/8_final.odb
write_def     $build/8_final.def
write_verilog $build/8_final.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_final.spef

read_spef -corner slow $build/8_final.spef
read_spef -corner fast $build/8_final.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# Setup binds at SS and hold at FF, so the worst slacks over both
# corners are those of each check's own corner
sta::redirect_file_begin $reports/8_final_timing.txt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
sta::redirect_file_end

foreach {corner label} {slow SS fast FF} {
  sta::redirect_file_begin $reports/8_final_timing_$label.txt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay max -scenes $corner
  report_checks -path_delay min -scenes $corner
  sta::redirect_file_end
}

source flow/report.tcl

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The .lyt names its LEFs relative to the DEF's folder, or the stream
# loses its vias with only a warning
set objects $build/objects
file mkdir $objects
set lyt_lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $objects/klayout.lyt \
  --lef-files {*}$lyt_lefs \
  --reference-dir $build

# The fakeram and fakeregfile macros ship no layout and stay empty cells
set ::env(GDS_ALLOW_EMPTY) {(fakeram|fakeregfile).*}
set cell_gds [list]
foreach vt {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec klayout -zz \
  -rd design_name=$design_name \
  -rd in_def=$build/8_final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build/8_final.gds \
  -rd tech_file=$objects/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

# The committed picture keeps 64 colours and no date chunk, so that a
# rebuild writes the same file
exec convert $reports/8_final.png -colors 64 -strip runs/layout.png
