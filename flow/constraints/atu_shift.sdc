# MODE
# scan_mode and mbist_mode are static pins of the compute unit's test controller, so they are constants here.
# scan_mode at 1 puts scan_clk on the core and APB trees, and clk and pclk then reach no register.
set_case_analysis 1 [get_ports scan_mode]
# scan_en at 1 shifts every chain.
set_case_analysis 1 [get_ports scan_en]
# mbist_mode at 0 keeps the BIST controllers off the macros while shifting.
set_case_analysis 0 [get_ports mbist_mode]

source flow/constraints/atu_common.sdc

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# PORTS
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]
set timed_inputs [get_ports {req_* paddr* psel penable pwrite pwdata* scan_in*} -filter "direction == input"]
set_input_delay {*}$shift_edge -max 5000 $timed_inputs
set_input_delay {*}$shift_edge -min 0 $timed_inputs
set_output_delay {*}$shift_edge -max 5000 [all_outputs]
set_output_delay {*}$shift_edge -min 0 [all_outputs]
