source /opt/signoff/sdc.tcl

# CORE REQUEST LINK
set core_edge [at_mean_arrival clk]
set request_inputs [get_ports req_* -filter "direction == input"]
set_input_delay {*}$core_edge -max 500 $request_inputs
set_input_delay {*}$core_edge -min 0 $request_inputs
set_output_delay {*}$core_edge -max 500 [get_ports req_ready]
set_output_delay {*}$core_edge -min 0 [get_ports req_ready]

# RETURN LINK
set_output_delay {*}$core_edge -max 625 [get_ports ret_*]
set_output_delay {*}$core_edge -min 0 [get_ports ret_*]

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN PORTS
# Outside shift, scan_en holds every flop on its functional input, so nothing on the chains is captured, and
# the ports have a budget in shift alone. They are bounded to one core period like the other static inputs.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]
# Hold on these static ports has no meaning while scan_en is 0, and the bounds above keep the setup side.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
