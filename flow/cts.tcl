# ----------------------------------------------------------------------
# cts.tcl
# Planned clock trunks, tree, timing and hold repair
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set build   $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count

read_db $build/5_stitch.odb
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's clock wire estimate is M2-like; the trunks run higher
set_wire_rc -clock -layer M5

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/backend_clock.tcl

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

set root_buffer      BUFx16f_ASAP7_75t_SL
set tree_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set delay_buffer     BUFx4f_ASAP7_75t_L
set scan_buffer      BUFx4f_ASAP7_75t_SL
set root_mux         AO22x2_ASAP7_75t_SL
set root_gate        ICGx5_ASAP7_75t_SL
set local_gate       ICGx2_ASAP7_75t_L
set sink_cluster     20
set sink_diameter_um 40
set balance_ps       20

set macro_buffer     BUFx12f_ASAP7_75t_SL
set macro_feed       2

set far_sink_um      60
set far_buffer       BUFx4f_ASAP7_75t_SL

set hold_margin_ps   15
set setup_margin_ps  0

# ----------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------

proc find_one {pattern} {
  set found [list]
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_near {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set core   [$block getCoreArea]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch  [expr {round(1.512 * $dbu)}]

# First row inside the core beside a pin, and the step away from its edge
proc root_row {port} {
  set box [[$::block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] >= [$::core yMax]} {
    return [list $x [expr {[$::core yMax] - 2 * $::row_h}] [expr {-$::row_h}]]
  }
  return [list $x [expr {[$::core yMin] + $::row_h}] $::row_h]
}

lassign [root_row clk_core] root_x root_y step

set core_select [find_one u_clk_mux_core.u_select]
set trk_select  [find_one u_clk_mux_trk.u_select]
place_near $core_select                          $root_x $root_y
place_near [find_one u_clk_mux_core.u_mode_inv] [expr {$root_x - $pitch}] $root_y
place_near $trk_select                           [expr {$root_x + 6 * $pitch}] $root_y
place_near [find_one u_clk_mux_trk.u_mode_inv]  [expr {$root_x + 7 * $pitch}] $root_y

# Regional gates in data-flow order, west to east, two rows in, with the
# registers that drive their enables two rows further
set regions {capture corr fft accum}
set root_cells [list $core_select $trk_select]
foreach region $regions offset {-4 -2 2 4} {
  set gate [find_one u_gate_${region}.u_icg]
  set x [expr {$root_x + $offset * $pitch}]
  place_near $gate $x [expr {$root_y + 2 * $step}]
  set enable [[net_driver [[$gate findITerm ENA] getNet]] getInst]
  if {[string match SDFH* [[$enable getMaster] getName]]} {
    place_near $enable $x [expr {$root_y + 4 * $step}]
  }
  lappend root_cells $gate
}

lassign [root_row clk_ring] ring_x ring_y
set ring_select [find_one u_clk_mux_ring.u_select]
place_near $ring_select                          $ring_x $ring_y
place_near [find_one u_clk_mux_ring.u_mode_inv] [expr {$ring_x - $pitch}] $ring_y
lappend root_cells $ring_select

# Ungated branch: one buffer at the root in place of a gate, so that
# the sequencer, peak, handoff and ring side start level with the regions
set core_root [[$core_select findITerm Y] getNet]
set ungated [odb::dbInst_create $block [$db findMaster $root_buffer] clk_core_ungated_buffer]
set ungated_net [odb::dbNet_create $block clk_core_ungated]
$ungated_net setSigType CLOCK
foreach iterm [$core_root getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  if {[string match {u_gate_*} [[$iterm getInst] getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $ungated_net
}
[$ungated findITerm A] connect $core_root
[$ungated findITerm Y] connect $ungated_net
place_near $ungated $root_x [expr {$root_y + 2 * $step}]
lappend root_cells $ungated

# Clock cells from synthesis and the wrappers move to faster flavours,
# since every picosecond at the root counts against the insertion limit
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set faster ""
  if {[string match u_gate_* [$inst getName]] && [string match ICG* $name]} {
    set faster $root_gate
  } elseif {[string match ICG*_ASAP7_75t_R $name]} {
    set faster $local_gate
  } elseif {[string match u_clk_mux_* [$inst getName]] && [string match AO22* $name]} {
    set faster $root_mux
  }
  if {$faster ne ""} {
    $inst swapMaster [$db findMaster $faster]
  }
}

detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# The tree builder would put every macro on one tree of its own, far
# from its registers. The pins are taken off now and hung on their
# region's tree once it is built.
set macro_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# The tree builder levels every sink of clk_scan with the far ring mux,
# which would add a trunk's delay to the core and clk_trk roots in
# shift. Their scan inputs come off its tree and go back on the port
# net, beside them, once it is built.
set scan_port_net [[$block findBTerm clk_scan] getNet]
set scan_inputs [list]
foreach select [list $core_select $trk_select] {
  set input [$select findITerm B1]
  if {[$input getNet] eq $scan_port_net} {
    $input disconnect
    lappend scan_inputs $input
  }
}

# The ring branch hangs behind a small buffer at the pin, so that the
# port sees only that and the two muxes beside it
set scan_ring_buffer [insert_delay $scan_port_net $scan_buffer]
lassign [root_row clk_scan] scan_x scan_y
place_near $scan_ring_buffer $scan_x $scan_y

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $sink_cluster \
  -sink_clustering_max_diameter $sink_diameter_um \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

foreach input $scan_inputs {
  $input connect $scan_port_net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# test_mode also reaches every clock pin as data through the root muxes,
# which would swamp the latencies read below, so it is held at its
# functional value until the tree is finished
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Macro pins on their region's tree
# ----------------------------------------------------------------------

set macro_groups [dict create]
foreach entry $macro_pins {
  lassign $entry iterm root_name
  dict lappend macro_groups [list [$iterm getInst] $root_name] $iterm
}
dict for {key pins} $macro_groups {
  hang_macro $pins [$block findNet [lindex $key 1]] $macro_buffer $macro_feed
}
set far_sink_count [split_far_sinks $far_sink_um $far_buffer]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------

# The tree builder levels the gated branches only coarsely, so their
# mean latencies are evened out with delay buffers at each branch root
set branches [dict create]
foreach region $regions {
  dict set branches $region [[[find_one u_gate_${region}.u_icg] findITerm GCLK] getNet]
}
dict set branches ungated $ungated_net
balance_branches $branches $delay_buffer $balance_ps

# clk_trk follows clk_core at the handoff registers
set trk_root [[$trk_select findITerm Y] getNet]
set target [branch_latency $ungated_net]
match_latency $trk_root $target $delay_buffer $balance_ps

detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------

# Double spacing from M4 up and triple width on M6 and M7 only. Double
# width on every layer left the router's markers on the trunk nets' via
# landings (LEF58 RECTONLY on M2 to M5: 3,088 of 7,552 markers after the
# second iteration of run 014). The deck forbids an M6 or M7 width that
# is an even multiple of the minimum (M6.W.3, M7.W.3; run 015), so the
# wide layers take three times the minimum.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M6:M7 *3}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_count 0
foreach net [trunk_nets] {
  $net setNonDefaultRule $trunk_rule
  incr trunk_count
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

unset_case_analysis [get_ports test_mode]

# Port budgets count from the mean register latency, so the constraints
# are read again now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin_ps -max_buffer_percent $max_buffer_percent
detailed_placement

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $max_buffer_percent

set hold_buffers [list]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/6_cts.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_hold_buffers $hold_buffers $reports/6_cts_hold.txt
set summary [open $reports/6_cts_clock.txt w]
puts $summary [format "%-28s %8d" "trunk nets on clock_trunk" $trunk_count]
puts $summary [format "%-28s %8d" "macro clock pins" [llength $macro_pins]]
puts $summary [format "%-28s %8d" "far sinks split" $far_sink_count]
close $summary
source flow/report.tcl
