set stage_input route/5_route.odb
set mode flow
set corners {slow fast}
set ::clock_tree_built 1
source flow/partition/load.tcl
source flow/partition/report.tcl
set_propagated_clock [all_clocks]

# SETUP BY VT SWAP
# Routing can leave a few picoseconds of setup short of the global route's estimate. Every logic cell on a path
# under the margin is swapped to SLVT. A cell's Vt flavours share their layout except for the implant layers, so
# no wire moves and the routed database stays clean. The routing stage's SPEF stands, because extraction here
# would drop the router's patches before the database is written.
foreach corner $corners {
  read_spef -corner $corner $build/route/5_route.spef
}
read_constraints $sdc
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

set swapped 0
set changed 1
while {$changed} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $final_setup_margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set data_path 0
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin is_register_clock]} {
        set data_path 1
        continue
      }
      if {!$data_path || ![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set master [[ord::get_db] findMaster [get_name [[$pin instance] cell]]]
      if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        continue
      }
      if {[[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
        replace_cell [$pin instance] ${stem}SL
        incr swapped
        set changed 1
      }
    }
  }
}

# A pin left just over its slew limit gets a faster driver in the same way.
tee -quiet -variable slew_checks {report_check_types -max_slew -violators}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slew_checks] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    set master_name [get_name [[$driver instance] cell]]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
      replace_cell [$driver instance] ${stem}SL
      incr swapped
    }
  }
}
if {[sta::max_slew_violation_count]} {
  report_check_types -max_slew -violators
  error "slew limits still broken after the Vt swap"
}
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%d cells swapped to SLVT, hold WNS %.1f ps before and %.1f ps after" $swapped $hold_before $hold_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "the Vt swap broke hold"
}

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
