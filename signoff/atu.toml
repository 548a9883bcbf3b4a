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
hold = { scan_en = 0, scan_mode = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the sixteen chains and their lockup latches are added in the layout; the RTL ties the chains' outputs low. Chains 0 and 2 of each partition enter it from the top's lockup latches instead of the top's scan inputs, so the partitions' scan inputs are held low in both netlists: with scan_en low a partition's scan flops take D, not the scan input, which the partition's own equiv and rtl checks prove"

[[retimed]]
registers = ["u_request_buffer.tail_same_dword", "head_same_dword", "u_request_buffer.tail_mask", "head_mask", "group_member"]
reason = "synthesis merges registers of equal next state: the same-dword matrices are symmetric, so their upper half merges into the lower, and their diagonal is the lane mask; group_member's diagonal is constant one (a lane is always a member of its own group)"

# RESETS
# Each reset is asserted at once and released through two flops on its own clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.rst_n_out", "u_apb.u_alive_sync.first_stage", "u_apb.u_alive_sync.q"]
reason = "two-flop reset synchronizer on the core clock, and the clear of the two-flop core_alive synchronizer on pclk, which holds a start write from the moment rst_n is asserted; core_alive is 0 for 32 clk cycles after the reset, so both pclk flops hold 0 when the clear releases"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.rst_n_out"]
reason = "two-flop reset synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bist_run", "u_mbist_control.bist_done", "u_mbist_control.core_alive"]
reason = "MBIST handshake between pclk and the core clock: each level enters a two-flop synchronizer (u_mbist_control.u_run_sync, u_apb.u_done_sync and u_apb.u_alive_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_control.bist_fail"]
to = ["u_apb.result_fail"]
reason = "bist_fail follows the partitions' fail flags, which stand still once every partition is done, so it is stable from a cycle before bist_done rises; result_fail loads it only in the first cycle of the synchronized done (u_apb.u_done_sync) while bist_run is high"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, added in the layout"

# UNUSED PORT BITS
[[allow]]
what = "constant_output"
names = ["prdata[3]", "prdata[4]", "prdata[5]", "prdata[6]", "prdata[7]", "prdata[8]", "prdata[9]", "prdata[10]", "prdata[11]", "prdata[12]", "prdata[13]", "prdata[14]", "prdata[15]", "prdata[16]", "prdata[17]", "prdata[18]", "prdata[19]", "prdata[20]", "prdata[21]", "prdata[22]", "prdata[23]", "prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "the register map's widest readable field is three bits (STATUS, and CONFIG's tree width of 2), so prdata[31:3] always read zero"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the registers are 32-bit words decoded from paddr[11:2]; the byte offset within a word is not used"

[[allow]]
what = "unread_input"
names = ["pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the only writable field is CTRL's start bit, pwdata[0]; STATUS and CONFIG are read-only"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[16]", "req_addr[17]", "req_addr[32]", "req_addr[33]", "req_addr[48]", "req_addr[49]", "req_addr[64]", "req_addr[65]", "req_addr[80]", "req_addr[81]", "req_addr[96]", "req_addr[97]", "req_addr[112]", "req_addr[113]", "req_addr[128]", "req_addr[129]", "req_addr[144]", "req_addr[145]", "req_addr[160]", "req_addr[161]", "req_addr[176]", "req_addr[177]", "req_addr[192]", "req_addr[193]", "req_addr[208]", "req_addr[209]", "req_addr[224]", "req_addr[225]", "req_addr[240]", "req_addr[241]"]
reason = "atomics are dword operations, so each lane's addr[1:0] is ignored (bits 0 and 1 of every 16-bit lane address)"

# POWER
# The workload's steady state, after its warm-up and before its drain, as the run prints it.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
