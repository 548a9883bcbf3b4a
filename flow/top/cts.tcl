set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source flow/top/corners.tcl
read_db $build/scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
read_sdc flow/constraints/atu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/top/layers.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# PLACEMENT BUFFERS ON THE CLOCKS
# Placement repairs the clock nets as long wires while the clocks are ideal. The tree replaces those buffers.
proc mux_output {block prefix} {
  foreach instance [$block getInsts] {
    if {[string match ${prefix}/* [$instance getName]] && [string match AO21* [[$instance getMaster] getName]]} {
      return [$instance getFirstOutput]
    }
  }
  error "no clock mux below $prefix"
}

proc clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    if {[string match BUF* [[$instance getMaster] getName]]} {
      lappend found [$instance getName] {*}[clock_buffers [[$instance getFirstOutput] getNet]]
    }
  }
  return $found
}

set placement_buffers {}
foreach prefix {u_core_clock_mux u_apb_clock_mux} {
  lappend placement_buffers {*}[clock_buffers [[mux_output $block $prefix] getNet]]
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
puts "clock nets: [llength $placement_buffers] placement buffers removed"

# TRUNK
# The clock enters at the southwest corner and reaches the core clock mux at the spine's west end. From the mux a
# trunk of large buffers runs along the spine's centre line to the centre of the partitions' clock pins, where
# the partition tree and the register tree start, so that the east and west halves see the same distance.
# Every clock tree buffer is SLVT, here and in the partitions' own trees. At SS a BUFx24 takes 27.6 ps into 23 fF
# against 32.4 ps in LVT, and a partition's clock pin is five or six such stages from the mux, its registers five
# more. With a buffer every 150 to 200 um, buffered M6 wire costs about 0.35 ps/um at SS against 0.41 ps/um at
# 100 um (Elmore estimate from the platform's wire table and the BUFx24's delay table).
set trunk_buffer BUFx24_ASAP7_75t_SL
set tree_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 140.0             ;# um between trunk buffers at most

set mux_pin [mux_output $block u_core_clock_mux]
set core_clock [$mux_pin getNet]
set apb_clock [[mux_output $block u_apb_clock_mux] getNet]
lassign [$mux_pin getAvgXY] found mux_x mux_y

set partitions [lsort -dictionary [lmap instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  $instance getName
}]]
set pin_xs {}
set pin_ys {}
foreach name $partitions {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  lappend pin_xs $x
  lappend pin_ys $y
}
set centre_x [expr {round(([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0)}]
set centre_y [expr {round(([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0)}]
set trunk_length [expr {double($centre_x - $mux_x) / $dbu}]
set trunk_count [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]

proc clock_buffer {block master_name name input x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set sinks [lmap iterm [$core_clock getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
# The first trunk buffer stands beside the mux, whose AO21x2 had driven 95 um of wire to the next one with
# 143 ps of slew, and so cost that buffer 118 ps at SS. Beside it, the partitions' clock pins arrive 49 ps
# earlier (placement parasitics, SS).
# The trunk ends one stage short of the centre: a last buffer there had only driven the partition and register
# roots beside itself, one stage of about 30 ps for nothing (runs/top_cts_4.rst, trial A).
set trunk_nets {}
set previous [clock_buffer $block $trunk_buffer clock_trunk_0 $core_clock $mux_x $mux_y]
lappend trunk_nets $previous
for {set i 1} {$i < $trunk_count} {incr i} {
  set x [expr {$mux_x + $i * double($centre_x - $mux_x) / $trunk_count}]
  set previous [clock_buffer $block $trunk_buffer clock_trunk_$i $previous $x $centre_y]
  lappend trunk_nets $previous
}
set trunk_tap $previous
puts [format "clock trunk: %d buffers over %.1f um towards (%.1f, %.1f) um" [llength $trunk_nets] $trunk_length \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# The trunk's wires, from the mux on, get twice the default spacing on the clock layers. Twice the width had
# been tried (run top-signoff-4): the deck forbids an even multiple of the minimum width on M4 to M7 (M4.W.3,
# M5.W.3: 22 markers on the trunk), and where that wire met the 32 nm clock port pin the router left six Rect
# Only markers. The widths that the technology's width table allows (five times the minimum) are yet to be
# judged at global route.
create_ndr -name clock_trunk -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
foreach net [concat [list $core_clock] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# CLOCK GATES
# The gates leave the core clock here and are fed from the register feeds below.
set gates {}
set register_sinks {}
set gate_pins {}
foreach iterm $sinks {
  set instance [$iterm getInst]
  $iterm disconnect
  if {[[$instance getMaster] isBlock]} continue
  if {![string match ICG* [[$instance getMaster] getName]]} {
    lappend register_sinks $iterm
    continue
  }
  lappend gate_pins $iterm
  lappend gates $instance
}

# PORT REGISTERS
# Sign-off holds the registers on the request and return ports within 62.5 ps of the mean arrival of all the
# top's registers. On the shared register tree of run make-signoff-1, 217 of 2,314 were further off at FF, the
# return registers late. The ungated ones therefore get a tree of their own, which the balance below brings to
# the others' arrival as a whole. Sign-off also counts the core reset synchronizer, whose flops rst_n resets:
# on the layout of run make-signoff-2 its second stage was clocked 100.3 ps after the mean at SS (limit 62.5 ps)
# on the shared register tree, so the registers behind rst_n join the port tree too.
set port_registers [dict create]
foreach cell [concat \
    [get_fanout -from [get_ports {req_* rst_n} -filter "direction == input"] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {req_ready ret_*}] -startpoints_only -only_cells]] {
  dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set reset_registers [lmap cell [get_fanout -from [get_ports rst_n] -endpoints_only -only_cells] {get_full_name $cell}]
if {[llength $reset_registers] < 2} {
  error "rst_n resets [llength $reset_registers] registers, expected the two of the core reset synchronizer"
}
set port_sinks {}
set other_sinks {}
foreach iterm $register_sinks {
  if {[dict exists $port_registers [[$iterm getInst] getName]]} {
    lappend port_sinks $iterm
  } else {
    lappend other_sinks $iterm
  }
}
puts "port registers: [dict size $port_registers] cells on the request and return ports, [llength $port_sinks] ungated"
if {[llength $port_sinks] < 100} {
  error "only [llength $port_sinks] ungated port registers found"
}

# PARTITION TREE
# An H-tree from the trunk tap reaches the eight partition clock pins over equal wires. Its root drives the west
# and east halves, each half's buffer its two columns, and each column's buffer the south and north partition
# pins, which face each other across the spine. The root drives the halves without repeaters, which cost about
# 30 ps at the partition pins (runs/top_cts_4.rst, trial A).
# Each partition clock pin has a BUFx16f of its own beside it. On the layout of run top-signoff-6 the routing
# stage gave each pin a BUFx4 for its slew over 50 ps at the end of the column's wire, 45.4 ps at SS on the
# extracted route; the larger buffer is quicker, and with it the column's wire drives no clock pin, so it is a
# trunk net that the routing stage keeps on M6 and M7.
set partition_root [clock_buffer $block $trunk_buffer clock_partitions $trunk_tap $centre_x $centre_y]
set columns [lsort -integer -unique $pin_xs]
if {[llength $columns] != 4} {
  error "expected four partition columns, found [llength $columns]"
}
set tree_wide_nets [list $partition_root]
foreach half {west east} half_columns [list [lrange $columns 0 1] [lrange $columns 2 3]] {
  set half_x [expr {([lindex $half_columns 0] + [lindex $half_columns 1]) / 2.0}]
  set half_net [clock_buffer $block $trunk_buffer clock_partitions_$half $partition_root $half_x $centre_y]
  lappend tree_wide_nets $half_net
  foreach column_x $half_columns {
    foreach name $partitions pin_x $pin_xs pin_y $pin_ys {
      if {$pin_x == $column_x} {
        set pin_net [clock_buffer $block $tree_buffer clock_partitions_pin_[regsub {^u_partition_} $name {}] \
          $half_net $pin_x $pin_y]
        [[$block findInst $name] findITerm clk] connect $pin_net
      }
    }
  }
}

# The partition tree's wires get the trunk's spacing too.
foreach net $tree_wide_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# REGISTER FEEDS
# The registers and clock gates of each half take the clock from a feed of their own at the trunk tap, so that the
# partition tree's half buffers drive their pins alone. On the layout of run top-signoff-7 the west half's buffer
# also drove two register roots, 33.7 fF against the east's 18.0 fF, and its partitions' clock pins were reached
# 25 ps later. Fed from the tap, the register groups arrive close to the partitions' registers and need few delay
# buffers. A west feed one trunk stage earlier left them 118 to 222 ps early (trial on the layout of run
# top-signoff-7), and their delay buffers then shrank at FF where the partitions' trees do not.
set feed_nets [dict create]
foreach half {west east} {
  dict set feed_nets $half [clock_buffer $block $trunk_buffer clock_registers_$half $trunk_tap $centre_x $centre_y]
}

# PORT REGISTER ROOT
# The port registers hang on a root of their own at their centroid, fed like the other registers of its half. On
# the layout of run top-signoff-7 the centroid lies at (151.6, 159.9) um, 138 um west of the centre where the
# root had stood.
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

lassign [centroid $port_sinks] port_x port_y
set port_root [clock_buffer $block $trunk_buffer clock_port_registers \
  [dict get $feed_nets [expr {$port_x < $centre_x ? "west" : "east"}]] $port_x $port_y]
foreach iterm $port_sinks {
  $iterm connect $port_root
}
puts [format "port register root at (%.1f, %.1f) um" [expr {$port_x / $dbu}] [expr {$port_y / $dbu}]]

# REGISTER REGIONS
# The other ungated registers sit along the whole spine. On one register tree from the die's centre (run
# top-signoff-6) their clock passed nine buffers after the root, three of them repeaters on single wires, and
# arrived from 566.6 to 741.6 ps at SS, flat and extracted, while the partitions' registers arrived at 630.9 to
# 700.1 ps. Each column of the partition tree therefore gets a register root of its own beside the column
# buffer, driven by its half's feed, and the registers nearest that column in x hang on it, so that each tree
# spans a quarter of the spine.
set region_sinks [dict create]
foreach iterm $other_sinks {
  lassign [$iterm getAvgXY] found x y
  set nearest 0
  foreach column_x $columns {
    if {abs($column_x - $x) < abs([lindex $columns $nearest] - $x)} {
      set nearest [lsearch $columns $column_x]
    }
  }
  dict lappend region_sinks $nearest $iterm
}
set register_roots {}
foreach column [lsort -integer [dict keys $region_sinks]] {
  set half [expr {$column < 2 ? "west" : "east"}]
  set root [clock_buffer $block $trunk_buffer clock_registers_$column [dict get $feed_nets $half] \
    [lindex $columns $column] $centre_y]
  foreach iterm [dict get $region_sinks $column] {
    $iterm connect $root
  }
  lappend register_roots $root
  puts "register region $column: [llength [dict get $region_sinks $column]] ungated registers"
}

# GATE FEEDS
# The clock gates of each half share a buffer at their centroid on the half's feed. Fed from the trunk's first
# stages (run top-signoff-7), their trees needed 10 to 13 delay buffers, 210 to 265 ps at SS, which shrank to
# about half at FF where the partitions' trees shrink to 0.7, so the gated registers led the skew at FF.
set half_gates [dict create]
foreach iterm $gate_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend half_gates [expr {$x < $centre_x ? "west" : "east"}] $iterm
}
# A feed buffer at a computed point can stand over a pair of the grid's M3 straps, whose via stacks rise to the
# spine's M6 straps between its input and output pins. On the layout of run make-signoff-8 the west gate feed
# stood so, and with the trunk's spacing on both of its nets the global route after timing repair overflowed
# there (GRT-0232, 200 of 18 tracks used). Gate feeds and feed repeaters therefore move east until no M3 strap
# lies within strap_margin of them.
set strap_margin 1.0             ;# um
set m3_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} continue
      lappend m3_straps [list [$box xMin] [$box xMax]]
    }
  }
}
set m3_straps [lsort -unique $m3_straps]
set feed_width [[[ord::get_db] findMaster $trunk_buffer] getWidth]
proc clear_of_straps {x} {
  set margin [expr {$::strap_margin * $::dbu}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach strap $::m3_straps {
      lassign $strap low high
      if {$x < $high + $margin && $x + $::feed_width > $low - $margin} {
        set x [expr {$high + $margin}]
        set moved 1
      }
    }
  }
  return $x
}

# The gate feed is a BUFx24: the BUFx12 of run make-signoff-3 took 44.5 ps at SS to its five gates, flat and
# extracted.
set gate_feed_nets {}
dict for {half pins} $half_gates {
  lassign [centroid $pins] gate_x gate_y
  set gate_net [clock_buffer $block $trunk_buffer clock_gates_$half [dict get $feed_nets $half] \
    [clear_of_straps $gate_x] $gate_y]
  foreach iterm $pins {
    $iterm connect $gate_net
  }
  lappend gate_feed_nets $gate_net
  puts "gate feed $half: [llength $pins] clock gates"
}

# FEED REPEATERS
# On the layout of run make-signoff-3, the west feed drove the register roots, the port root and the gate feed
# 60 to 230 um west of the centre. The tree builder's repair gave it a BUFx16f (wire43447) 103 um out, whose net
# ran 126 um further west on M4 without the trunk's spacing: extracted, its far end saw 141 ps of slew and
# 46.3 ps of wire delay at SS, where this stage had estimated 67 ps and 20.6 ps, and the gated trees and the
# registers fed through it arrived 36 to 45 ps later than this stage's balance had put them (flat, extracted),
# while the groups fed from the centre and the partitions' clock pins came out within 15 ps of it. So a feed
# whose farthest load stands more than feed_reach away gets a BUFx24 repeater on the centre line, halfway to
# that load; the loads nearer the repeater than the feed move to it. Feeds, repeaters and gate feeds get the
# trunk's spacing.
set feed_reach 120.0             ;# um
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set feed_wide_nets $gate_feed_nets
dict for {half feed} $feed_nets {
  lappend feed_wide_nets $feed
  set driver [lrange [[$feed getFirstOutput] getAvgXY] 1 2]
  set loads {}
  set far {}
  foreach iterm [$feed getITerms] {
    if {![$iterm isInputSignal]} continue
    set point [lrange [$iterm getAvgXY] 1 2]
    lappend loads [list $iterm $point]
    if {$far eq "" || [distance $point $driver] > [distance $far $driver]} {
      set far $point
    }
  }
  if {$far eq "" || [distance $far $driver] <= $feed_reach * $dbu} continue
  set repeater_point [list [clear_of_straps [expr {([lindex $driver 0] + [lindex $far 0]) / 2.0}]] $centre_y]
  set repeater_net [clock_buffer $block $trunk_buffer clock_registers_${half}_repeater $feed {*}$repeater_point]
  set moved 0
  foreach load $loads {
    lassign $load iterm point
    if {[distance $point $repeater_point] < [distance $point $driver]} {
      $iterm disconnect
      $iterm connect $repeater_net
      incr moved
    }
  }
  lappend feed_wide_nets $repeater_net
  puts [format "feed %s: repeater at (%.1f, %.1f) um drives %d of its %d loads, the farthest %.1f um from the feed" \
    $half [expr {[lindex $repeater_point 0] / $dbu}] [expr {[lindex $repeater_point 1] / $dbu}] $moved [llength $loads] \
    [expr {[distance $far $driver] / $dbu}]]
}
foreach net $feed_wide_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Tree buffers are legalized ahead of the register tree, so that its roots sit where they stay.
detailed_placement
foreach instance [$block getInsts] {
  if {[regexp {^clock_(trunk|partitions|gates|registers|port_registers)} [$instance getName]]} {
    $instance setPlacementStatus FIRM
  }
}

# REGISTER TREE
# With a list of nets the trunk and the partition tree are not buffered again. Nets behind the clock gates get a
# tree only if named, so every gate's output is listed with the register root and the APB clock.
set tree_nets [list {*}[lmap root $register_roots {$root getName}] [$port_root getName] [$apb_clock getName]]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set_wire_rc -clock -layer M5
# Leaf clusters of at most 10 sinks within 25 um, and regions split up to 90:10 by count: with equal halves,
# the spine's crowded west end gave some east clusters to west branches, up to 257 um away, which made the
# register tree's late end (runs/top_cts_4.rst, trial B: top registers 566 to 681 ps at SS against 602 to
# 814 ps).
clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_buffer -buf_list [list BUFx12_ASAP7_75t_SL $tree_buffer] \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
  -clustering_unbalance_ratio 0.9 -balance_levels -repair_clock_nets
detailed_placement

# SPREAD LEAVES
# The tree builder leaves some leaf nets far wider than its cluster diameter: on the tree of run top-signoff-4,
# 20 of 641 leaf nets had a sink over 30 um from its leaf buffer, up to 75 um (clknet_leaf_132_clock_registers,
# 6 sinks over 110 um). Sign-off read 6 clock pins over 60 ps of slew at TT on such nets (worst 108.9 ps at
# u_serializer/issue_select[45], 59 um from its leaf buffer), and its hold misses end at leaves 131 ps behind
# their driver. On each leaf net, the sinks farther than leaf_reach from the leaf buffer get a copy of it at
# their centroid, one for those on each side of the buffer, along the net's longer extent.
source flow/top/leaf_split.tcl
split_spread_leaves 25.0

# WIDE DRIVERS
# The tree builder splits sinks up to 90:10, which left one buffer of the port registers' tree driving 29 leaf
# buffers and 78 fF with 64 ps of slew at SS, and its leaves the tree's late end (trial on the layout of run
# top-signoff-7). A buffer that drives more than 12 loads gets a clone for the farther half of them. Loads had
# counted only if they were buffers: on the layout of run make-signoff-3, clkbuf_2_2_0 of the compare gate's tree
# drove 12 leaf buffers, a dummy load and u_group/group_compare[508], whose clock pin then arrived last of all
# registers (617.0 ps at SS, flat and extracted), behind a slew buffer that the routing stage had given it.
clone_wide_drivers 12
detailed_placement

# BALANCE
# The gated trees, the ungated registers and the partitions' registers end at different depths. Each group's
# mean late arrival at the slow corner is brought to the latest group's by delay buffers at the group's root,
# where they move its whole tree. A partition's registers count from its clock pin plus the latency that comes
# with its view.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc flow/constraints/atu_func.sdc
set delay_cell BUFx2_ASAP7_75t_L

# A figure of the partition view's clock latency file (late_mean_ps by default).
proc partition_latency {corner {figure late_mean_ps}} {
  set file [open $::env(TOP_ABSTRACT_DIR)/atu_partition_${corner}_latency.txt]
  set text [read $file]
  close $file
  if {![regexp "$figure (\\S+)" $text -> latency] || ![string is double -strict $latency]} {
    error "no $figure in the $corner view's latency"
  }
  return $latency
}

proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    set master_name [[$instance getMaster] getName]
    if {[string match BUF* $master_name]} {
      # The tree builder's dummy loads are buffers with no output net.
      set output [[$instance getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_sinks $output]
      }
    } elseif {![string match ICG* $master_name]} {
      lappend found "[$instance getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

set groups [dict create port_registers [list clock_port_registers/A [tree_sinks $port_root] 0.0]]
foreach root $register_roots {
  dict set groups [$root getName] [list [$root getName]/A [tree_sinks $root] 0.0]
}
foreach gate $gates {
  set name [$gate getName]
  dict set groups $name [list $name/CLK [tree_sinks [[$gate findITerm GCLK] getNet]] 0.0]
}
dict set groups partitions [list clock_partitions/A [lmap name $partitions {set name "$name/clk"}] \
  [partition_latency slow]]

proc group_arrival {group} {
  lassign $group root sinks offset
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks] + $offset}]
}

# The target is the latest group's arrival before any delay is added. The first round takes a delay buffer as
# 20 ps, the later ones use each group's own measured delay per buffer and round to the nearest count, so a group
# ends within half a buffer of the target.
set delay_step 20.0              ;# ps, first guess
# The routing stage keeps the clock nets that drive no clock pin (trunk, partition tree, the trees' upper levels)
# on M6 and M7, and those carry most of the clock's wire, so the balance and every later estimate here take the
# clock's wires as M6. The tree builder above kept M5, which gives it more buffers and shorter leaves.
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set arrivals [dict map {name group} $groups {group_arrival $group}]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set steps [dict map {name arrival} $arrivals {set delay_step}]
set inserted 0
set taken_back 0
# A round's buffers are taken out again where they leave their group further from the target than before, and
# that group is left as it is. The first buffer at a root gains less than the next ones of a chain (13 ps against
# about 20 ps at SS at a clock gate, trial on the layout of run top-signoff-7), so a later round can overshoot.
set settled {}
for {set round 1} {$round <= 6} {incr round} {
  set added [dict create]
  dict for {name arrival} $arrivals {
    if {$name in $settled} continue
    set step [dict get $steps $name]
    set count [expr {$round == 1 ? int(($target - $arrival) / $step) : round(($target - $arrival) / $step)}]
    if {$count <= 0} continue
    set root [get_pins [lindex [dict get $groups $name] 0]]
    lassign [[sta::sta_to_db_pin $root] getAvgXY] found x y
    puts [format "balance round %d: %s %.1f ps early, %d delay buffers" $round $name [expr {$target - $arrival}] $count]
    set buffers {}
    for {set i 0} {$i < $count} {incr i} {
      incr inserted
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $root] -load_pins $root \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_$inserted
      lappend buffers clock_balance_$inserted
    }
    dict set added $name $buffers
  }
  if {![dict size $added]} break
  estimate_parasitics -placement
  set removed 0
  dict for {name buffers} $added {
    set before [dict get $arrivals $name]
    set arrival [group_arrival [dict get $groups $name]]
    if {abs($arrival - $target) > abs($before - $target)} {
      puts [format "balance round %d: %s taken back, %.1f ps from the target against %.1f ps" $round $name \
        [expr {$arrival - $target}] [expr {$before - $target}]]
      remove_buffers {*}$buffers
      incr taken_back [llength $buffers]
      lappend settled $name
      incr removed
      continue
    }
    set gained [expr {$arrival - $before}]
    if {$gained > 1.0} {
      dict set steps $name [expr {$gained / [llength $buffers]}]
    }
    dict set arrivals $name $arrival
  }
  if {$removed} {
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
set report [open $reports/cts_balance.txt w]
puts $report [format "%d delay buffers, group mean late arrival at the slow corner (ps):" [expr {$inserted - $taken_back}]]
dict for {name group} $groups {
  puts $report [format "  %-44s %4d sinks %8.1f" $name [llength [lindex $group 1]] [group_arrival $group]]
}
close $report

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival once the tree is built. scan_en is freed, so that the shift
# paths into SI are timed and get hold repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc flow/constraints/atu_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set report [open $reports/cts_timing.txt w]
puts $report "After the tree, before repair (func constraints, scan_en free, placement parasitics)"
report_corners $report
flush $report

# REPAIR
# The delay cells are freed for hold repair alone, where one replaces several small buffers.
set hold_cells HB*xp67_ASAP7_75t_*
# Setup is repaired to 100 ps and hold repair keeps off paths with less setup slack than that: the loss from here
# to global route on the worst path was about 175 ps, and a hold cell at a near-critical register's output had
# delayed its whole cone there (runs/top_cts_4.rst, trial C: -54.8 ps after repair at global route against
# -70.2 ps with margins of 20 ps on the same tree).
repair_timing -setup -setup_margin 100 -repair_tns 100
unset_dont_use [get_lib_cells */$hold_cells]
# Hold repair needs 6,500 to 7,900 buffers here, which reached the default cap of 20% of the cells once
# (RSZ-0060), so the cap is doubled. Their chains ended on 3,873 scan inputs (SI), 1,262 flop data inputs and
# about 3,700 gate inputs in that run (runs/top_route_3.rst).
repair_timing -hold -hold_margin 10 -setup_margin 100 -max_buffer_percent 40
set_dont_use [get_lib_cells */$hold_cells]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
source flow/top/names.tcl
rename_instance_nets $block
write_db $build/cts.odb

# REPORTS
estimate_parasitics -placement
puts $report "\nAfter repair and detailed placement"
report_corners $report

# Insertion delay from the clk pin at each partition's clock pin, early and late. The registers follow in the
# latency report.
puts $report "\nClock arrival at the partitions' clock pins (ps, early:late)"
set partitions [lsort -dictionary [lmap instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  $instance getName
}]]
foreach corner $corners {
  foreach instance $partitions {
    tee -variable arrival [list report_arrival -scene $corner [get_pins $instance/clk]]
    regexp {\(clk \^\) r (\S+)} $arrival -> rising
    puts $report [format "%-6s %-16s %s" $corner $instance $rising]
  }
}

# Worst slew at a clock pin over both corners.
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "\nWorst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]

# Late arrival of clk at the top's own register clock pins (the property takes the later corner, the slow one),
# and at the partitions' registers as their clock pin's arrival plus the slow view's late mean and maximum.
set late {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  if {[string match u_partition_* [get_full_name $pin]]} continue
  lappend late [get_property $pin arrival_max_rise]
}
set view_mean [partition_latency slow]
set view_max [partition_latency slow late_max_ps]
set pins [lmap instance $partitions {get_property [get_pins $instance/clk] arrival_max_rise}]
puts $report [format "Late arrival, top registers: min %.1f mean %.1f max %.1f ps (%d pins); partition registers: mean %.1f max %.1f ps" \
  [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
  [llength $late] [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $view_mean}] \
  [expr {[tcl::mathfunc::max {*}$pins] + $view_max}]]
close $report
foreach corner $corners {
  tee -append -file $reports/cts_timing.txt [list report_clock_skew -setup -scenes $corner]
  tee -append -file $reports/cts_timing.txt [list report_clock_latency -scenes $corner]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/cts_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/cts_timing.txt
