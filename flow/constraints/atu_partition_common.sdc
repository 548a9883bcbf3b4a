# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays get a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ISSUE BUS
# The issue register at the top launches these and the wires cross the spine with repeaters, so they arrive late.
set issue_ports [get_ports {issue_*}]
set_input_delay {*}$outside -max 700 $issue_ports
set_input_delay {*}$outside -min 0 $issue_ports

# RESULT BUS
# The top's OR chain and its repeaters need most of the cycle on the way to the return register.
set result_ports [get_ports {result_*}]
set_output_delay {*}$outside -max 700 $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# RESET, TEST AND MEMORY BIST
# rst_n and mbist_start come from core-clock registers at the top and are registered at the partition edge.
# scan_en and mbist_mode get the same budget, which binds only where no case analysis holds them.
# mbist_done and mbist_fail go to a synchronizer at the top, and we hold them to the result budget all the same.
set control_inputs [get_ports {rst_n scan_en mbist_mode mbist_start}]
set_input_delay {*}$outside -max 700 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

set control_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -max 700 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
