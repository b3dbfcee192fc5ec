# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Hand-off constraints of one mode and corner
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set build  $::env(BUILD)
set views  $::env(VIEWS)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set step   $::env(HANDOFF_STEP)
set work   $views/work
file mkdir $work
set_thread_count 4

set project_sdc   constraints/acq_engine_$mode.sdc
set handoff_sdc   $views/acq_engine_${mode}_$corner.sdc
set project_table $work/${mode}_${corner}_project.tsv
set handoff_table $work/${mode}_${corner}_handoff.tsv
set tolerance_ps  0.5

# Clocks that are divided from another outside the block, with their
# source and ratio
set divided_clocks {clk_trk {clk_core 2}}

# ----------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------

# Worst setup and hold slack of the paths from each input bus and to
# each output bus
proc port_figures {} {
  set buses [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] {}] $port
  }
  set figures [dict create]
  dict for {bus ports} $buses {
    set direction [expr {[lsearch -exact [all_outputs] [lindex $ports 0]] >= 0 ? "-to" : "-from"}]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $direction $ports -path_delay $delay \
        -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        dict set figures [list $check $bus] [get_property [lindex $paths 0] slack]
      }
    }
  }
  return $figures
}

# ----------------------------------------------------------------------
# Design, one corner
# ----------------------------------------------------------------------

read_db $build/8_final.odb
source $platform_dir/liberty_suppressions.tcl

# One file per group and flavour: the kit holds a second FF release of
# SIMPLE_RVT, which sign-off does not read
set corner_libs [list]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend corner_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as
# in shift, which would leave every gated register out of the mean clock
# arrival. The ICG clock arcs are read without their when condition, as
# sign-off reads them.
file mkdir $work/liberty
set corner_libs [lmap lib $corner_libs {
  if {![string match *_SEQ_* $lib]} {
    set lib
  } else {
    set text [read [set channel [open $lib]]]
    close $channel
    set copy $work/liberty/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {}]
    close $channel
    set copy
  }
}]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}

# The parasitics go in ahead of the constraints, so that the reference
# registers are chosen on the extracted clock tree as at sign-off
read_spef $build/8_final.spef
set ::clock_tree_built 1
if {$step eq "write"} {
  read_sdc $project_sdc
} else {
  read_sdc $handoff_sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $build/8_final.spef

# ----------------------------------------------------------------------
# Check of the written file
# ----------------------------------------------------------------------

if {$step eq "check"} {
  set found [port_figures]
  set failures [list]

  set text [read [set channel [open $handoff_sdc]]]
  close $channel
  if {[regexp -line {^\s*source\s} $text]} {
    lappend failures "the file sources a script"
  }
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^set_(input|output)_delay } $line] && ![regexp { -clock \[get_clocks } $line]} {
      lappend failures "a port delay has no clock: $line"
    }
    if {[regexp {reference_pin} $line]} {
      lappend failures "a port delay counts from an inner pin: $line"
    }
    if {[regexp {^set_(input|output)_delay .* -clock \[get_clocks \{(\S+)\}\]} $line -> - clock]} {
      foreach side {min max} {
        if {![regexp "set_clock_latency -$side \\S+ \\\[get_clocks \\{$clock\\}\\\]" $text]} {
          lappend failures "$clock has no $side latency"
        }
      }
    }
  }

  set expected [dict create]
  foreach line [split [read [set channel [open $project_table]]] \n] {
    if {[llength $line] == 4} {
      dict set expected [lrange $line 0 1] [lrange $line 2 3]
    }
  }
  close $channel
  if {![dict size $expected]} {
    lappend failures "$project_table holds no figures"
  }
  set table [open $handoff_table w]
  dict for {key figure} $expected {
    lassign $figure slack offset
    if {![dict exists $found $key]} {
      lappend failures "[join $key] is timed by the project constraints only"
      continue
    }
    set value [dict get $found $key]
    puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f" {*}$key $value $slack $offset]
    if {abs($value - $slack - $offset) > $tolerance_ps} {
      lappend failures [format "%s %s: %.3f ps, against %.3f ps by the project constraints and %.3f expected" \
        {*}$key $value $slack [expr {$slack + $offset}]]
    }
  }
  close $table
  dict for {key slack} $found {
    if {![dict exists $expected $key]} {
      lappend failures "[join $key] is timed by the hand-off file only"
    }
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "  $failure"
    }
    puts "HANDOFF SDC FAIL: $mode $corner, [llength $failures] faults in [file tail $handoff_sdc]"
    exit 1
  }
  puts "HANDOFF SDC PASS: $mode $corner, [dict size $found] port figures within $tolerance_ps ps of those expected from the project constraints"
  exit 0
}

set project_figures [port_figures]

# Input slews from the budgeted driver, for the timing model, which is
# written without driving cells
set slew_table [open $work/${mode}_${corner}_input_slews.tsv w]
foreach port [all_inputs -no_clocks] {
  puts $slew_table [join [list [get_full_name $port] \
    [get_property $port slew_min_rise] [get_property $port slew_min_fall] \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]] \t]
}
close $slew_table

# ----------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------

set written $work/${mode}_${corner}_written.sdc
write_sdc -no_timestamp -digits 3 $written
set text [read [set channel [open $written]]]
close $channel
set lines [split [string map [list "\\\n" " "] $text] \n]

set bus_width [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}

# Port names as one get_ports, with whole buses as base[*]
proc port_query {names} {
  set count [dict create]
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict incr count $base
    }
  }
  set kept [list]
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base] && [dict get $count $base] == [dict get $::bus_width $base]} {
      set name "$base\[*\]"
    }
    if {$name ni $kept} {
      lappend kept $name
    }
  }
  return "\[get_ports {[join $kept]}\]"
}

# Lists of ports in exceptions, as one query each
proc compact_lists {line} {
  while {[regexp -indices {\[list ((\[get_ports \{[^\}]+\}\]\s*)+)\]} $line whole inner]} {
    set names [regexp -all -inline {\{[^\}]+\}} [string range $line {*}$inner]]
    set query [port_query [lmap name $names { string trim $name "{}" }]]
    set line [string replace $line {*}$whole $query]
  }
  return $line
}

# ----------------------------------------------------------------------
# Sorting by section
# ----------------------------------------------------------------------

set sections [dict create clocks {} mode {} environment {} ports {} exceptions {}]
set grouped  [dict create]
set group_order [list]
set references  [dict create]
set port_clock  [dict create]

foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} {
    continue
  }
  set command [lindex [split $line] 0]

  # Port delays count from a budget clock in place of the register
  if {$command in {set_input_delay set_output_delay}} {
    if {[regexp {^(.*) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{(\S+)\}\](.*)$} $line \
          -> head clock middle pin tail]} {
      dict set references $clock $pin
      set line "$head -clock \[get_clocks {${clock}_budget}\]$middle$tail"
      regexp {\{(\S+)\}\]$} $line -> port
      dict set port_clock [regsub {\[\d+\]$} $port {}] $clock
    }
  }

  if {$command in {set_input_delay set_output_delay set_load set_driving_cell set_case_analysis}} {
    if {![regexp {^(.*) \[get_ports \{(\S+)\}\]$} $line -> head port]} {
      error "write_sdc gave a port command of an unknown form: $line"
    }
    if {![dict exists $grouped $head]} {
      lappend group_order $head
    }
    dict lappend grouped $head $port
    continue
  }

  switch -- $command {
    create_clock - create_generated_clock - set_clock_uncertainty - set_propagated_clock - set_clock_latency {
      dict lappend sections clocks $line
    }
    set_timing_derate - set_max_transition - set_max_capacitance - set_max_fanout - set_operating_conditions {
      dict lappend sections environment $line
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path - set_clock_groups - set_disable_timing {
      dict lappend sections exceptions [regsub -all { +} [compact_lists $line] { }]
    }
    default {
      error "write_sdc gave a command that has no section here: $line"
    }
  }
}

foreach head $group_order {
  set line "$head [port_query [dict get $grouped $head]]"
  switch -- [lindex [split $head] 0] {
    set_case_analysis { dict lappend sections mode $line }
    set_load - set_driving_cell { dict lappend sections environment $line }
    default { dict lappend sections ports $line }
  }
}

# ----------------------------------------------------------------------
# Clock waveforms
# ----------------------------------------------------------------------

# Every waveform is written out, and a divided clock must rise with its
# source, so that the two stay timed as one family
set period [dict create]
set clocks [list]
foreach line [dict get $sections clocks] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) (.*)$} $line -> name value tail]} {
    if {![regexp {^-waveform \{(\S+) (\S+)\}} $tail -> rise fall]} {
      set tail [format "-waveform {0.000 %.3f} %s" [expr {$value / 2.0}] $tail]
    } elseif {$rise != 0} {
      error "$name rises at $rise ps, not at 0"
    }
    dict set period $name $value
    set line "create_clock -name $name -period $value $tail"
  }
  lappend clocks $line
}
dict set sections clocks $clocks

dict for {name relation} $divided_clocks {
  lassign $relation source ratio
  if {![dict exists $period $name] || ![dict exists $period $source]} {
    continue
  }
  if {abs([dict get $period $name] - $ratio * [dict get $period $source]) > 1e-6} {
    error "$name is not $source divided by $ratio in $project_sdc"
  }
}

# ----------------------------------------------------------------------
# Budget clocks
# ----------------------------------------------------------------------

set budget [list]
set reference_notes [list]
set early [dict create]
set late  [dict create]
dict for {clock pin} $references {
  set name   ${clock}_budget
  set length [dict get $period $clock]
  set mean   [mean_clock_arrival $clock]
  dict set early $clock [get_property [get_pins $pin] arrival_min_rise]
  dict set late  $clock [get_property [get_pins $pin] arrival_max_rise]
  lappend budget "create_clock -name $name -period $length -waveform {0.000 [format %.3f [expr {$length / 2.0}]]}"
  lappend budget [format "set_clock_latency -min %.3f \[get_clocks {%s}\]" [dict get $early $clock] $name]
  lappend budget [format "set_clock_latency -max %.3f \[get_clocks {%s}\]" [dict get $late $clock] $name]
  foreach line [dict get $sections clocks] {
    if {[regexp "^set_clock_uncertainty (-setup|-hold) (\\S+) $clock\$" $line -> side value]} {
      lappend budget "set_clock_uncertainty $side $value \[get_clocks {$name}\]"
    }
  }
  lappend reference_notes [format "#   %-16s %-50s %8.3f %8.3f %8.3f" $name $pin $mean [dict get $early $clock] [dict get $late $clock]]
}

# An exception between clocks covers their budget clocks too, as it
# covered the port paths that counted from their registers
set exceptions [list]
foreach line [dict get $sections exceptions] {
  dict for {clock pin} $references {
    set line [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {$clock ${clock}_budget}\]"] $line]
  }
  lappend exceptions $line
}
dict set sections exceptions $exceptions

# ----------------------------------------------------------------------
# Expected figures
# ----------------------------------------------------------------------

# A budget clock takes its early latency for the setup capture at an
# output and its late one for the hold capture, as any ideal clock does.
# The project's reference register gives the late arrival to the setup
# capture and the early one to the hold capture, so every output figure
# here is lower by the spread. A bound that ignores clock latency leaves
# out the budget clock's latency, which the register's arrival counted
# as data.
set unlatched [list]
foreach line [dict get $sections exceptions] {
  if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{([^\}]+)\}\]} $line -> names]} {
    lappend unlatched {*}[lmap name $names { regsub {\[\*\]$} $name {} }]
  }
}

set outputs [lmap port [all_outputs] { regsub {\[\d+\]$} [get_full_name $port] {} }]
set table [open $project_table w]
dict for {key slack} $project_figures {
  lassign $key check bus
  set offset 0.0
  if {[dict exists $port_clock $bus]} {
    set clock [dict get $port_clock $bus]
    if {$bus in $outputs} {
      set offset [expr {[dict get $early $clock] - [dict get $late $clock]}]
    } elseif {$bus in $unlatched && $check eq "setup"} {
      set offset [dict get $late $clock]
    }
  }
  puts $table [format "%s\t%s\t%.3f\t%.3f" $check $bus $slack $offset]
}
close $table

# ----------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------

set mode_title [dict get {func "Functional mode" shift "Scan shift mode"} $mode]
set rule_major "# [string repeat = 76]"
set rule_minor "# [string repeat - 76]"

proc title {channel text} {
  puts $channel ""
  puts $channel $::rule_major
  puts $channel "# $text"
  puts $channel $::rule_major
  puts $channel ""
}

set channel [open $handoff_sdc w]
puts $channel $rule_minor
puts $channel "# [file tail $handoff_sdc]"
puts $channel "# $mode_title hand-off constraints, $corner corner"
puts $channel $rule_minor
puts $channel ""
puts $channel "# Generated by flow/handoff_sdc.tcl from $project_sdc"
puts $channel "# on $build/8_final.odb. Edit the project file and run make views."

title $channel Units
puts $channel "set_units -time ps -capacitance fF"

title $channel Clocks
dict for {name relation} $divided_clocks {
  if {[dict exists $period $name]} {
    lassign $relation source ratio
    puts $channel "# $name is $source divided by [lindex {zero one two three four} $ratio] outside the block, and its rising edges"
    puts $channel "# coincide with rising edges of $source. The two are timed as related clocks."
  }
}
puts $channel [join [dict get $sections clocks] \n]

if {[llength $budget]} {
  title $channel "Port budget clocks"
  puts $channel "# Every port budget counts from the mean arrival of its clock at the"
  puts $channel "# block's registers. Each budget clock stands for that arrival at this"
  puts $channel "# corner: its latency is the early and late arrival, with the derates"
  puts $channel "# below, at the register nearest the mean. Times in ps."
  puts $channel "#"
  puts $channel [format "#   %-16s %-50s %8s %8s %8s" clock register mean early late]
  puts $channel [join $reference_notes \n]
  puts $channel ""
  puts $channel [join $budget \n]
}

if {[llength [dict get $sections mode]]} {
  title $channel Mode
  puts $channel [join [dict get $sections mode] \n]
}

title $channel "Drive, load and derates"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
puts $channel [join [dict get $sections environment] \n]

title $channel "Port budgets"
puts $channel [join [dict get $sections ports] \n]

if {[llength [dict get $sections exceptions]]} {
  title $channel Exceptions
  puts $channel "# The reasons are given in the Acquisition Engine Timing Constraints,"
  puts $channel "# section 3."
  puts $channel [join [dict get $sections exceptions] \n]
}
close $channel
puts "wrote $handoff_sdc"
