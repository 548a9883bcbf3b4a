# NET NAMES
# Verilog allows no net with the name of an instance in the same module, and in a written SPEF such a name
# resolves to the instance: read_spef then annotates nothing on the net (1,001 STA-1652 warnings in the detailed
# route stage of run top-route-3, where the clock trunk, the partition tree and the balance buffers' nets were
# timed with their pin loads alone, 2.3 fF against 27.6 fF on clock_trunk_0). The clock tree's own buffers and
# delay buffers give their nets their own names, so such a net takes a _net suffix, from the clock tree stage on.
proc rename_instance_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
  return $renamed
}
