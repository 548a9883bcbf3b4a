set stage_input route/5_1_global.odb
source flow/top/route_setup.tcl
set report [open $reports/route_timing.txt a]

# DETAILED ROUTE
# TOP_ROUTE_ITERATIONS stops the router after that many iterations and keeps the database with its markers, for
# a sign-off run on a layout that is not yet clean. Without it the router runs to the end and markers stop the
# stage.
source flow/top/layers.tcl
set iteration_limit {}
if {[info exists ::env(TOP_ROUTE_ITERATIONS)] && $::env(TOP_ROUTE_ITERATIONS) ne ""} {
  set iteration_limit [list -droute_end_iter [expr {$::env(TOP_ROUTE_ITERATIONS) - 1}]]
}
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/route/maze.log -verbose 1 {*}$iteration_limit
global_connect

set markers [count_markers $reports/route_drc.rpt]
puts $report "\nDetailed route: $markers DRC markers"

# The router's patches are lost in extraction, so the database is written before it.
if {$markers && ![llength $iteration_limit]} {
  write_db $build/route/5_route_drc.odb
  close $report
  error "$markers DRC markers after detailed routing, see $reports/route_drc.rpt"
}
if {$markers} {
  puts $report "The router was stopped after $::env(TOP_ROUTE_ITERATIONS) iterations, and the database keeps its markers."
}
write_db $build/route/5_route.odb

# EXTRACTED TIMING
# The kit has one set of extraction rules, and each corner reads the result. A net that shares an instance's
# name would read no parasitics from the SPEF.
source flow/top/names.tcl
if {[rename_instance_nets $block]} {
  write_db $build/route/5_route.odb
}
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
