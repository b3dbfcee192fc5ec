# ----------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by placement order
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set build   $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count

read_db $build/4_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  16
set lockup_cell  DLLx1_ASAP7_75t_R
set band_um      1.08

# ----------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach term {CLK A} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Root mux that a clock net comes from, through gates and buffers
proc clock_domain {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_clk_mux_(core|trk|ring)\.} [$inst getName] -> domain]} {
      return $domain
    }
    set net [input_net $inst]
  }
  return ""
}

# Port net as seen by the logic, past a port buffer if one was inserted
proc port_input_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------

set flops [list]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set domain_of [dict create]
foreach flop $flops {
  set domain [clock_domain [[$flop findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "[$flop getName] has no clock from a root mux"
  }
  dict set domain_of $flop $domain
}

# ----------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------

# A first stage shifts straight into its own second stage, so that no
# chain ends on it and its output still reaches only the second stage.
# The pairs are found by register name, since placement may have
# buffered the net between the stages.
set second_of [dict create]
set paired [dict create]
foreach flop $flops {
  if {![regexp {^(.*sync[^.]*\.stage)1(_n)?_reg$} [$flop getName] -> stem suffix]} {
    continue
  }
  set second [$block findInst "${stem}2${suffix}_reg"]
  if {$second eq "NULL"} {
    error "[$flop getName] has no second stage"
  }
  dict set second_of $flop $second
  dict set paired $second 1
}
if {[dict size $second_of] == 0} {
  error "no synchronizer first stages found"
}

# A unit is one flop, or a synchronizer pair that must stay together
set units [dict create core {} trk {} ring {}]
foreach flop $flops {
  if {[dict exists $paired $flop]} {
    continue
  }
  set members [list $flop]
  if {[dict exists $second_of $flop]} {
    lappend members [dict get $second_of $flop]
  }
  lassign [centre $flop] x y
  dict lappend units [dict get $domain_of $flop] [list $x $y $members]
}

# ----------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------

set band [expr {round($band_um * $dbu)}]

# Serpentine over horizontal bands, upward or downward
proc serpentine {units direction} {
  set keyed [list]
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $::band}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $along $unit]
  }
  set ordered [list]
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc unit_size {unit} {
  return [llength [lindex $unit 2]]
}

proc total_size {units} {
  set total 0
  foreach unit $units {
    incr total [unit_size $unit]
  }
  return $total
}

# Scan ports in west-to-east order of their scan_in pins
set chain_ports [list]
for {set index 0} {$index < $chain_count} {incr index} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend chain_ports [list $index [$box xMin]]
}
set chain_ports [lsort -integer -index 1 $chain_ports]

set flop_count [llength $flops]
set base_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]
set lengths [list]
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  lappend lengths [expr {$base_length + ($stripe < $long_chains)}]
}

set core_units [lsort -integer -index 0 [dict get $units core]]

# Split the core units into stripes west to east, by quota
proc split_stripes {core_units quotas} {
  set stripes [list]
  set current [list]
  set filled 0
  set stripe 0
  foreach unit $core_units {
    lappend current $unit
    incr filled [unit_size $unit]
    if {$filled >= [lindex $quotas $stripe] && $stripe < [llength $quotas] - 1} {
      lappend stripes $current
      set current [list]
      set filled 0
      incr stripe
    }
  }
  lappend stripes $current
  return $stripes
}

# The clk_ring and clk_trk flops open the chain of the stripe nearest them
set stripes [split_stripes $core_units $lengths]
set heads [dict create]
foreach domain {ring trk} {
  set members [dict get $units $domain]
  if {![llength $members]} {
    continue
  }
  set sum 0
  foreach unit $members {
    incr sum [lindex $unit 0]
  }
  set mean_x [expr {$sum / [llength $members]}]
  set nearest 0
  set best ""
  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set strip [lindex $stripes $stripe]
    set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
    set distance [expr {abs($middle - $mean_x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $stripe
    }
  }
  dict lappend heads $nearest [serpentine $members down]
}

set quotas [list]
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set quota [lindex $lengths $stripe]
  if {[dict exists $heads $stripe]} {
    foreach segment [dict get $heads $stripe] {
      incr quota -[total_size $segment]
    }
  }
  lappend quotas $quota
}
set stripes [split_stripes $core_units $quotas]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set lockup_master [$db findMaster $lockup_cell]
set lockup_count 0
set report [open $reports/scan_chains.txt w]
puts $report "# chain  scan_in  scan_out  flops  lockups"
puts $report "# then one line per element in shift order: position, instance, cell, clock domain"
puts $report "# SDFH shifts SI into QN, so every flop inverts; a lockup latch does not"

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  return $net
}

proc add_lockup {flop} {
  set name "scan_lockup_$::lockup_count"
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [[$flop findITerm QN] getNet]
  set output [new_net "${name}_q"]
  [$latch findITerm Q] connect $output
  incr ::lockup_count
  return [list $latch $output]
}

set elements_total 0
set chain_lengths [list]
set chain_text [dict create]
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set chain [lindex [lindex $chain_ports $stripe] 0]

  set strip [lsort -integer -index 0 [lindex $stripes $stripe]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] up] \
    [serpentine [lrange $strip $half end] down]]
  set segments [list]
  if {[dict exists $heads $stripe]} {
    set segments [dict get $heads $stripe]
  }
  lappend segments $order

  set net [port_input_net "scan_in\[$chain\]"]
  set previous ""
  set lines [list]
  set lockups 0
  foreach segment $segments {
    foreach unit $segment {
      foreach flop [lindex $unit 2] {
        set domain [dict get $domain_of $flop]
        if {$previous ne "" && [dict get $domain_of $previous] ne $domain} {
          lassign [add_lockup $previous] latch net
          lappend lines [list [$latch getName] $lockup_cell [dict get $domain_of $previous]]
          incr lockups
        }
        set input [$flop findITerm SI]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $net
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [new_net "[$flop getName]_scan_q"]
        }
        set net [$output getNet]
        set previous $flop
        lappend lines [list [$flop getName] [[$flop getMaster] getName] $domain]
      }
    }
  }

  # scan_out takes the last QN, past the port buffer if there is one
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    $port disconnect
    $port connect $net
  }

  set flop_total [expr {[llength $lines] - $lockups}]
  set text [format "chain %2d  scan_in\[%d\]  scan_out\[%d\]  %5d  %d" $chain $chain $chain $flop_total $lockups]
  set position 0
  foreach line $lines {
    append text \n [format "  %5d  %-56s %-22s %s" $position {*}$line]
    incr position
  }
  dict set chain_text $chain $text
  incr elements_total $flop_total
  lappend chain_lengths $flop_total
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report [dict get $chain_text $chain]
}
close $report

if {$elements_total != $flop_count} {
  error "stitched $elements_total of $flop_count scan flops"
}

# ----------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------

# Ports that had no loads or only a tie before stitching got no buffer
# in placement, so each scan port that now meets a flop gets one here.
# A scan_in buffer sits at its pin. A scan_out buffer sits beside the
# last flop, whose output also feeds the logic, so that the port wire
# stays off that net (run 015: the slowest slews at SS were on it).
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffer_count 0

proc near_core {x y} {
  set row [[[lindex [$::block getRows] 0] getSite] getHeight]
  set x [expr {max([$::core xMin], min($x, [$::core xMax] - 2 * $row))}]
  set y [expr {max([$::core yMin], min($y, [$::core yMax] - $row))}]
  return [list $x $y]
}

proc add_port_buffer {name input output x y} {
  set buffer [odb::dbInst_create $::block $::port_buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[near_core $x $y]
  $buffer setPlacementStatus PLACED
  incr ::port_buffer_count
}

set core [$block getCoreArea]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set loads [$net getITerms]
  if {!([llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]])} {
    set buffered [new_net "scan_in_${chain}_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    set box [$port getBBox]
    add_port_buffer "scan_in_${chain}_buffer" $net $buffered [$box xMin] [$box yMin]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  if {!([is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1)} {
    set port_net [new_net "scan_out_${chain}_port"]
    $port disconnect
    $port connect $port_net
    lassign [$driver getAvgXY] found x y
    add_port_buffer "scan_out_${chain}_buffer" $net $port_net $x $y
  }
}

# Tie cells left without loads by the scan_out swap
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

set enable_port_net [[$block findBTerm scan_en] getNet]

# Every net on the scan_en buffer tree
set enable_nets [dict create $enable_port_net 1]
set pending [list $enable_port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $enable_nets $next]} {
        dict set enable_nets $next 1
        lappend pending $next
      }
    }
  }
}

foreach flop $flops {
  if {![dict exists $enable_nets [[$flop findITerm SE] getNet]]} {
    error "[$flop getName] SE is not driven by scan_en"
  }
}

# Synthesis ties the test enable of its own clock gates low, which would
# stop their registers in shift. Each takes the scan_en net of the
# nearest scan flop instead, which matches the tie while scan_en is 0.
set flop_places [list]
foreach flop $flops {
  lappend flop_places [concat [centre $flop] [list [[$flop findITerm SE] getNet]]]
}

set gates_connected 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[dict exists $enable_nets [$enable getNet]]} {
    continue
  }
  lassign [centre $inst] x y
  set best ""
  foreach place $flop_places {
    lassign $place fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $enable disconnect
  $enable connect $nearest
  incr gates_connected
}

# ----------------------------------------------------------------------
# Legalize and save
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

set summary [open $reports/5_stitch_summary.txt w]
puts $summary [format "%-24s %8d" "scan flops" $flop_count]
puts $summary [format "%-24s %8d" "chains" $chain_count]
puts $summary [format "%-24s %8d" "shortest chain" [tcl::mathfunc::min {*}$chain_lengths]]
puts $summary [format "%-24s %8d" "longest chain" [tcl::mathfunc::max {*}$chain_lengths]]
puts $summary [format "%-24s %8d" "synchronizer pairs" [dict size $second_of]]
puts $summary [format "%-24s %8d" "lockup latches" $lockup_count]
puts $summary [format "%-24s %8d" "scan port buffers" $port_buffer_count]
puts $summary [format "%-24s %8d" "clock gates on scan_en" $gates_connected]
foreach domain {core trk ring} {
  puts $summary [format "%-24s %8d" "flops $domain" [total_size [dict get $units $domain]]]
}
close $summary

write_db $build/5_stitch.odb
