`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/atu_partition.sv" -match "*'scan_in'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/atu_partition.sv" -match "*'out_valid'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/atu_partition.sv" -match "*'out_phase'*"
lint_off -file "*tb/fakeram_256x64.sv"
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
