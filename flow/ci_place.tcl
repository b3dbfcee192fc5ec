# ----------------------------------------------------------------------
# ci_place.tcl
# Global placement with integration gates
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set build   $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count

read_db $build/3_scan.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# Constraints
# OpenSTA only warns when a name matches nothing (STA-0363 to STA-0366),
# so the make rule fails on those lines in this log.
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# Placement without timing: every gate below, and the early sign-off
# run, judge constraints, macros, taps and supplies with ideal clocks,
# and the timing-driven passes would take most of CI's time.
global_placement -density $place_density

# ----------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------

set failures 0

# Unconstrained endpoints
# check_setup prints each class of problem as a warning. The make rule
# fails on those lines too.
check_setup -verbose

# Macros
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    puts "ci: macro [$inst getName] is [$inst getPlacementStatus], not FIRM"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY R180 MX}} {
    puts "ci: macro [$inst getName] has orientation [$inst getOrient]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: macro [$inst getName] lies outside the core"
    incr failures
  }
}

# Supplies
# Cells added after the floorplan are joined to the supply nets as in
# the flow.
global_connect
# The grid itself was checked by check_power_grid after pdn.tcl. Here
# every supply pin, the placed cells' too, must sit on a supply net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      puts "ci: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      incr failures
    }
  }
}
write_db $build/4_gpl.odb

if {$failures > 0} {
  error "$failures integration gate failures after global placement"
}
