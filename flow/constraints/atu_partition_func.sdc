# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
set_case_analysis 0 [get_ports scan_en]        ;# flops capture their functional inputs
set_case_analysis 0 [get_ports mbist_mode]     ;# the banks own their macros

source flow/constraints/atu_partition_common.sdc

# SCAN PORTS
# Nothing is captured from the chains while scan_en is 0, yet the ports keep the issue and result budgets
# rather than a false path, so that every endpoint stays constrained.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 700 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 700 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
