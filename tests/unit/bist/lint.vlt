`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/rtl/atu_apb.sv" -match "*'paddr'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/atu_apb.sv" -match "*'pwdata'*"
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
