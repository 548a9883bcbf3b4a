`verilator_config
lint_off -rule PINCONNECTEMPTY -file "*rtl/atu.sv" -match "*'result_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/atu_request_buffer.sv" -match "*'req_addr'*"
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
