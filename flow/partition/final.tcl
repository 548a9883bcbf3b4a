set stage_input route/5_route.odb
set mode flow
set corners {slow fast}
set ::clock_tree_built 1
source flow/partition/load.tcl
source flow/partition/report.tcl
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
# Taps and fill have no function, so the netlist leaves them out.
global_connect
check_supply_pins $block
write_db $build/final/6_final.odb
write_def $build/final/6_final.def

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/final/6_final.v

# ABSTRACT
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/atu_partition.lef

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final/6_final.spef
}

# CONSTRAINTS
read_constraints $sdc
write_sdc -no_timestamp $build/final/6_final.sdc

# REPORTS
set report [open $build/reports/final_timing.txt w]
puts $report "Final atu_partition, extracted, flow constraints (func mode with scan_en and mbist_mode free)"
report_corners $report
report_area $report $block
puts $report "\nClock arrival at the registers"
report_clock_arrivals $report {scan_en mbist_mode}

# The flow leaves scan_en free, which times the scan enable tree against the core clock. The functional mode
# holds it at 0, as sign-off does.
read_constraints flow/constraints/atu_partition_func.sdc
puts $report "\nFunctional mode"
report_corners $report
close $report
foreach corner $corners {
  tee -append -file $build/reports/final_timing.txt [list report_clock_skew -setup -scenes $corner]
  tee -append -file $build/reports/final_timing.txt [list report_clock_latency -scenes $corner]
}
