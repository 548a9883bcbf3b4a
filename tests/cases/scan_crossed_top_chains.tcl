read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# The first two partition instances swap the nets on their scan_in[0] pins, so top chain 0 runs on from the top
# flops of chain 2 and the other way round. scripts/scan_shift_sim.sh --self-test --partition must then see both
# chains fail.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] < 2} {
  error "fewer than two partition instances in [$block getName]"
}
set first [[$block findInst [lindex $partitions 0]] findITerm "scan_in\[0\]"]
set second [[$block findInst [lindex $partitions 1]] findITerm "scan_in\[0\]"]
set first_net [$first getNet]
set second_net [$second getNet]
if {$first_net eq "NULL" || $second_net eq "NULL"} {
  error "a scan_in\[0\] pin of [lrange $partitions 0 1] is unconnected"
}

$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "CROSSED scan_in\[0\] of [lindex $partitions 0] now on [$second_net getName], of [lindex $partitions 1] on\
  [$first_net getName]"

write_db $::env(SCAN_BROKEN_ODB)
