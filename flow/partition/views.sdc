# CLOCK
# The views carry the partition's own delays only. The top adds uncertainty, derates, drivers and loads, and a
# driving cell here would be counted into every arc of the model.
create_clock -name clk -period 1250 [get_ports clk]
