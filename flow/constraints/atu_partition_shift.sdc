# CLOCK
# In shift the top feeds scan_clk into clk at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
set_case_analysis 1 [get_ports scan_en]        ;# every flop takes its scan input

source flow/constraints/atu_partition_common.sdc

# SCAN PORTS
# A top chain runs from one partition's scan_out to the next one's scan_in, sometimes without a top flop between.
# Giving each side 6 ns outside leaves 4 ns inside each partition and 2 ns for the top's wire between them.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 6000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 6000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
