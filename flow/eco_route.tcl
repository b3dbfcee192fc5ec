# ----------------------------------------------------------------------
# eco_route.tcl
# Detailed route of the ECO's touched nets, fill
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set eco     $::env(ECO_BUILD)
set reports $eco/reports

# The thread count is fixed so that the run repeats exactly. The router
# holds the whole design, about 24 GB with the timing views loaded, so
# this session reads no Liberty.
set route_thread_count 8
set_thread_count $route_thread_count

read_db $eco/7_detect_global.odb
set block [ord::get_db_block]

set bottom_layer [lindex $signal_layers 0]
set top_layer    [lindex $signal_layers 1]
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Trunk wires at their true width
# ----------------------------------------------------------------------

# The router reads a wire that it finds in the database at its layer's
# default width, even where the net's rule is wider: the clock-trunk
# rule's 96 nm wires on M6 and M7 are 32 nm wide to it. Routing beside
# an untouched trunk wire, it then left 64 nm where the LEF's spacing
# table asks 72 nm next to a wire wider than 33 nm (runs 020 and 021, 80
# markers in the sign-off's routing check, which reads each such wire at
# its full width). Raising the rule's spacing did not move them (run
# 021), since the router holds other nets to the width that it reads.
# Each trunk wire on a layer where the rule is wider than the default
# gets a patch of its full width for the length of the route, so that
# the router sees the drawn shape. The wires are saved before and put
# back after, so that the trunk keeps release 1.0's wires exactly.

# Shapes of a wire on the given layers, each {layer xmin ymin xmax ymax}
proc wire_segments {wire layers} {
  set segments [list]
  set itr   [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia] || [lsearch -exact $layers [$box getTechLayer]] < 0} {
        continue
      }
      lappend segments [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $segments
}

# Every shape of a wire, vias included, sorted, to compare two wires
proc wire_signature {wire} {
  set shapes [list]
  set itr   [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        set name [expr {$via eq "NULL" ? [[$box getVia] getName] : [$via getName]}]
        lappend shapes [list via $name {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set tech [ord::get_db_tech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "eco_route: the release database has no clock_trunk rule"
}
set wide_layers [list]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
    lappend wide_layers $layer
  }
}
if {[llength $wide_layers] == 0} {
  error "eco_route: the clock_trunk rule is nowhere wider than the default; check the rule"
}

# net -> {saved copy, release signature, patched signature}
set trunk_saved [dict create]
set patch_count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $trunk_rule || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set segments [wire_segments $wire $wide_layers]
  if {[llength $segments] == 0} {
    continue
  }
  set release_signature [wire_signature $wire]
  set copy [odb::dbWire_create $block 0]
  $copy append $wire
  if {[wire_signature $copy] ne $release_signature} {
    error "eco_route: the saved copy of [$net getName] differs from its wire"
  }
  # The patches come first and are FIXED, which makes the router take
  # the whole net as fixed (it reads the first path's type), so that it
  # routes around the trunk and never rips a trunk wire up; the release
  # wire follows unchanged
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net 0]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    $encoder newPath $layer FIXED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
    incr patch_count
  }
  $encoder end
  $wire append $copy
  set patched_signature [wire_signature $wire]
  foreach shape $release_signature {
    if {[lsearch -exact $patched_signature $shape] < 0} {
      error "eco_route: the patched wire of [$net getName] lost a release shape"
    }
  }
  dict set trunk_saved $net [list $copy $release_signature $patched_signature]
}
puts "eco_route: [dict size $trunk_saved] trunk nets, $patch_count wires on\
  [join [lmap layer $wide_layers {$layer getName}] ,] patched to the rule's width"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The router can stop on a pin of an untouched net next to a new cell
# that has no access point with the old wire in place (DRT-1231). Those
# nets lose their wires too, and routing starts again.
set released_nets [list]
set drc_file $reports/eco_route_drc.rpt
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
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend released_nets [$net getName]
      incr released
    }
  }
  if {$released == 0} {
    error $message
  }
  puts "pin access: $released more nets rerouted, attempt [expr {$attempt + 1}]"
}

# The router must have left every trunk wire as it was: each release
# shape is still there, and any other shape lies inside a shape of the
# patched wire (the router may write a wire back in its own form). The
# release wires then replace the patched ones.
proc inside_any {shape shapes} {
  lassign $shape layer x0 y0 x1 y1
  foreach other $shapes {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if {$other_layer eq $layer && $layer ne "via" &&
        $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}
proc trunk_kept {now release patched} {
  foreach shape $release {
    if {[lsearch -exact $now $shape] < 0} {
      return 0
    }
  }
  foreach shape $now {
    if {[lsearch -exact $release $shape] < 0 && [lsearch -exact $patched $shape] < 0 &&
        ![inside_any $shape $patched]} {
      return 0
    }
  }
  return 1
}
set trunk_restored 0
set trunk_changed [list]
dict for {net entry} $trunk_saved {
  lassign $entry copy release_signature patched_signature
  if {[$net getWire] eq "NULL" || ![trunk_kept [wire_signature [$net getWire]] $release_signature $patched_signature]} {
    lappend trunk_changed [$net getName]
  }
}
if {[llength $trunk_changed] > 0} {
  # Kept for a look at what the router did, then the stage fails
  write_db $eco/7_detect_trunk_changed.odb
  set listing [open $reports/eco_trunk_changed.txt w]
  puts $listing [join $trunk_changed \n]
  close $listing
  error "eco_route: the router changed [llength $trunk_changed] trunk nets, first [lindex $trunk_changed 0]; database in 7_detect_trunk_changed.odb"
}
dict for {net entry} $trunk_saved {
  lassign $entry copy release_signature patched_signature
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net 0]
  $wire append $copy
  odb::dbWire_destroy $copy
  if {[wire_signature $wire] ne $release_signature} {
    error "eco_route: the trunk net [$net getName] was not restored to its release wire"
  }
  incr trunk_restored
}
puts "eco_route: $trunk_restored trunk nets restored to their release wires"

set markers 0
set report [open $drc_file r]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

# New fill takes a prefix of its own, since the release fill keeps its
# names around the edit
set fillers [list]
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix eco_filler_ $fillers
global_connect
check_placement -verbose

write_db $eco/7_detect.odb

set listing [open $reports/eco_rerouted.txt a]
foreach name $released_nets {
  puts $listing $name
}
close $listing

set summary [open $reports/eco_route_summary.txt w]
puts $summary [format "%-28s %10d" "nets released for access" [llength $released_nets]]
puts $summary [format "%-28s %10d" "router markers" $markers]
puts $summary [format "%-28s %10d" "trunk wires patched" $patch_count]
puts $summary [format "%-28s %10d" "trunk nets restored" $trunk_restored]
close $summary
