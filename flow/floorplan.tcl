# ----------------------------------------------------------------------
# floorplan.tcl
# Core outline, macro and pin placement, taps
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set build $::env(BUILD)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

proc snap_down {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

# ----------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [$site getWidth]
set row_h  [$site getHeight]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_w    [snap_up [to_dbu [expr {sqrt($core_area * $core_aspect)}]] $site_w]
set core_h    [snap_up [to_dbu [expr {sqrt($core_area / $core_aspect)}]] $row_h]
# The margin is a whole number of rows and of sites
set margin    [snap_up [snap_up [to_dbu $core_margin_um] $row_h] $site_w]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [to_microns $die_x1] [to_microns $die_y1]] \
  -core_area [list [to_microns $core_x0] [to_microns $core_y0] [to_microns $core_x1] [to_microns $core_y1]]

source $platform_dir/openRoad/make_tracks.tcl

# Kept in the database so that later checks see the starting figures
odb::dbDoubleProperty_create $block synth_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block synth_macro_area_um2 $macro_area

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc find_macros {master_name pattern} {
  set found [list]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# place_macro moves the macro by up to one M4 pitch so that its M4 pins
# land on routing tracks. Off-track pins stop the detailed router
# (DRT-0255), so the row grid gives way to the track grid here.
proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [to_microns $x] [to_microns $y]] \
    -orientation $orient
  if {[rail_overlap $inst]} {
    set step [expr {[[$inst getBBox] yMax] + $::m4_step > $::core_y1 ? -$::m4_step : $::m4_step}]
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] \
      -location [list [to_microns $x] [to_microns [expr {[[$inst getBBox] yMin] + $step}]]] \
      -orientation $orient
    if {[rail_overlap $inst]} {
      error "[$inst getName] edge still meets a supply rail"
    }
  }
  $inst setPlacementStatus FIRM
}

# The followpins rails are centred on the row boundaries. After the
# track snap a macro edge can sit a few nanometres inside a rail, which
# is a short with the macro's obstruction (run 015, window A), so such a
# macro is moved one M4 track away from the rail.
set m4_step    [lindex [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridPatternY 0] 2]
set rail_half  [to_dbu [expr {[lindex $rail_m2 0] / 2.0}]]

proc rail_overlap {inst} {
  set box [$inst getBBox]
  foreach edge [list [$box yMin] [$box yMax]] {
    set offset [expr {($edge - $::core_y0) % $::row_h}]
    if {$offset < $::rail_half || $::row_h - $offset < $::rail_half} {
      return 1
    }
  }
  return 0
}

set capture_master [[ord::get_db] findMaster $capture_macro]
set capture_w [$capture_master getWidth]
set capture_h [$capture_master getHeight]
set grid_master [[ord::get_db] findMaster $grid_macro]
set grid_w [$grid_master getWidth]
set grid_h [$grid_master getHeight]

# Capture windows, A in the north-west corner and B in the south-west.
# The low half faces east and the high half west across one channel.
set capture_hi_x [snap_up [expr {$core_x0 + $capture_w + [to_dbu $capture_channel_um]}] $site_w]
set capture_a_y  [expr {$core_y0 + [snap_down [expr {$core_h - $capture_h}] $row_h]}]
set capture_b_y  $core_y0

place [find_macros $capture_macro *u_win_a_lo*] $core_x0      $capture_a_y MY
place [find_macros $capture_macro *u_win_a_hi*] $capture_hi_x $capture_a_y R0
place [find_macros $capture_macro *u_win_b_lo*] $core_x0      $capture_b_y R180
place [find_macros $capture_macro *u_win_b_hi*] $capture_hi_x $capture_b_y MX
set west_x1 [expr {$capture_hi_x + $capture_w}]

# Grid columns, flush with the north edge and stepped by whole rows.
# Row r holds the macros of lanes 2r and 2r+1 (delay mod 16 and +8).
set grid_pitch   [snap_up $grid_h $row_h]
set grid_top_y   [expr {$core_y0 + [snap_down [expr {$core_h - $grid_h}] $row_h]}]
set east_block_w [expr {4 * $grid_w + 2 * [to_dbu $grid_channel_um]}]
set column_x0    [snap_down [expr {$core_x1 - [to_dbu $east_strip_um] - $east_block_w}] $site_w]
set column_x1    [snap_up [expr {$column_x0 + $grid_w + [to_dbu $grid_channel_um]}] $site_w]
set column_x2    [snap_up [expr {$column_x1 + $grid_w}] $site_w]
set column_x3    [snap_up [expr {$column_x2 + $grid_w + [to_dbu $grid_channel_um]}] $site_w]
set column_x     [list $column_x0 $column_x1 $column_x2 $column_x3]
set column_orient {MY R0 MY R0}

# Grid index from the wrapper path (u_grid_7 or g_grid[7])
set grid_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $grid_macro &&
      [regexp {grid_?\\?\[?([0-9]+)} [$inst getName] -> index]} {
    dict set grid_insts $index $inst
  }
}
if {[dict size $grid_insts] != 16} {
  error "expected 16 indexed $grid_macro instances, found [dict size $grid_insts]"
}

for {set row 0} {$row < 4} {incr row} {
  set y [expr {$grid_top_y - $row * $grid_pitch}]
  set lane [expr {2 * $row}]
  set indices [list $lane [expr {$lane + 1}] [expr {$lane + 8}] [expr {$lane + 9}]]
  for {set column 0} {$column < 4} {incr column} {
    set inst [dict get $grid_insts [lindex $indices $column]]
    place $inst [lindex $column_x $column] $y [lindex $column_orient $column]
  }
}
set grid_bottom_y [expr {$grid_top_y - 3 * $grid_pitch}]
if {$grid_bottom_y < $core_y0 || $column_x0 < $west_x1} {
  error "grid columns do not fit the [to_microns $core_w] x [to_microns $core_h] um core"
}
set east_x1 [expr {$column_x3 + $grid_w}]

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# The halo is a blockage along the pin side only, since an instance
# halo in the database is symmetric once stored
set halo [to_dbu $macro_halo_um]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 - MX   { odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax] }
    MY - R180 { odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax] }
  }
}

# Rows narrower than the strip limit beside a macro get no taps, so such
# strips are blocked instead of left to the placer
proc block_strip {x0 y0 x1 y1} {
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  if {$width > 0 && $width < [to_dbu $::min_strip_um]} {
    odb::dbBlockage_create $::block $x0 $y0 $x1 $y1
    puts "blocked strip [to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1]"
  }
}

block_strip [expr {$core_x0 + $capture_w}] $capture_a_y $capture_hi_x $core_y1
block_strip [expr {$core_x0 + $capture_w}] $core_y0 $capture_hi_x [expr {$core_y0 + $capture_h}]
block_strip [expr {$column_x0 + $grid_w}] $grid_bottom_y $column_x1 $core_y1
block_strip [expr {$column_x2 + $grid_w}] $grid_bottom_y $column_x3 $core_y1
block_strip $column_x0 $core_y0 $east_x1 $grid_bottom_y
block_strip $east_x1 $grid_bottom_y $core_x1 $core_y1

# Rows are cut under every blockage, so that tapcell ends each row
# segment with a tap outside the keep-outs
proc cut_rows_under {x0 y0 x1 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    set origin  [$box xMin]
    set name    [$row getName]
    set orient  [$row getOrient]
    set left    [expr {($x0 - $origin) / $pitch}]
    set right   [expr {([$box xMax] - $x1) / $pitch}]
    set right_x [expr {[$box xMax] - $right * $pitch}]
    if {$left > 0} {
      odb::dbRow_create $::block ${name}_w $site $origin [$box yMin] $orient HORIZONTAL $left $pitch
    }
    if {$right > 0} {
      odb::dbRow_create $::block ${name}_e $site $right_x [$box yMin] $orient HORIZONTAL $right $pitch
    }
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set ports_west  [list]
set ports_east  [list]
set ports_north [list]
set ports_south [list]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^smp_}                          { lappend ports_west $name }
    {^hof_}                          { lappend ports_east $name }
    {^ring_|^clk_ring$|^rst_ring_n$} { lappend ports_north $name }
    {^clk_core$}                     { }
    default                          { lappend ports_south $name }
  }
}

proc edge_range {low high} {
  return "[to_microns $low]-[to_microns $high]"
}

# West pins sit in the band between the two windows, north pins and
# south pins between the capture windows and the grid columns
set band_y0 [expr {$core_y0 + $capture_h + [to_dbu $macro_halo_um]}]
set band_y1 [expr {$capture_a_y - [to_dbu $macro_halo_um]}]
set middle_x0 [expr {$west_x1 + [to_dbu $macro_halo_um]}]
set middle_x1 [expr {$column_x0 - [to_dbu $macro_halo_um]}]

set_io_pin_constraint -pin_names $ports_west  -region left:[edge_range $band_y0 $band_y1]
set_io_pin_constraint -pin_names $ports_east  -region right:[edge_range $core_y0 $core_y1]
set_io_pin_constraint -pin_names $ports_north -region top:[edge_range $middle_x0 $middle_x1]
set_io_pin_constraint -pin_names $ports_south -region bottom:[edge_range $middle_x0 $middle_x1]

# clk_core enters at the middle of the south edge, on an M5 track
# (48 nm pitch, 12 nm offset)
set clock_x [expr {[snap_down [expr {$die_x1 / 2}] 48] + 12}]
place_pin -pin_name clk_core -layer $pin_layer_ver \
  -location [list [to_microns $clock_x] 0.120] -pin_size {0.024 0.240}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 0.192

# ----------------------------------------------------------------------
# Taps and supply connections
# ----------------------------------------------------------------------

cut_rows -halo_width_x 0 -halo_width_y 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  cut_rows_under [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report [open $build/reports/floorplan.txt w]
puts $report [format "%-28s %10.3f x %.3f um" "die" [to_microns $die_x1] [to_microns $die_y1]]
puts $report [format "%-28s %10.3f x %.3f um" "core" [to_microns $core_w] [to_microns $core_h]]
puts $report [format "%-28s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.2f %%" "starting utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ([to_microns $core_w] * [to_microns $core_h])}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-48s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [to_microns [$box xMin]] [to_microns [$box yMin]]]
  }
}
close $report

write_db $build/2_floorplan.odb
