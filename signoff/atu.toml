include = "signoff/atu.limits.toml"
design = "design.json"
patience = 4

# The top's build folder, which a trial layout in another folder can replace (-D top_build=...).
[vars]
top_build = "build/atu"

[files]
synth = "$top_build/synth/1_synth.v"
odb = "$top_build/final/6_final.odb"
gds = "$top_build/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "atu_partition"
lef = "$top_build/abstract/atu_partition.lef"
gds = "build/atu_partition/final/6_final.gds"
lib = { slow = "$top_build/abstract/atu_partition_slow.lib", fast = "$top_build/abstract/atu_partition_fast.lib", typical = "$top_build/abstract/atu_partition_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/atu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/atu_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/atu_mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the sixteen chains and their lockup latches are added in the layout; the RTL ties the chains' outputs low"

# RESETS
# Each reset is asserted at once and released through two flops on its own clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.rst_n_out"]
reason = "two-flop reset synchronizer on the core clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.rst_n_out"]
reason = "two-flop reset synchronizer on pclk"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, added in the layout"
