set stage_input final/6_final.odb
set corner $::env(CORNER)
set corners [list $corner]
set sdc flow/partition/views.sdc
source flow/partition/load.tcl

read_spef -corner $corner $build/final/6_final.spef
set_propagated_clock [all_clocks]

# The model would count the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# INPUT SLEW
# write_timing_model gives each setup and hold check one scalar, taken at the input slew that the SDC sets. The
# top's nets into the partition have slews from a few ps to the cells' limit, and at the slow corner a 120 ps
# slew moved a buffered input's setup by 32 ps, so one scalar either hides slow nets or charges every path for
# them. The model is therefore written once for each input slew below, and the checks are merged into tables
# indexed by the constrained pin's transition. The clock pin keeps its ideal slew in every copy. Input pins get
# the cells' own transition limit, so that the top repairs and checks the nets into them as it does any cell pin.
set input_slews {5 20 40 80 160 320}
set input_max_transition 320
set data_inputs [all_inputs -no_clocks]
set copies {}
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  set copy $build/views/atu_partition_${corner}_slew$slew.lib
  write_timing_model -library_name atu_partition_$corner -cell_name atu_partition $copy
  lappend copies $copy
}
exec python3 scripts/merge_views.py --slews [join $input_slews ,] --max-transition $input_max_transition \
  --out $build/views/atu_partition_$corner.lib {*}$copies
file delete {*}$copies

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
