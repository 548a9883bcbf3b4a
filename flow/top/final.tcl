set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports $build/final
source flow/top/corners.tcl
read_db $build/route/5_3_clock_eco.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# SUPPLY PINS
global_connect
set open_pins 0
foreach instance [$block getInsts] {
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$instance getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins unconnected"
}

# NET NAMES
# The clock tree stage renamed its nets already; nets added later are renamed here too.
source flow/top/names.tcl
rename_instance_nets $block

# DATABASE, DEF AND NETLIST
# Taps and fill have no function, so the netlist leaves them out.
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
set physical {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/final/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final/6_final.spef
}

# TIMING
set ::clock_tree_built 1
read_sdc flow/constraints/atu_func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/final/6_final.sdc
set report [open $reports/final_timing.txt w]
puts $report "Final atu, extracted, func constraints"
report_corners $report

close $report
