set stage_input cts/4_cts.odb
set mode flow
set corners {slow fast}
set ::clock_tree_built 1
source flow/partition/load.tcl
source flow/partition/report.tcl
source flow/partition/channels.tcl
set_propagated_clock [all_clocks]
set report [open $build/reports/route_timing.txt w]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints $sdc
puts $report "Global route, before repair"
report_corners $report
flush $report

# REPAIR AT GLOBAL ROUTE
# The wires now have their layers, so misses that the placement estimate hid are repaired here, and only the nets
# that legalization touches are routed again.
set routed [cell_names $block]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells */$hold_cells]
join_channels $block $routed

global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts $report "\nGlobal route, after repair"
report_corners $report
flush $report

# ANTENNAS
# The platform's technology LEF has no antenna rules, so any violation here is a fault in the kit's files.
if {[check_antennas -report_file $build/reports/route_antennas.txt]} {
  error "antenna violations without antenna rules, see $build/reports/route_antennas.txt"
}

# FILL
# Fill goes in before detailed routing, because the decap cells carry M1 shapes that the router must see.
filler_placement [concat {*}[lmap vt {L R SL} {lmap cell $fill_cells {string cat $cell _ASAP7_75t_ $vt}}]]
check_placement -verbose

# DETAILED ROUTE
# The router writes its report even when it is empty, so a missing report is an error.
file delete -force $build/reports/route_drc.rpt
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/route/maze.log -verbose 1
global_connect
check_supply_pins $block

if {![file exists $build/reports/route_drc.rpt]} {
  error "the detailed router wrote no report $build/reports/route_drc.rpt"
}
set drc [open $build/reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
puts $report "\nDetailed route: $markers DRC markers"

# The router's patches are lost in extraction, so the database is written before it.
if {$markers} {
  write_db $build/route/5_route_drc.odb
  close $report
  error "$markers DRC markers after detailed routing, see $build/reports/route_drc.rpt"
}
write_db $build/route/5_route.odb

# EXTRACTED TIMING
# The kit has one set of extraction rules, and each corner reads the result, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/route/5_route.spef
}
read_constraints $sdc
puts $report "\nExtracted"
report_corners $report
report_area $report $block
puts $report "\nClock arrival at the registers"
report_clock_arrivals $report {scan_en mbist_mode}
close $report
tee -append -file $build/reports/route_timing.txt [list report_wire_length -net * -detailed_route -summary]
foreach corner $corners {
  tee -append -file $build/reports/route_timing.txt [list report_clock_skew -setup -scenes $corner]
  tee -append -file $build/reports/route_timing.txt [list report_clock_latency -scenes $corner]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $build/reports/route_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $build/reports/route_timing.txt

# PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/route.png
