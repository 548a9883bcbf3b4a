# CLOCKS
# The views carry the top's own delays only. The compute unit adds uncertainty, derates, drivers and loads, and a
# driving cell here would be counted into every arc of the model.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
# scan_mode at 0 selects clk and pclk at both clock muxes, as in the functional mode.
set_case_analysis 0 [get_ports scan_mode]
