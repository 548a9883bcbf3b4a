# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# RESETS
# rst_n and presetn assert asynchronously into their reset synchronizers, which release them on the clock.
# rst_n also clears the APB side's two core-alive flops. Bound the assertion and recovery paths to one core
# period and leave their removal checks out, as for any asynchronous input.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal is not checked. The synchronizers retime the release, and the core-alive flops hold 0 on both sides
# of it, since core_alive stays 0 for 32 clk cycles after the core reset.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Every signal between them enters an atu_sync or is held stable by its handshake,
# so each crossing is bounded to one core period to keep the synchronizer's settling time.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, and the bounds above keep the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
