set stage_input route/5_0_shift_hold.odb
source flow/top/route_setup.tcl
set report [open $reports/route_timing.txt w]

# CLOCK PIN SLEW
# The lockup latches at the partitions' scan inputs end long leaf wires of the register tree. A clock pin over
# 50 ps of slew at the slow corner gets a buffer of its own beside it, ahead of routing.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set slow_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  if {[get_property $pin slew_max] > 50.0} {
    lappend slow_pins $pin
  }
}
# The buffers are numbered. Names made from the pins' carried their brackets, which the written SPEF escapes, and
# read_spef then found neither the buffer nor its net.
set buffer_count 0
foreach pin $slow_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name clock_leaf_buffer_[incr buffer_count]
  puts "$name drives [get_full_name $pin]"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
}
puts "clock pins over 50 ps of slew: [llength $slow_pins], each given a buffer"

# WIDE SIGNAL NETS
# On the layout of run make-signoff-4, sign-off read 77 pins over the 320 ps slew limit at SS and 83 at FF, all on
# two nets: u_request_buffer/net39678, a BUFx5 driving 69 loads (361.3 ps at its far pins against 157.6 ps at
# the driver), and net43366, a BUFx24 driving 107 scan enable pins (375.0 ps at FF against 55.6 ps at the
# driver). Both had passed this stage's estimate under its 30% margin; extracted, their routed wires through
# the spine's dense west end, 13 fF each, took the slew from the driver's to the limit and over. A buffer that
# drives more than wide_net_limit loads gets a clone of itself for the farther half of them, as the clock tree's
# wide drivers do, so that each net spans half the area with the same drive and the path keeps its depth.
set wide_net_limit 64
source flow/top/leaf_split.tcl
set wide_nets [lmap net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set net
}]
clone_wide_drivers $wide_net_limit $wide_nets wide_net_clone
detailed_placement
# The clones are database edits, which the parasitics estimate does not follow. With no clock pin buffer
# inserted above, repair after global routing then stopped on EST-0104 (inconsistent parasitics state), in
# the rebuild from an empty folder at commit d7d7c53, so the placement estimate is made again here.
estimate_parasitics -placement
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL ROUTE
# Signals stop at M7 and the grid takes M8 and M9. The partitions are routed to M6, so the top crosses them on M7.
source flow/top/layers.tcl
# The global router gives the clock layer range only to clock nets that drive no clock pin: the trunk, the
# partition tree and the upper levels of the register trees. Leaf nets take the signal layers. On the layout of
# run top-signoff-6, with the range M4-M7, every such net lay on M4 and M5, the lowest layers it allowed (89.7 of
# the trunk's 91.7 um between two of its buffers on M4, with 2.57 kOhm), and the trunk's wire took 31.7 ps of
# the 92 um at SS. M6 and M7 are the lowest-resistance routing layers (11.9 and 12.5 against 20.3 and 19.3
# Ohm/um in the platform's table), so those nets keep to them.
set_routing_layers -signal M2-M7 -clock M6-M7
# Detailed routing starts only from a global route without overflow: global_route stops the stage when overflow
# remains after its extra iterations. 20 of them at most (about a minute each here); the packed placement needed 4.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose -congestion_iterations 20
estimate_parasitics -global_routing
puts $report "Global route, before repair"
report_corners $report
flush $report

# REPAIR AT GLOBAL ROUTE
# The margins cover the loss from this stage's estimates to sign-off's extraction, measured on the layout of run
# top-signoff-2 (flow of commit df50154): setup went from +8.8 ps here to -46.8 ps (SS, req_addr into the
# request buffer), hold from +2.4 ps to -18.3 ps (FF, the serializer into the partitions' issue inputs). Those
# repairs had margins of 20 and 10 ps. In run top-signoff-3 setup repair here reached +44.4 ps, hold repair
# with a setup margin of 20 ps and legalization left +5.6 ps, and the extracted route read -38.8 ps on the same
# request port paths, so hold repair now keeps 45 ps of setup slack. The slew margin answers the 159 pins over
# the slew limit at SS in that run's sign-off, up to 449 ps on the serializer's select nets, which this stage's
# estimate had passed. The setup margin grows from 40 to 55 ps by the same run's loss from this stage to the
# extracted route. With a slew margin of 20%, the ECO of run top-signoff-4 read 61 pins over the limit on the
# extracted route, and sign-off 14 after the ECO at FF, up to 327 ps on scan enable nets, so the margin is now 30%.
set hold_cells HB*xp67_ASAP7_75t_*
repair_design -slew_margin 30 -cap_margin 10

# LONG WIRES TO OUTPUT PORT BUFFERS
# Sign-off read 410.8 ps of slew against 320 ps at SS on the layout of run top-signoff-4 at output38337/A
# (ret_data[87]), whose INVx2 driver stands 141 um from the port buffer at the die's west edge, and 351.2 ps at
# output37857/A (ret_data[115], 131 um); this stage's estimate had passed both under its 20% margin. Each
# output port buffer whose input driver stands farther than port_wire_limit away gets a buffer halfway.
# A halfway point over a partition is left alone, since the legalizer would have to carry the buffer out of it.
proc over_block {x y} {
  set halo [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}
set port_wire_limit 100.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# A BUFx4f between a driver and one load pin, both iterms, if they stand over limit (default port_wire_limit) um
# apart: halfway, or at a corner of the wire's L where the halfway point lies over a partition; returns 1 if one
# was inserted. Buffers of a prefix are numbered.
proc buffer_halfway {driver load prefix {limit {}}} {
  if {$limit eq ""} {
    set limit $::port_wire_limit
  }
  lassign [$load getAvgXY] found x1 y1
  lassign [$driver getAvgXY] found x2 y2
  if {abs($x1 - $x2) + abs($y1 - $y2) <= $limit * $::dbu} {
    return 0
  }
  # The halfway point, or failing that either corner of the wire's L, whichever stands clear of the partitions.
  set point {}
  foreach {x y} [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $x1 $y2 $x2 $y1] {
    if {![over_block $x $y]} {
      set point [list $x $y]
      break
    }
  }
  if {![llength $point]} {
    return 0
  }
  lassign $point mid_x mid_y
  set name ${prefix}_[incr ::halfway_count($prefix)]
  set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects $load_pin] -load_pins $load_pin \
    -location [list [expr {double($mid_x) / $::dbu}] [expr {double($mid_y) / $::dbu}]] \
    -buffer_name $name -net_name ${name}_net
  return 1
}
set port_wire_buffers 0
foreach buffer [get_cells output*] {
  set input [[sta::sta_to_db_inst $buffer] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  incr port_wire_buffers [buffer_halfway $driver $input port_wire_buffer]
}
puts "output port buffers over $port_wire_limit um from their driver: $port_wire_buffers, each given a buffer halfway"

# LONG WIRES FROM LOGIC CELLS
# Sign-off read 345.2 ps of slew against 320 ps at SS on the layout of run make-signoff-2 at
# u_return/ret_data[400]/D, whose only driver, an OA21x2 of SL, stands 157 um away, and 332.0 ps at
# ret_data[484]/D (153 um); the estimate here had passed both. That layout had 102 such nets from an OA21x2 to a
# register over 100 um, and no other logic cell drove a two-pin net that far; buffers and inverters are sized
# by repair_design. Each two-pin net whose driver is a logic cell and whose load stands over port_wire_limit
# away gets a buffer halfway, as the port wires above do.
# Buffers and inverters are sized by repair_design, but on the layout of run top-signoff-6 sign-off read 383.5 ps
# of slew against 320 ps at SS at u_core_clock_mux/wire43021/A, a BUFx16f that a BUFx16f drove over 193 um of
# the scan_mode net, whose halfway point lies over u_partition_2; the estimate here had passed it. Two-pin nets
# from a buffer or an inverter get a buffer too beyond buffer_wire_limit.
set buffer_wire_limit 150.0
set logic_wire_buffers 0
set buffer_wire_buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set load [lindex [lsearch -all -inline -not -exact $iterms $driver] 0]
  if {$load eq "" || [$load isOutputSignal]} continue
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master isBlock] || [[[$load getInst] getMaster] isBlock]} continue
  set driver_name [$driver_master getName]
  if {[string match HB* $driver_name]} continue
  if {[regexp {^(BUF|INV)} $driver_name]} {
    incr buffer_wire_buffers [buffer_halfway $driver $load buffer_wire_buffer $buffer_wire_limit]
  } else {
    incr logic_wire_buffers [buffer_halfway $driver $load logic_wire_buffer]
  }
}
puts "two-pin nets from a logic cell over $port_wire_limit um: $logic_wire_buffers, each given a buffer halfway"
puts "two-pin nets from a buffer or inverter over $buffer_wire_limit um: $buffer_wire_buffers, each given a buffer"

repair_timing -setup -setup_margin 55 -repair_tns 100
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin 30 -setup_margin 45 -max_buffer_percent 40
set_dont_use [get_lib_cells */$hold_cells]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts $report "\nGlobal route, after repair"
report_corners $report
flush $report

# FILL
place_fill

# The globally routed database is kept, so that detailed routing can be tried again without the repair.
write_db $build/route/5_1_global.odb
close $report
