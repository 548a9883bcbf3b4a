set stage_input route/5_2_eco.odb
set defer_constraints 1
source flow/top/route_setup.tcl
source flow/top/port_skew.tcl
set report [open $reports/clock_eco.txt w]

# The flavour swaps left the wires as they were, so the detailed route's extraction still holds.
foreach corner $corners {
  read_spef -corner $corner $build/route/5_route.spef
}
read_constraints
set_propagated_clock [all_clocks]
find_port_registers
puts $report [format "Port registers: %d, mean clock arrival %s ps at %s" [dict size $port_pins] \
  [join [lmap corner $corners {format %.1f [dict get $mean_arrival $corner]}] " and "] [join $corners " and "]]
report_corners $report

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# The first cell above a clock pin's net that is not a buffer: the clock source cell of its branch.
proc clock_source {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return "port [join [lmap bterm [$net getBTerms] {$bterm getName}]]"
}
# The flip-flops' clock pins on a net, as database terminals (clock gates, latches and macros aside).
proc register_sinks {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
# The worst slack of the register's four checks after its clock moves by shift (a dict of ps by corner).
proc shifted_slack {instance shift} {
  set cell [get_cells [$instance getName]]
  set data [get_pins "[$instance getName]/D"]
  set worst 1e9
  foreach corner $::corners {
    set change [dict get $shift $corner]
    foreach {side sign_in sign_out} {max 1 -1 min -1 1} {
      # Each search frees the path ends of the one before, so each slack is read at once.
      foreach from_to [list [list -to $data] [list -from $cell]] sign [list $sign_in $sign_out] {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner {*}$from_to] 0]
        if {$path eq ""} continue
        set slack [expr {[sta::time_sta_ui [$path slack]] + $sign * $change}]
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# CANDIDATE LEAVES
# A port register still over port_skew_target after the swaps moves to a leaf of a register tree nearby. The
# leaf must reach the register's own clock source through buffers alone (the same clock, no gate between), and
# its registers must lie within move_target of the mean at both corners. Of those within move_reach, the nearest
# is taken on which the register's own checks, shifted by its change of latency, keep move_slack_floor.
set move_reach 20.0
set move_target 30.0
set move_slack_floor 20.0
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
  set sinks [register_sinks $net]
  if {![llength $sinks]} continue
  lappend leaves [list $net $sinks]
}

set moves {}
dict for {key skew} $port_pins {
  if {abs($skew) <= $port_skew_target} continue
  set pin [dict get $port_sta $key]
  set iterm [sta::sta_to_db_pin $pin]
  set instance [$iterm getInst]
  set own [$iterm getNet]
  set source [clock_source $own]
  lassign [$iterm getAvgXY] found rx ry
  set latency [dict create]
  foreach corner $corners {
    dict set latency $corner [clock_latency $corner $pin]
  }
  puts $report [format "\n%s: %+.1f ps from the mean, on %s from %s" $key $skew [$own getName] $source]
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {$net eq $own} continue
    set distance 1e9
    foreach point [concat $sinks [list [$net getFirstOutput]]] {
      lassign [$point getAvgXY] found x y
      set distance [expr {min($distance, (abs($x - $rx) + abs($y - $ry)) / double($dbu))}]
    }
    if {$distance > $move_reach} continue
    if {[clock_source $net] ne $source} continue
    set shift [dict create]
    set worst_distance 0.0
    foreach corner $corners {
      set sum 0.0
      foreach sink $sinks {
        set sum [expr {$sum + [clock_latency $corner [sta_pin $sink]]}]
      }
      set leaf_latency [expr {$sum / [llength $sinks]}]
      set from_mean [expr {$leaf_latency - [dict get $mean_arrival $corner]}]
      set worst_distance [expr {max($worst_distance, abs($from_mean))}]
      dict set shift $corner [expr {$leaf_latency - [dict get $latency $corner]}]
    }
    if {$worst_distance > $move_target} continue
    set slack [shifted_slack $instance $shift]
    puts $report [format "  %s: %.1f um away, its registers %.1f ps from the mean at worst, the clock moves %s ps,\
      worst slack of the register's checks then %.1f ps" [$net getName] $distance $worst_distance \
      [join [lmap corner $corners {format "%+.1f" [dict get $shift $corner]}] " and "] $slack]
    if {$slack < $move_slack_floor} continue
    lappend candidates [list $distance $net]
  }
  if {![llength $candidates]} {
    puts $report "  no leaf qualifies; the register stays"
    continue
  }
  set net [lindex [lsort -real -index 0 $candidates] 0 1]
  puts $report "  moved to [$net getName]"
  lappend moves [list $iterm $net]
}

if {![llength $moves]} {
  puts $report "\nNo port register to move; the database is written unchanged."
  close $report
  write_db $build/route/5_3_clock_eco.odb
  exit
}

# EDITS AND ECO ROUTE
# A buffer left without a load is removed with its output net, and its input net is routed again.
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}
source flow/top/layers.tcl
# As in the global route stage (flow/top/route.tcl): clock nets that drive no clock pin keep to M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
set touched [dict create]
set removed {}
foreach move $moves {
  lassign $move iterm net
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] 1
  dict set touched [$old getName] 1
  if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set buffer [[$old getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    dict set touched [$input getName] 1
    dict unset touched [$old getName]
    lappend removed [$buffer getName] [$old getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts $report "\n[llength $moves] port registers moved; removed [expr {[llength $removed] / 2}] buffers with their\
  nets ([join $removed {, }]); the wires of [dict keys $touched] destroyed ($destroyed), and every signal net\
  routed again"
global_route -end_incremental -congestion_report_file $reports/clock_eco_congestion.rpt
place_fill

# The router takes every net with a guide again, and with the old wires left in place it stopped at 80% of its
# first iteration on a scan enable pin without access point (DRT-1231), on a net that the ECO had not touched.
# Every signal wire is therefore removed, and the nets are routed again from the global route's guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

file delete -force $reports/clock_eco_drc.rpt
detailed_route -output_drc $reports/clock_eco_drc.rpt -verbose 1
global_connect
set markers [count_markers $reports/clock_eco_drc.rpt]
puts $report "Detailed route: $markers DRC markers"
if {$markers} {
  write_db $build/route/5_3_clock_eco_drc.odb
  close $report
  error "$markers DRC markers after the ECO's detailed route, see $reports/clock_eco_drc.rpt"
}
set lost {}
foreach name [concat $wired [dict keys $touched]] {
  if {$name in $removed} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend lost $name
  }
}
if {[llength $lost]} {
  close $report
  error "[llength $lost] nets have no wire after the ECO's route, the first [lindex $lost 0]"
}
write_db $build/route/5_3_clock_eco.odb

# EXTRACTED TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route/5_3_clock_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/route/5_3_clock_eco.spef
}
read_constraints
set_propagated_clock [all_clocks]
find_port_registers
set over 0
set worst 0.0
dict for {key skew} $port_pins {
  set worst [expr {max($worst, abs($skew))}]
  if {abs($skew) > $port_skew_limit} {
    incr over
  }
}
foreach move $moves {
  lassign $move iterm net
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $report [format "%s now %+.1f ps from the mean" $key [dict get $port_pins $key]]
}
puts $report [format "\nExtracted after the ECO: mean clock arrival %s ps, worst port register %.1f ps from the\
  mean, %d over %.1f ps" [join [lmap corner $corners {format %.1f [dict get $mean_arrival $corner]}] " and "] \
  $worst $over $port_skew_limit]
report_corners $report
close $report
