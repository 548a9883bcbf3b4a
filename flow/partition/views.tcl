set stage_input final/6_final.odb
set corner $::env(CORNER)
set corners [list $corner]
set sdc flow/partition/views.sdc
source flow/partition/load.tcl

read_spef -corner $corner $build/final/6_final.spef
set_propagated_clock [all_clocks]

# The model would count the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name atu_partition_$corner -cell_name atu_partition \
  $build/views/atu_partition_$corner.lib

# CLOCK LATENCY
# The top balances its own registers against the partition's, so the view goes with the arrival of clk at the
# partition's register clock pins, from its clock pin, late and early.
set late {}
set early {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
if {![llength $late]} {
  error "no register clock pins of clk"
}
set latency [open $build/views/atu_partition_${corner}_latency.txt w]
puts $latency [format "registers %d" [llength $late]]
puts $latency [format "late_max_ps %.1f" [tcl::mathfunc::max {*}$late]]
puts $latency [format "late_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
puts $latency [format "early_min_ps %.1f" [tcl::mathfunc::min {*}$early]]
puts $latency [format "early_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
close $latency
