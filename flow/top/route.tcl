set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports $build/route
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# CORNERS
# The fast corner has two releases of some families, and only the first is read.
set corners {slow fast}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    dict for {family date} $library_dates {
      read_liberty -corner $corner [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${process}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $::env(TOP_ABSTRACT_DIR)/atu_partition_$corner.lib
}
read_db $build/cts.odb
set block [ord::get_db_block]

proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc flow/constraints/atu_func.sdc
  unset_case_analysis [get_ports scan_en]
}
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

proc report_corners {channel} {
  puts $channel [format "%-8s %14s %14s %14s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $channel [format "%-8s %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $corner {*}$figures]
  }
}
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
foreach pin $slow_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name [string map {/ _} [get_full_name $pin]]_clock_buffer
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
}
puts "clock pins over 50 ps of slew: [llength $slow_pins], each given a buffer"
detailed_placement
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL ROUTE
# Signals stop at M7 and the grid takes M8 and M9. The partitions are routed to M6, so the top crosses them on M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts $report "Global route, before repair"
report_corners $report
flush $report

# REPAIR AT GLOBAL ROUTE
set hold_cells HB*xp67_ASAP7_75t_*
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin 10 -setup_margin 20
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
# Fill goes in before detailed routing, because the decap cells carry M1 shapes that the router must see.
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
filler_placement [concat {*}[lmap flavour {L R SL} {lmap cell $fill_cells {string cat $cell _ASAP7_75t_ $flavour}}]]
check_placement -verbose

# DETAILED ROUTE
# The globally routed database is kept, so that detailed routing can be tried again without the repair.
write_db $build/route/5_1_global.odb
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/route/maze.log -verbose 1
global_connect

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts $report "\nDetailed route: $markers DRC markers"

# The router's patches are lost in extraction, so the database is written before it.
if {$markers} {
  write_db $build/route/5_route_drc.odb
  close $report
  error "$markers DRC markers after detailed routing, see $reports/route_drc.rpt"
}
write_db $build/route/5_route.odb

# EXTRACTED TIMING
# The kit has one set of extraction rules, and each corner reads the result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/route/5_route.spef
}
read_constraints
puts $report "\nExtracted"
report_corners $report
close $report
tee -append -file $reports/route_timing.txt [list report_wire_length -net * -detailed_route -summary]
foreach corner $corners {
  tee -append -file $reports/route_timing.txt [list report_clock_skew -setup -scenes $corner]
  tee -append -file $reports/route_timing.txt [list report_clock_latency -scenes $corner]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/route_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/route_timing.txt

# PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/route.png
