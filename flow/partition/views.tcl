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
