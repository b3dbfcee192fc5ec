# ----------------------------------------------------------------------
# view_check.tcl
# Two engines on the ring, timed from the views
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/lib.tcl

set views        $::env(VIEWS)
set corner       $::env(VIEW_CORNER)
set signoff      $::env(SIGNOFF_REPORTS)
set work         $views/work/check_$corner
set tolerance_ps $::env(VIEW_TOLERANCE_PS)
file mkdir $work

set failures [list]
proc fail {text} {
  lappend ::failures $text
}

proc finish {figures} {
  foreach failure $::failures {
    puts "  $failure"
  }
  if {[llength $::failures]} {
    puts "VIEW CHECK FAIL: $::corner, [llength $::failures] faults"
    exit 1
  }
  puts "VIEW CHECK PASS: $::corner, $figures figures of two engines on the ring within $::tolerance_ps ps of the block's sign-off timing"
  exit 0
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Ports that both engines share, the ring ends and each engine's own
proc port_role {name} {
  switch -regexp -- $name {
    {^(clk_|rst_|test_mode$|scan_en$)} { return shared }
    {^ring_in_}                        { return ring_in }
    {^ring_out_}                       { return ring_out }
    default                            { return own }
  }
}

# ----------------------------------------------------------------------
# Delivered files
# ----------------------------------------------------------------------

set lef_file    $views/acq_engine.lef
set lib_file    $views/acq_engine_$corner.lib
set early_file  $views/acq_engine_${corner}_early.lib
set sdc_file    $views/acq_engine_func_$corner.sdc
set list_file   $views/acq_engine_views.sha256
set sta_table   $signoff/timing/func/$corner/sta.tsv
set block_table $views/work/func_${corner}_project.tsv
set report_file $signoff/report.json

foreach file [list $lef_file $lib_file $early_file $sdc_file $list_file $sta_table $report_file $block_table] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures]} {
  finish 0
}

# The list's own sums, and the database and GDS that sign-off judged
if {[catch {exec sh -c "cd $views && sha256sum --quiet --check [file tail $list_file]"} message]} {
  fail "the files differ from [file tail $list_file]: [string map {\n "; "} $message]"
}
set list_text   [read_text $list_file]
set report_text [read_text $report_file]
foreach {pattern label} {{database (\S+), SHA-256 ([0-9a-f]{64})} database {([0-9a-f]{64})  acq_engine.gds} GDS} {
  if {![regexp -line $pattern $list_text -> first second]} {
    fail "[file tail $list_file] names no $label"
    continue
  }
  set sum [expr {$label eq "GDS" ? $first : $second}]
  if {[string first "\"$sum\"" $report_text] < 0} {
    fail "the $label of the views ($sum) is not the one in $report_file"
  }
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $lef_file
set master [[ord::get_db] findMaster acq_engine]
if {$master eq "NULL"} {
  fail "$lef_file holds no acq_engine macro"
  finish 0
}
if {[$master getType] ne "BLOCK"} {
  fail "acq_engine is of class [$master getType], not BLOCK"
}
set width  [$master getWidth]
set height [$master getHeight]
set dbu    [[ord::get_db] getDbuPerMicron]

set signal_pins [dict create]
foreach mterm [$master getMTerms] {
  set name  [$mterm getName]
  set kind  [$mterm getSigType]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]

  if {$kind in {POWER GROUND}} {
    if {$layers ne "M9"} {
      fail "supply pin $name is on $layers, not M9"
    }
    continue
  }
  dict set signal_pins $name [string tolower [$mterm getIoType]]

  switch -regexp -- $name {
    {^smp_}                          { set side west }
    {^hof_}                          { set side east }
    {^ring_|^clk_ring$|^rst_ring_n$} { set side north }
    default                          { set side south }
  }
  set layer [expr {$side in {west east} ? $pin_layer_hor : $pin_layer_ver}]
  set box [lindex $boxes 0]
  set touches [dict create \
    west  [expr {[$box xMin] == 0}] \
    east  [expr {[$box xMax] == $width}] \
    south [expr {[$box yMin] == 0}] \
    north [expr {[$box yMax] == $height}]]
  if {![dict get $touches $side]} {
    fail "pin $name is not on the $side edge"
  }
  if {$layers ne $layer} {
    fail "pin $name is on $layers, not $layer"
  }
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    fail "the abstract has no $supply pin"
  }
}

# clk_core enters at the middle of the south edge
set clock_box [lindex [[lindex [[$master findMTerm clk_core] getMPins] 0] getGeometry] 0]
set offset_um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - $width / 2.0) / $dbu}]
if {$offset_um > 1.0} {
  fail [format "clk_core is %.2f um from the middle of the south edge" $offset_um]
}

set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    fail "the abstract has no obstruction on $layer"
  }
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

set buffer_lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
read_liberty $buffer_lib
read_liberty -max $lib_file
read_liberty -min $early_file
foreach library [list acq_engine_$corner acq_engine_${corner}_early] {
  if {![llength [get_libs -quiet $library]]} {
    fail "no timing model holds the library $library"
    finish 0
  }
}

set model_pins [dict create]
foreach pin [get_lib_pins acq_engine_$corner/acq_engine/*] {
  set direction [get_property $pin direction]
  if {$direction in {input output}} {
    dict set model_pins [get_full_name $pin] $direction
  }
}
dict for {name direction} $signal_pins {
  if {![dict exists $model_pins $name]} {
    fail "pin $name of the abstract is not in the timing model"
  } elseif {[dict get $model_pins $name] ne $direction} {
    fail "pin $name is an $direction in the abstract and an [dict get $model_pins $name] in the model"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $signal_pins $name] && ![dict exists $model_pins $name\[0\]]} {
    fail "pin $name of the timing model is not in the abstract"
  }
}

# ----------------------------------------------------------------------
# Two engines in series on the ring
# ----------------------------------------------------------------------

# Node 0 takes the ring from the controller and node 1 returns it
set buses [dict create]
dict for {name direction} $signal_pins {
  set index {}
  regexp {^(.+)\[(\d+)\]$} $name -> name index
  set indices [expr {[dict exists $buses $name] ? [dict get $buses $name indices] : {}}]
  dict set buses $name [dict create direction $direction indices [concat $indices $index]]
}

set ports        [list]
set declarations [list]
set wires        [list]
set connections  [dict create 0 {} 1 {}]
dict for {base bus} $buses {
  set indices   [dict get $bus indices]
  set range     [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:0\] " : ""}]
  set direction [dict get $bus direction]
  set link      [regsub {^ring_(in|out)_} $base ring_link_]
  switch [port_role $base] {
    shared {
      lappend ports $base
      lappend declarations "  $direction $range$base;"
      dict lappend connections 0 ".$base\($base\)"
      dict lappend connections 1 ".$base\($base\)"
    }
    ring_in {
      lappend ports $base
      lappend declarations "  input $range$base;"
      lappend wires "  wire $range$link;"
      dict lappend connections 0 ".$base\($base\)"
      dict lappend connections 1 ".$base\($link\)"
    }
    ring_out {
      lappend ports $base
      lappend declarations "  output $range$base;"
      dict lappend connections 0 ".$base\($link\)"
      dict lappend connections 1 ".$base\($base\)"
    }
    own {
      foreach node {0 1} {
        lappend ports node${node}_$base
        lappend declarations "  $direction ${range}node${node}_$base;"
        dict lappend connections $node ".$base\(node${node}_$base\)"
      }
    }
  }
}

set pair_file $work/acq_engine_pair.v
set channel [open $pair_file w]
puts $channel "// Generated by flow/view_check.tcl from the pins of the abstract"
puts $channel "module acq_engine_pair ("
puts $channel "  [join $ports ",\n  "]"
puts $channel ");"
puts $channel [join $declarations \n]
puts $channel [join $wires \n]
foreach node {0 1} {
  puts $channel "  acq_engine u_node$node ("
  puts $channel "    [join [dict get $connections $node] ",\n    "]"
  puts $channel "  );"
}
puts $channel "endmodule"
close $channel

read_verilog $pair_file
link_design acq_engine_pair

# ----------------------------------------------------------------------
# Hand-off constraints on the pair
# ----------------------------------------------------------------------

# The file is read in a safe interpreter that only records commands,
# then each is given again with the engine's ports mapped to the pair's.
# An unknown command, or a script sourced, fails the check.
set calls  [list]
set reader [interp create -safe]
foreach kind {ports clocks pins lib_cells cells nets} {
  $reader eval [list proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"]
}
proc record {args} {
  lappend ::calls $args
}
foreach command {set_units create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                 set_clock_latency set_case_analysis set_operating_conditions set_timing_derate set_load
                 set_driving_cell set_input_delay set_output_delay set_max_delay set_min_delay
                 set_false_path set_multicycle_path} {
  $reader alias $command record $command
}
$reader alias unknown record unknown
if {[catch {$reader eval [read_text $sdc_file]} message]} {
  fail "[file tail $sdc_file] can't be read: $message"
}
interp delete $reader

proc pair_ports {patterns} {
  set names [list]
  foreach pattern $patterns {
    switch [port_role $pattern] {
      own     { lappend names node0_$pattern node1_$pattern }
      default { lappend names $pattern }
    }
  }
  return [get_ports $names]
}

set budget_clock [dict create]
set latency      [dict create]
set uncertainty  [dict create]
set port_delay   [dict create]
foreach call $calls {
  set command [lindex $call 0]
  if {$command eq "unknown"} {
    fail "[file tail $sdc_file] holds a command that is not plain SDC: [lrange $call 1 end]"
    continue
  }
  set arguments [list]
  set skip 0
  foreach argument [lrange $call 1 end] {
    if {[llength $argument] == 2 && [lindex $argument 0] in {ports clocks pins lib_cells cells nets}} {
      lassign $argument kind patterns
      switch $kind {
        ports     { set argument [pair_ports $patterns] }
        clocks    { set argument [get_clocks $patterns] }
        lib_cells {
          # Derates of the block's own cells are inside the model's checks
          set argument [get_lib_cells -quiet $patterns]
          if {![llength $argument]} {
            set skip 1
          }
        }
        default   { fail "[file tail $sdc_file] names inner objects: $command $patterns" ; set skip 1 }
      }
    }
    lappend arguments $argument
  }
  if {$skip} {
    continue
  }

  # Budget figures for the expected slack of the ring link
  set words [lrange $call 1 end]
  if {$command eq "set_clock_latency"} {
    dict set latency [lindex $words end 1] [string trimleft [lindex $words 0] -] [lindex $words 1]
  }
  if {$command eq "set_clock_uncertainty"} {
    dict set uncertainty [lindex [lindex $words end] end] [string trimleft [lindex $words 0] -] [lindex $words 1]
  }
  if {$command in {set_input_delay set_output_delay}} {
    set side [expr {"-max" in $words ? "max" : "-min" in $words ? "min" : "both"}]
    set clock [lindex [lindex $words [expr {[lsearch -exact $words -clock] + 1}]] 1]
    foreach pattern [lindex $words end 1] {
      set base [regsub {\[\*\]$} $pattern {}]
      dict set budget_clock $base $clock
      foreach limit [expr {$side eq "both" ? {min max} : $side}] {
        dict set port_delay $base $limit [lindex $words 0]
      }
    }
  }

  if {[catch {$command {*}$arguments} message]} {
    fail "$command from [file tail $sdc_file] fails on the pair: $message"
  }
}

# ----------------------------------------------------------------------
# Pair figures
# ----------------------------------------------------------------------

proc worst_slack {direction objects delay} {
  set paths [find_timing_paths $direction $objects -path_delay $delay \
    -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Each engine's budgeted buses, by port
set pair [dict create]
dict for {base bus} $buses {
  if {[port_role $base] eq "shared" || ![dict exists $budget_clock $base]} {
    continue
  }
  set direction [expr {[dict get $bus direction] eq "output" ? "-to" : "-from"}]
  set pattern   [expr {[llength [dict get $bus indices]] ? "$base\[*\]" : $base}]
  switch [port_role $base] {
    own      { set places [list 0 node0_$pattern 1 node1_$pattern] }
    ring_in  { set places [list 0 $pattern] }
    ring_out { set places [list 1 $pattern] }
  }
  foreach {node name} $places {
    foreach {check delay} {setup max hold min} {
      dict set pair [list node$node $base $check] [worst_slack $direction [get_ports $name] $delay]
    }
  }
}

# The link carries the load that the output budgets assume for a wire
# between engines, on top of the input pins of node 1
foreach call $calls {
  if {[lindex $call 0] eq "set_load" && [lsearch -glob [lindex $call end 1] ring_out_*] >= 0} {
    set_load [lindex $call end-1] [get_nets ring_link_*]
  }
}

# The ring link, bit by bit at the inputs of node 1, and the two port
# paths that it joins: the output of node 1 and the input of node 0,
# which are those of the same views
set link_parts [dict create]
dict for {base bus} $buses {
  if {[port_role $base] ne "ring_in"} {
    continue
  }
  set indices [dict get $bus indices]
  foreach bit [expr {[llength $indices] ? [lmap index [lsort -integer $indices] { string cat $base \[ $index \] }] : [list $base]}] {
    foreach {check delay} {setup max hold min} {
      dict set pair [list link $bit $check] [worst_slack -to [get_pins u_node1/$bit] $delay]

      # A link bit keeps its transition from the output to the input
      set sum ""
      foreach edge {rise fall} {
        set input  [worst_slack -${edge}_from [get_ports $bit] $delay]
        set output [worst_slack -${edge}_to [get_ports [regsub {^ring_in_} $bit ring_out_]] $delay]
        if {$input ne "" && $output ne "" && ($sum eq "" || $input + $output < $sum)} {
          set sum [expr {$input + $output}]
        }
      }
      dict set link_parts [list $bit $check] $sum
    }
  }
}

# ----------------------------------------------------------------------
# Block figures against sign-off
# ----------------------------------------------------------------------

# The block figures are the worst slack from or to each bus, timed with
# the project constraints on the signed-off database when the views were
# written. Sign-off keeps the worst path of each endpoint only, so its
# figure for an input bus can be higher than the bus's worst path, never
# lower. An output is an endpoint, and its figure must be equal.
set block [dict create]
foreach line [split [read_text $block_table] \n] {
  if {[llength $line] == 4} {
    dict set block [lrange $line 0 1] [lrange $line 2 3]
  }
}

set signoff_bus [dict create]
foreach line [split [read_text $sta_table] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - - check - value end start
  switch -- $check {
    setup - hold                   { set port $start }
    "output setup" - "output hold" { set port $end ; set check [lindex $check 1] }
    default                        { continue }
  }
  if {[string first / $port] >= 0 || [string first . $port] >= 0} {
    continue
  }
  set key [list $check [regsub {\[\d+\]$} $port {}]]
  set value [expr {$value * 1000.0}]
  if {![dict exists $signoff_bus $key] || [dict get $signoff_bus $key] > $value} {
    dict set signoff_bus $key $value
  }
}

set equal 0
dict for {key figure} $block {
  if {![dict exists $signoff_bus $key]} {
    continue
  }
  set slack  [lindex $figure 0]
  set margin [expr {$slack - [dict get $signoff_bus $key]}]
  set name   [lindex $key 1]
  set output [expr {[dict exists $buses $name] && [dict get $buses $name direction] eq "output"}]
  if {($output && abs($margin) > 0.5) || (!$output && $margin > 0.5)} {
    fail [format "block figure %s %s is %.1f ps, sign-off's %.1f ps" {*}$key $slack [dict get $signoff_bus $key]]
  } elseif {abs($margin) <= 0.5} {
    incr equal
  }
}
if {!$equal} {
  fail "no block figure matches sign-off's in $sta_table"
}
puts "$equal of [dict size $block] block figures equal to sign-off's within 0.5 ps"

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# The budget clocks take the early latency for the setup capture at an
# output and the late one for the hold capture. Sign-off counted from the
# reference register's late arrival for the setup capture and its early
# one for the hold capture, so an output is expected lower by the spread.
proc spread {clock} {
  expr {[dict get $::latency $clock max] - [dict get $::latency $clock min]}
}

set rows [list]
dict for {key value} $pair {
  lassign $key place name check
  if {$place ne "link"} {
    if {![dict exists $block [list $check $name]]} {
      if {$value ne ""} {
        fail "$place $name $check is timed on the views and not in the block"
      }
      continue
    }
    lassign [dict get $block [list $check $name]] reference offset
    set expected [expr {$reference + $offset}]
  } else {
    # A link path is the output path of node 0 and the input path of
    # node 1 without the two budgets outside
    set reference [dict get $link_parts [list $name $check]]
    if {$reference eq ""} {
      fail "$name or its ring output has no $check path on the pair"
      continue
    }
    set input_bus  [regsub {\[\d+\]$} $name {}]
    set output_bus [regsub {^ring_in_} $input_bus ring_out_]
    set clock      [dict get $budget_clock $input_bus]
    set real       [regsub {_budget$} $clock {}]
    if {$check eq "setup"} {
      set period   [get_property [get_clocks $real] period]
      set expected [expr {$reference - ($period - [dict get $uncertainty $real setup]) \
        + [dict get $port_delay $output_bus max] + [dict get $port_delay $input_bus max] + [spread $clock]}]
    } else {
      set expected [expr {$reference + [dict get $uncertainty $real hold] + [spread $clock] \
        - [dict get $port_delay $output_bus min] - [dict get $port_delay $input_bus min]}]
    }
  }
  if {$value eq ""} {
    fail "$place $name $check is not timed on the pair"
    continue
  }
  set difference [expr {$value - $expected}]
  lappend rows [list "$place $name $check" $value $reference $expected $difference]
  if {abs($difference) > $tolerance_ps} {
    fail [format "%s %s %s: %.1f ps on the views, %.1f ps expected" $place $name $check $value $expected]
  }
}

set report [open $work/figures.txt w]
set header [format "%-32s %10s %10s %10s %10s" figure views block expected difference]
puts $header
puts $report $header
foreach row $rows {
  set line [format "%-32s %10.1f %10.1f %10.1f %10.1f" {*}$row]
  puts $line
  puts $report $line
}
close $report

finish [llength $rows]
