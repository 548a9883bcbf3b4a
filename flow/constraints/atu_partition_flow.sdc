source flow/constraints/atu_partition_func.sdc

# TEST ENABLES
# The flow times and repairs with scan_en and mbist_mode free, so that the scan enable tree, the BIST muxes and
# the registers behind the BIST clock gate are buffered and timed at the core clock. Sign-off fixes them per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports mbist_mode]

# FANOUT
# A fanout limit lets repair_design build trees for scan_en, the resets and the BIST mux selects.
set_max_fanout 24 [current_design]
