# Post-route ECO of the top: threshold-voltage swaps on the extracted route, in one session, with no new routing:
# faster flavours on setup paths and at pins over the slew limit, slower ones on hold paths.
#
# An L, R or SL variant of an ASAP7 cell has the same outline and the same pin shapes, so a swap between them
# keeps every wire valid and needs only a new GDS. Each swap is checked against that below, and the stage stops
# if one would move a pin.
#
# The earlier ECO sized and buffered cells and then routed the changed nets again on the routed database. On the
# top's route of run make-signoff-1 that route did not converge: the detailed router's first iteration ended
# after 68 minutes with 6.5 million violations and connectivity breaks on nets that the repair had not touched
# (runs/top_signoff_4.rst). Setup repair in that trial had needed 78 threshold-voltage swaps and 2 upsizes to
# take -59.9 ps to +11.3 ps, so the swaps alone are kept. The swaps go straight to the database: with the global
# router's incremental mode on, which the resizer's swap move needs, each swap dropped the wires of the cell's
# nets (366 signal nets without a wire in the first final database of run top-signoff-4). Every net that had a
# wire must still have one at the end.
set stage_input route/5_route.odb
set defer_constraints 1
source flow/top/route_setup.tcl
set report [open $reports/eco.txt w]

# PARASITICS
# The detailed route stage's own extraction is read. Extracting here would drop the router's patches from the
# database that this stage writes: the first ECO of run top-signoff-4 did, and sign-off's lvs then found 6 wires
# of the database missing from the GDS, on M2.
foreach corner $corners {
  read_spef -corner $corner $build/route/5_route.spef
}
read_constraints
set_propagated_clock [all_clocks]
puts $report "Extracted route, func constraints (scan_en free), before the swaps"
report_corners $report
flush $report

# SWAPS
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [$instance getMaster]
}
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired $net
  }
}
set db [ord::get_db]
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner $::corners {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
}
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}
set hold_floor [expr {min(0.0, [worst_hold])}]

# The cells that drive a point of a setup path under the margin at the slow corner; macros and registers aside.
set setup_margin 10.0
proc path_instances {pattern} {
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $::setup_margin] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set instance [$iterm getInst]
      set master [$instance getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {![string match $pattern [$master getName]]} continue
      dict set found [$instance getName] $instance
    }
  }
  return [dict values $found]
}

# FLAVOUR SWAPS
# One swap of an instance along a table of flavours, in the table's order; the first swap for which the test
# (a lambda, applied to the extra arguments) holds is kept, and the others are undone. Returns 1 if one is kept.
set faster {R {SL L} L {SL} SL {}}
set slower {SL {R L} L {R} R {}}
proc try_swap {instance table test args} {
  set old [$instance getMaster]
  if {![regexp {^(.*_)(L|R|SL)$} [$old getName] -> stem flavour]} {
    return 0
  }
  foreach other [dict get $table $flavour] {
    set master [$::db findMaster $stem$other]
    if {$master eq "NULL"} continue
    $instance swapMaster $master
    if {[apply $test {*}$args]} {
      return 1
    }
    $instance swapMaster $old
  }
  return 0
}

# One swap to a faster flavour, SL first, kept only where hold at both corners stays at or above where it stood.
proc try_faster {instance} {
  return [try_swap $instance $::faster {{} {expr {[worst_hold] >= $::hold_floor}}}]
}

# HOLD CELLS ON SETUP PATHS
# Hold cells on failing setup paths get their own faster flavour first, one at a time: a hold cell of R costs a
# request port path 167 ps at SS, and the stock swap move took one for a buffer of another outline in a trial.
set hold_cells HB*xp67_ASAP7_75t_*
set tried [dict create]
# Up to four rounds over the cells of a pattern on the setup paths, each cell tried once; returns the swaps kept.
proc swap_rounds {pattern} {
  set swaps 0
  for {set round 1} {$round <= 4 && [worst_setup] < $::setup_margin} {incr round} {
    set candidates [lmap instance [path_instances $pattern] {
      if {[dict exists $::tried [$instance getName]]} continue
      dict set ::tried [$instance getName] 1
      set instance
    }]
    if {![llength $candidates]} break
    foreach instance $candidates {
      incr swaps [try_faster $instance]
    }
  }
  return $swaps
}
set hold_swaps [swap_rounds $hold_cells]
puts "hold cells swapped to a faster flavour: $hold_swaps"

# OTHER CELLS ON SETUP PATHS
set logic_swaps [swap_rounds *]
puts "other cells on setup paths swapped to a faster flavour: $logic_swaps"

# SLEW
# Sign-off read up to 385 ps against the 320 ps limit at SS on the route of run make-signoff-1, on the scan
# enable tree and at output port buffers, which the routing stage's estimate had passed. The driver of each pin
# over the limit gets a faster flavour in the same way.
proc slew_violators {} {
  set found {}
  tee -variable text {report_check_types -max_slew -violators}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}
set slew_swaps 0
set slew_tried [dict create]
set slew_before [llength [slew_violators]]
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach pin_name [slew_violators] {
    set pins [get_pins -quiet $pin_name]
    if {![llength $pins]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL"} continue
      set instance [$iterm getInst]
      if {[dict exists $slew_tried [$instance getName]] || [[$instance getMaster] isBlock]} continue
      dict set slew_tried [$instance getName] 1
      lappend drivers $instance
    }
  }
  if {![llength $drivers]} break
  foreach instance $drivers {
    incr slew_swaps [try_faster $instance]
  }
}
set slew_after [llength [slew_violators]]
puts "slew: $slew_before pins over the limit, $slew_swaps drivers swapped, $slew_after pins over after"

# HOLD
# Sign-off read -11.0 ps at FF in func and mbist on the layout of run top-signoff-4 (u_group/group_bank[23] to
# u_serializer/issue_select[21] and 4 more endpoints, whose capture leaf arrives 133 ps after its driver), as
# this stage did on the same route. The cells on hold paths under the margin, the launching register among them,
# get a slower flavour, one at a time, worst path first. A swap is kept where the path's hold improves, hold at
# both corners stays at or above where it stood, and setup at SS stays at or above its floor (the margin, or the
# worst setup slack where that is lower). Only L and SL cells can slow down, so this repairs a few picoseconds a
# path at most. On the route of run top-signoff-4 it slowed 146 of 685 cells tried: FF hold -11.0 to -8.9 ps.
set hold_margin 5.0
set setup_floor [expr {min($setup_margin, [worst_setup])}]
proc hold_slack {end} {
  return [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0] slack]
}
# One swap along a table of flavours, kept where the endpoint's hold improves, hold at both corners stays at or
# above where it stood, and setup at SS stays at or above its floor.
proc try_for_hold {instance end table} {
  return [try_swap $instance $table {{end slack floor} {
    expr {[hold_slack $end] > $slack && [worst_hold] >= $floor && [worst_setup] >= $::setup_floor}
  }} $end [hold_slack $end] [worst_hold]]
}
# The paths are read in full before any swap, since a swap invalidates the path objects. Ports as endpoints are
# left out: the hold cells ahead of them were placed by the routing stage's repair, and their paths have no
# register to slow down here.
set hold_before [worst_hold]
set hold_repair_swaps 0
set hold_tried [dict create]
set hold_paths {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} continue
  set instances {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    lappend instances [[$iterm getInst] getName]
  }
  lappend hold_paths [get_full_name $end] $instances
}
foreach {end instances} $hold_paths {
  foreach name $instances {
    set instance [$block findInst $name]
    if {[[$instance getMaster] isBlock] || [dict exists $hold_tried $name]} continue
    dict set hold_tried $name 1
    incr hold_repair_swaps [try_for_hold $instance $end $slower]
  }
}
# An endpoint still under the margin gets the buffers that clock it, from its leaf buffer up three levels, in a
# faster flavour, which moves its clock earlier: the misses of run top-signoff-4 end at a leaf whose input wire
# takes over 100 ps. On that run's route the leaf buffer and its driver took FF hold from -8.9 to -0.6 ps.
set clock_swaps 0
foreach {end instances} $hold_paths {
  if {[hold_slack $end] >= $hold_margin} continue
  set instance [[sta::sta_to_db_pin [get_pins $end]] getInst]
  set input [$instance findITerm CLK]
  for {set level 1} {$level <= 3} {incr level} {
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} break
    set buffer [[[$input getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    if {![dict exists $hold_tried [$buffer getName]]} {
      dict set hold_tried [$buffer getName] 1
      incr clock_swaps [try_for_hold $buffer $end $faster]
    }
    set input [$buffer findITerm A]
  }
}
incr hold_repair_swaps $clock_swaps
puts "hold: $clock_swaps clock buffers of capture leaves swapped to a faster flavour"
puts [format "hold: %d cells on hold paths under %.1f ps tried, %d swapped (%d clock buffers), worst hold %.1f ps to %.1f ps" \
  [dict size $hold_tried] $hold_margin $hold_repair_swaps $clock_swaps $hold_before [worst_hold]]

# PORT REGISTER CLOCKS
# Sign-off holds each register on the request and return ports within 62.5 ps of the mean clock arrival of the
# top's registers at each corner. On the layout of run top-signoff-6 it read 5 of 2,314 over at FF, all late, up
# to 69.3 ps (u_return/ret_data[352], 441.0 ps against a mean of 371.7 ps), on leaves that the clock tree stage
# had split off. A port register further than port_skew_target from the mean of the top's registers (the
# partitions and the SRAMs aside) at either corner gets the buffers that clock it, from the one at its clock pin
# up three levels, in a faster flavour if it is late and in a slower one if it is early, until it is within the
# target. A swap is kept where that register's worst distance from the mean shrinks, no other port register
# below the buffer ends further off than both the target and its own distance before, hold at both corners stays
# at or above where it stood, and setup at SS stays at or above its floor.
source flow/top/port_skew.tcl
find_port_registers
proc worst_port_skew {} {
  return [tcl::mathfunc::max {*}[lmap skew [dict values $::port_pins] {expr {abs($skew)}}]]
}
set port_skew_before [worst_port_skew]
# The port registers' clock pins below a clock buffer, through the buffers under it.
proc port_pins_below {buffer} {
  set found {}
  set net [[$buffer getFirstOutput] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set instance [$iterm getInst]
    if {[string match BUF* [[$instance getMaster] getName]]} {
      lappend found {*}[port_pins_below $instance]
    } else {
      set pin_name "[$instance getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $::port_pins $pin_name]} {
        lappend found $pin_name
      }
    }
  }
  return $found
}
# One swap of a clock buffer for the port register name, skew ps from the mean; returns 1 if it is kept.
proc try_port_clock {buffer name skew} {
  set neighbours [dict create]
  foreach other [port_pins_below $buffer] {
    dict set neighbours $other [expr {max($::port_skew_target, abs([dict get $::port_pins $other]))}]
  }
  set kept [try_swap $buffer [expr {$skew > 0 ? $::faster : $::slower}] {{name skew neighbours floor} {
    if {abs([port_skew [dict get $::port_sta $name]]) >= abs($skew)} {
      return 0
    }
    dict for {other bound} $neighbours {
      if {abs([port_skew [dict get $::port_sta $other]]) > $bound} {
        return 0
      }
    }
    expr {[worst_hold] >= $floor && [worst_setup] >= $::setup_floor}
  }} $name $skew $neighbours [worst_hold]]
  if {$kept} {
    foreach other [dict keys $neighbours] {
      dict set ::port_pins $other [port_skew [dict get $::port_sta $other]]
    }
  }
  puts [format "port register %s %+.1f ps from the mean: %s %s, now %+.1f ps" $name $skew [$buffer getName] \
    [expr {$kept ? "swapped to [[$buffer getMaster] getName]" : "left as [[$buffer getMaster] getName]"}] \
    [dict get $::port_pins $name]]
  return $kept
}
set port_skew_swaps 0
set port_skew_tried [dict create]
foreach name [dict keys $port_pins] {
  set input [sta::sta_to_db_pin [dict get $port_sta $name]]
  for {set level 1} {$level <= 3 && abs([dict get $port_pins $name]) > $port_skew_target} {incr level} {
    set net [$input getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    set buffer [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    if {![dict exists $port_skew_tried [$buffer getName]]} {
      dict set port_skew_tried [$buffer getName] 1
      incr port_skew_swaps [try_port_clock $buffer $name [dict get $port_pins $name]]
    }
    set input [$buffer findITerm A]
  }
}
set port_skew_after [worst_port_skew]
set port_skew_over [llength [lmap skew [dict values $port_pins] {
  if {abs($skew) <= $port_skew_limit} continue
  set skew
}]]
puts [format "port registers: %d, mean arrival %s ps, worst distance from the mean %.1f ps before and %.1f ps\
  after %d clock buffer swaps, %d over %.1f ps" [dict size $port_pins] \
  [join [dict values [dict map {corner mean} $mean_arrival {format %.1f $mean}]] " and "] \
  $port_skew_before $port_skew_after $port_skew_swaps $port_skew_over $port_skew_limit]

# Every change must be a swap between flavours of one cell with the same outline and pins, or the stage stops.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set swapped 0
set flavours [dict create]
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name; only threshold-voltage swaps are allowed"
  }
  set old [dict get $before $name]
  set new [$instance getMaster]
  if {$old eq $new} continue
  set old_name [$old getName]
  set new_name [$new getName]
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old_name {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new_name {}]
      || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [pin_shapes $old] ne [pin_shapes $new]} {
    error "$name went from $old_name to $new_name, which is not a threshold-voltage swap with the same pins"
  }
  incr swapped
  dict incr flavours "[regsub {.*_ASAP7_75t_} $old_name {}] to [regsub {.*_ASAP7_75t_} $new_name {}]"
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the ECO removed cells"
}
puts $report "\n$swapped threshold-voltage swaps ($flavours): $hold_swaps hold cells and $logic_swaps other cells\
  on setup paths, $slew_swaps drivers of pins over the slew limit ($slew_before pins before, $slew_after after),\
  $hold_repair_swaps on hold paths ($clock_swaps of them capture clock buffers to a faster flavour, the rest\
  cells on the paths to a slower one), $port_skew_swaps clock buffers of port registers (worst distance from the\
  mean arrival [format %.1f $port_skew_before] ps before, [format %.1f $port_skew_after] ps after)"

set lost [lmap net $wired {
  if {[$net getWire] ne "NULL"} continue
  $net getName
}]
if {[llength $lost]} {
  error "[llength $lost] nets lost their wires in the ECO, the first [lindex $lost 0]"
}

write_db $build/route/5_2_eco.odb

# TIMING AFTER THE ECO
# The wires are unchanged, so the route's parasitics still hold.
puts $report "\nAfter the swaps"
report_corners $report
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/eco.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/eco.txt
