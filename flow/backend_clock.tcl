# ----------------------------------------------------------------------
# backend_clock.tcl
# Clock network queries and latency balancing
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Cells that carry a clock on to another net
proc clock_cell_kind {master} {
  set name [$master getName]
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  if {[string match AO22* $name]} {
    return mux
  }
  return ""
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register and macro clock pins below a net; gated subtrees included
# unless stop_at_gates is set. Nets passed on the way are returned too.
proc clock_walk {root {stop_at_gates 0}} {
  set registers [list]
  set macros [list]
  set nets [list]
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros $iterm
        continue
      }
      set kind [clock_cell_kind $master]
      if {$kind eq "buffer" || ($kind eq "gate" && !$stop_at_gates)} {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
          lappend pending [output_net $inst]
        }
      } elseif {$kind eq "" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $macros $nets]
}

# ----------------------------------------------------------------------
# Latencies, slow corner
# ----------------------------------------------------------------------

proc pin_latency {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc branch_latency {root} {
  sta::worst_slack_cmd max
  set registers [lindex [clock_walk $root] 0]
  if {![llength $registers]} {
    return 0.0
  }
  set sum 0.0
  foreach iterm $registers {
    set sum [expr {$sum + [pin_latency $iterm]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# ----------------------------------------------------------------------
# Delay at a branch root
# ----------------------------------------------------------------------

set ::delay_count 0

# A buffer between a net's driver and all of its loads
proc insert_delay {net cell} {
  set master [[ord::get_db] findMaster $cell]
  set name "clk_delay_$::delay_count"
  incr ::delay_count
  set buffer [odb::dbInst_create $::block $master $name]
  set moved [odb::dbNet_create $::block ${name}_net]
  $moved setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $moved
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $moved
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return $buffer
}

# Undoes insert_delay: the loads go back on the branch root
proc remove_delay {net buffer} {
  set moved [[$buffer findITerm Y] getNet]
  foreach iterm [$moved getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $moved
}

# Buffers go in one at a time until the gain of one is known, then the
# rest of the gap is filled in one round without overshooting it. A
# buffer that leaves the branch further from the target than it was
# (first tree of run 015: 312 ps raised to 346 ps against 335 ps) is
# taken out again.
proc match_latency {root target cell tolerance} {
  set latency [branch_latency $root]
  set gain 0.0
  for {set round 0} {$round < 8} {incr round} {
    puts [format "branch %-28s %7.1f ps, target %7.1f ps" [$root getName] $latency $target]
    set gap [expr {$target - $latency}]
    if {$gap <= $tolerance} {
      return
    }
    set count 1
    if {$gain >= 10.0} {
      set count [expr {max(1, int(round($gap / $gain)))}]
    }
    set added [list]
    for {set index 0} {$index < $count} {incr index} {
      lappend added [insert_delay $root $cell]
    }
    estimate_parasitics -placement
    set previous $latency
    set latency [branch_latency $root]
    set gain [expr {($latency - $previous) / $count}]
    if {$latency > $target && $latency - $target > $target - $previous} {
      remove_delay $root [lindex $added end]
      estimate_parasitics -placement
      set latency [branch_latency $root]
      puts [format "branch %-28s %7.1f ps after the last buffer was taken out" [$root getName] $latency]
      return
    }
  }
}

proc balance_branches {branches cell tolerance} {
  set latencies [dict create]
  dict for {name net} $branches {
    dict set latencies $name [branch_latency $net]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  dict for {name net} $branches {
    match_latency $net $target $cell $tolerance
  }
}

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

set ::macro_buffer_count 0

# A macro's clock pins get a buffer of their own beside the macro, since
# one macro pin loads a leaf net like forty registers. The buffer is fed
# from the net the given number of buffer stages above the leaf net of
# the nearest register. With one stage its own delay stands in for the
# leaf stage that it skips, which clocked the grid macros 44 ps after
# the register mean in run 014; with two, the macro is clocked about a
# stage early, as the clock plan asks (macros up to 40 ps early).
proc hang_macro {pins root cell {stages 1}} {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  foreach register [lindex [clock_walk $root 1] 0] {
    lassign [[$register getInst] getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf [$register getNet]
    }
  }
  set source $leaf
  for {set stage 0} {$stage < $stages} {incr stage} {
    set driver [net_driver $source]
    if {$driver eq "NULL" || [clock_cell_kind [[$driver getInst] getMaster]] ne "buffer"} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }

  set name "clk_macro_$::macro_buffer_count"
  incr ::macro_buffer_count
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%-48s from %s" [[[lindex $pins 0] getInst] getName] [$source getName]]
  return $buffer
}

# ----------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------

# Clock nets that drive only other clock cells, from the ports down
# A register sink far from its leaf buffer, such as a reset
# synchronizer placed by its port, sees the slow end of a long leaf
# wire (run 015: 75 ps at TT on a pin 124 um away, against 60 ps). Each
# such sink gets its own buffer halfway along the wire.
proc split_far_sinks {max_um cell} {
  set master [[ord::get_db] findMaster $cell]
  set limit [expr {round($max_um * $::dbu)}]
  set split [list]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [clock_cell_kind [$inst getMaster]] ne "" ||
          [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend split [list $iterm $net [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
      }
    }
  }
  foreach entry $split {
    lassign $entry iterm net x y
    set name "clk_far_[llength $::far_buffers]"
    set buffer [odb::dbInst_create $::block $master $name]
    set moved [odb::dbNet_create $::block ${name}_net]
    $moved setSigType CLOCK
    $iterm disconnect
    $iterm connect $moved
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $moved
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::far_buffers $buffer
    puts "far sink [[$iterm getInst] getName] on [$net getName] split by $name"
  }
  return [llength $split]
}
set far_buffers [list]

proc trunk_nets {} {
  set trunks [list]
  set pending [list]
  foreach port {clk_core clk_trk clk_ring clk_scan} {
    lappend pending [[$::block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [clock_cell_kind [$inst getMaster]]
      if {$kind eq "" || [[$inst getMaster] isBlock]} {
        set trunk 0
        continue
      }
      if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {$kind eq "mux" && [[$iterm getMTerm] getName] ni {A1 B1}} {
        continue
      }
      lappend pending [output_net $inst]
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  return $trunks
}

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

proc report_hold_buffers {buffers file} {
  set dbu [$::block getDbUnitsPerMicron]
  set names [dict create]
  foreach inst $buffers {
    dict set names $inst 1
  }
  set area 0.0
  set to_macros 0
  foreach inst $buffers {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set pending [list [output_net $inst]]
    set reaches 0
    while {[llength $pending] && !$reaches} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[[$load getMaster] isBlock]} {
          set reaches 1
        } elseif {[dict exists $names $load]} {
          lappend pending [output_net $load]
        }
      }
    }
    incr to_macros $reaches
  }
  set channel [open $file w]
  puts $channel [format "%-32s %10d" "hold buffers" [llength $buffers]]
  puts $channel [format "%-32s %10.1f" "hold buffer area um2" $area]
  puts $channel [format "%-32s %10d" "hold buffers on macro inputs" $to_macros]
  puts $channel [format "%-32s %10.1f" "worst hold slack ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $channel [format "%-32s %10.1f" "worst setup slack ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  close $channel
}
