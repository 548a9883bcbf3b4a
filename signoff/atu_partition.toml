include = "signoff/atu_partition.limits.toml"
design = "designs/atu_partition.json"

[files]
synth = "build/atu_partition/synth/1_synth.v"
odb = "build/atu_partition/final/6_final.odb"
gds = "build/atu_partition/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/atu_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/atu_partition_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/atu_partition_mbist.sdc"]

# PORT BUDGETS
# The partition's share of the spine cycle; the top's wires to and from the partition get the rest.
[[timing.port]]
name = ["issue_*", "rst_n", "scan_en", "mbist_mode", "mbist_start"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["result_*", "mbist_done", "mbist_fail"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the four chains are stitched after global placement, so the RTL and the synthesized netlist have neither"

# POWER
# The workload's steady state, after its warm-up and before its drain, as the run prints it.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
