# ----------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan targets held against a placed database
# ----------------------------------------------------------------------

source flow/config.tcl

set db_file build/flow/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
read_db $db_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc to_microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set target_utilization 52.0
set target_aspect      1.5

set core_w [$core dx]
set core_h [$core dy]
set core_area [expr {double($core_w) * $core_h / ($dbu * $dbu)}]

set aspect [expr {double($core_w) / $core_h}]
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  fail "core aspect [format %.4f $aspect], target $target_aspect within 1%"
}

set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# The floorplan records the synthesized cell area in the database,
# because the scan swap and repair change the cells afterwards
set cell_property  [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block synth_macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  fail "database holds no synthesized area, so starting utilization is unknown"
} else {
  set cell_area [$cell_property getValue]
  if {abs([$macro_property getValue] - $macro_area) > 0.01} {
    fail "macro area [format %.1f $macro_area] um2 differs from the floorplan's [format %.1f [$macro_property getValue]] um2"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {abs($utilization - $target_utilization) > 1.0} {
    fail "starting utilization [format %.2f $utilization]%, target $target_utilization% within 1 point"
  }
  puts [format "starting utilization %.2f%%, core %s x %s um, aspect %.4f" \
    $utilization [to_microns $core_w] [to_microns $core_h] $aspect]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]

# M4 tracks, which the macro pins must sit on
set m4_grid   [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_step   [lindex [$m4_grid getGridPatternY 0] 2]

set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macros in the database"
}

# Side of the placed macro that carries its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [dict create \
      west  [expr {[$pin xMin] - [$box xMin]}] \
      east  [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] \
      north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]

  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name orientation [$inst getOrient], allowed N FN FS S"
  }
  if {([$box xMin] - [$core xMin]) % $site_w != 0} {
    fail "$name at ([to_microns [$box xMin]], [to_microns [$box yMin]]) is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {($pin_y - $m4_origin) % $m4_step != 0} {
      fail "$name pin [[$iterm getMTerm] getName] at y [to_microns $pin_y] is off the M4 tracks"
      break
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name is not inside the core"
  }

  if {[$inst getHalo] ne "NULL"} {
    fail "$name has an instance halo, which is symmetric; the pin side takes a blockage"
  }
}

# ----------------------------------------------------------------------
# Strips beside macros
# ----------------------------------------------------------------------

set min_strip [expr {round(14.0 * $dbu)}]

# Free distance from a macro edge to the core edge or the next macro
proc strip_beside {inst edge} {
  global core macros
  set box [$inst getBBox]
  switch $edge {
    west  { set limit [$core xMin] }
    east  { set limit [$core xMax] }
    south { set limit [$core yMin] }
    north { set limit [$core yMax] }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    set overlap_y [expr {min([$box yMax], [$obox yMax]) > max([$box yMin], [$obox yMin])}]
    set overlap_x [expr {min([$box xMax], [$obox xMax]) > max([$box xMin], [$obox xMin])}]
    switch $edge {
      west  { if {$overlap_y && [$obox xMax] <= [$box xMin]} { set limit [expr {max($limit, [$obox xMax])}] } }
      east  { if {$overlap_y && [$obox xMin] >= [$box xMax]} { set limit [expr {min($limit, [$obox xMin])}] } }
      south { if {$overlap_x && [$obox yMax] <= [$box yMin]} { set limit [expr {max($limit, [$obox yMax])}] } }
      north { if {$overlap_x && [$obox yMin] >= [$box yMax]} { set limit [expr {min($limit, [$obox yMin])}] } }
    }
  }
  switch $edge {
    west  { return [list $limit [$box yMin] [$box xMin] [$box yMax]] }
    east  { return [list [$box xMax] [$box yMin] $limit [$box yMax]] }
    south { return [list [$box xMin] $limit [$box xMax] [$box yMin]] }
    north { return [list [$box xMin] [$box yMax] [$box xMax] $limit] }
  }
}

proc blocked_area {x0 y0 x1 y1} {
  set area 0.0
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}

foreach inst $macros {
  foreach edge {west east south north} {
    lassign [strip_beside $inst $edge] x0 y0 x1 y1
    set width  [expr {$edge in {west east} ? $x1 - $x0 : $y1 - $y0}]
    set unit   [expr {$edge in {west east} ? $site_w : $row_h}]
    if {$width < $unit || $width >= $min_strip} {
      continue
    }
    if {[blocked_area $x0 $y0 $x1 $y1] < double($x1 - $x0) * ($y1 - $y0)} {
      fail "[$inst getName] leaves a [to_microns $width] um strip on its $edge side without a placement blockage"
    }
  }
}

# ----------------------------------------------------------------------
# Pin-side halos
# ----------------------------------------------------------------------

set halo [expr {round($macro_halo_um * $dbu)}]
if {$halo <= 0} {
  fail "macro_halo_um is $macro_halo_um, the pin side needs a keep-out"
}

# Strip of halo width along one edge of a macro
proc halo_strip {box edge} {
  set halo $::halo
  switch $edge {
    west  { return [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]] }
    south { return [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]] }
    north { return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]] }
  }
}

foreach inst $macros {
  set box  [$inst getBBox]
  set side [pin_side $inst]
  foreach edge {west east south north} {
    lassign [halo_strip $box $edge] x0 y0 x1 y1
    set blocked [blocked_area $x0 $y0 $x1 $y1]
    if {$edge eq $side} {
      if {$blocked < double($x1 - $x0) * ($y1 - $y0)} {
        fail "[$inst getName] has no full keep-out on its pin side ($side)"
      }
      continue
    }
    lassign [strip_beside $inst $edge] sx0 sy0 sx1 sy1
    set width [expr {$edge in {west east} ? $sx1 - $sx0 : $sy1 - $sy0}]
    if {$width >= $min_strip && $blocked > 0} {
      fail "[$inst getName] has a keep-out on its $edge side, pins are on the $side"
    }
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc expected_edge {name} {
  switch -regexp -- $name {
    {^smp_}                          { return west }
    {^hof_}                          { return east }
    {^ring_|^clk_ring$|^rst_ring_n$} { return north }
    default                          { return south }
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    continue
  }
  set box [$bterm getBBox]
  set edges [list]
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  set expected [expected_edge $name]
  if {$edges ne [list $expected]} {
    fail "port $name is on edge '$edges', expected $expected"
  }
}

# clk_core at the middle of the south edge, within two M5 tracks
set clock [$block findBTerm clk_core]
if {$clock eq "NULL"} {
  fail "no clk_core port"
} else {
  set box [$clock getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
  if {$offset > 0.096 * $dbu} {
    fail "clk_core is [to_microns $offset] um from the middle of the south edge"
  }
}

# ----------------------------------------------------------------------
# Supply rails at macros
# ----------------------------------------------------------------------

# Obstruction of a placed macro in die coordinates, for the four
# orientations that the macro check allows
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
  }
  set origin [$inst getBBox]
  return [list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
               [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
}

set obstructions [dict create]
foreach inst $macros {
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    dict lappend obstructions [$layer getName] [list [$inst getName] [placed_box $inst $box]]
  }
}

# A followpins rail that overlaps a macro obstruction is a short in the
# routed layout, even by a few nanometres at the macro edge
set rail_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      incr rail_count
      set layer [[$box getTechLayer] getName]
      if {![dict exists $obstructions $layer]} {
        continue
      }
      foreach entry [dict get $obstructions $layer] {
        lassign $entry name obstruction
        lassign $obstruction x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          fail "$net_name rail on $layer at y [to_microns [$box yMin]] to [to_microns [$box yMax]] enters the obstruction of $name ([to_microns $y0] to [to_microns $y1])"
        }
      }
    }
  }
}
if {$rail_count == 0} {
  fail "no followpins rails in the database"
}

# ----------------------------------------------------------------------
# Routing layers in the flow settings
# ----------------------------------------------------------------------

set top_level [[$tech findLayer M7] getRoutingLevel]
foreach {setting layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      fail "$setting names unknown layer $layer"
    } elseif {[$tech_layer getRoutingLevel] > $top_level} {
      fail "$setting allows $layer, above M7"
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "floorplan check: $failures failure(s)"
  exit 1
}
puts "floorplan check: pass"
exit 0
