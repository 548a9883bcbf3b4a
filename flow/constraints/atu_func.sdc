# MODE
# scan_mode and mbist_mode are static pins of the compute unit's test controller, so they are constants here.
# scan_mode at 0 selects clk and pclk at both clock muxes.
set_case_analysis 0 [get_ports scan_mode]
# scan_en holds the scan flops on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# mbist_mode at 0 leaves the macros to the partitions' banks.
set_case_analysis 0 [get_ports mbist_mode]

source flow/constraints/atu_common.sdc
source flow/constraints/atu_interfaces.sdc
