source tests/scan/scan_walk.tcl

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# The SI pin of the middle flop of chain 1 moves to the QN net of the middle flop of chain 2, so chain 1 ends
# in part of chain 2. scripts/scan_shift_sim.sh --self-test must then see chain 1 fail.
set chain_1 [dict get [scan_chain_walk $block 1] flops]
set chain_2 [dict get [scan_chain_walk $block 2] flops]
if {[llength $chain_1] < 2 || [llength $chain_2] < 2} {
  error "chains 1 and 2 are too short to cross"
}
set victim [$block findInst [lindex $chain_1 [expr {[llength $chain_1] / 2}]]]
set source [$block findInst [lindex $chain_2 [expr {[llength $chain_2] / 2}]]]

set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
puts "CROSSED SI of [$victim getName] now on the QN net of [$source getName]"

write_db $::env(SCAN_BROKEN_ODB)
