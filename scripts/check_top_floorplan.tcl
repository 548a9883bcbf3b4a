set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(PLACED_ODB)
set block [[$db getChip] getBlock]

proc microns {value} {
  global block
  return [expr {double($value) / [$block getDefUnits]}]
}

proc on_grid {value grid} {
  return [expr {abs($value / $grid - round($value / $grid)) < 1e-6}]
}

# TARGETS
# Hautmont-ATU plan, Floorplan and Power sections.
set target_aspect 2.0
set target_x_grid 0.432
set target_y_grid 2.16
set target_channel 12.0
set target_top_layer M7
set target_bump_pitch 50.0
set target_root_reach 20.0

# OUTLINE
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
if {abs($width - $target_aspect * $height) > 0.001} {
  fail "die $width x $height um is not 2:1"
}

# PARTITIONS
set partitions {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "atu_partition"} {
    lappend partitions $instance
  }
}
if {[llength $partitions] != 8} {
  fail "[llength $partitions] partitions, target 8"
}
set south {}
set north {}
foreach instance $partitions {
  set name [$instance getName]
  set box [$instance getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  if {![$instance isFixed] && [$instance getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed"
  }
  if {!([on_grid $x $target_x_grid] && [on_grid $y $target_y_grid])} {
    fail "$name origin ($x, $y) um is off the $target_x_grid x $target_y_grid um grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  if {[$box yMax] <= [$die yMax] / 2} {
    lappend south [list $x $instance]
    set wanted R0
  } elseif {[$box yMin] >= [$die yMax] / 2} {
    lappend north [list $x $instance]
    set wanted MX
  } else {
    fail "$name straddles the spine"
    continue
  }
  if {[$instance getOrient] ne $wanted} {
    fail "$name is [$instance getOrient], its row wants $wanted so that its pins face the spine"
  }
}
if {[llength $south] != 4 || [llength $north] != 4} {
  fail "rows of [llength $south] and [llength $north] partitions, target 4 and 4"
}

# Channels between row neighbours
set spine_bottom 0
set spine_top [$die yMax]
foreach row [list $south $north] {
  set previous ""
  foreach entry [lsort -real -index 0 $row] {
    set box [[lindex $entry 1] getBBox]
    if {$previous ne ""} {
      set channel [microns [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel < 0 || $channel > $target_channel + 1e-6} {
        fail "channel of $channel um before [[lindex $entry 1] getName], target 0 to $target_channel um"
      }
    }
    set previous $box
  }
}
foreach entry $south {
  set spine_bottom [expr {max($spine_bottom, [[[lindex $entry 1] getBBox] yMax])}]
}
foreach entry $north {
  set spine_top [expr {min($spine_top, [[[lindex $entry 1] getBBox] yMin])}]
}

# ROWS
# The top's cells live in the spine, and the buffers of the south pins in the channel at the die's middle
# below it.
set middle [expr {[$die xMax] / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} continue
  if {[$box yMax] <= $spine_bottom && [$box xMin] < $middle && [$box xMax] > $middle} {
    set room [microns [$box dx]]
    if {$room <= $target_channel} continue
  }
  fail "row [$row getName] lies outside the spine and the middle channel"
}

# CLOCK ROOT
# The core clock mux, which drives the partitions' clock until the tree is built, sits at the spine's west
# end, where the trunk from the clock pin arrives.
set clock_net [[[lindex $partitions 0] findITerm clk] getNet]
foreach term [$clock_net getITerms] {
  if {![$term isOutputSignal]} continue
  set root [$term getInst]
  set box [$root getBBox]
  if {[$root getPlacementStatus] ne "FIRM" || [microns [$box xMax]] > $target_root_reach
      || [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    fail "the core clock root [$root getName] is not fixed at the spine's west end"
  }
}

# PINS
# Each rule lists the ports that break it.
set broken {}
set corner [[[lindex [lsort -real -index 0 $south] 0 1] getBBox] xMin]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^(req_|ret_|rst_n$)} $name]} {
        if {[$box xMin] != [$die xMin] || [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
          dict lappend broken "not on the west edge at the spine's end" $name
        }
        if {$layer ni {M4 M6}} {
          dict lappend broken "not on M4 or M6" $name
        }
      } elseif {$name in {clk scan_clk}} {
        if {[$box yMin] != [$die yMin] || [$box xMax] > $corner} {
          dict lappend broken "not at the southwest corner" $name
        }
      } else {
        if {[$box yMin] != [$die yMin] || abs(([$box xMin] + [$box xMax]) / 2 - $middle) > [$die xMax] / 6} {
          dict lappend broken "not on the south edge near its middle" $name
        }
        if {$layer ne "M7"} {
          dict lappend broken "not on M7" $name
        }
      }
    }
  }
}
dict for {rule names} $broken {
  fail "[llength $names] pins $rule: [lrange [lsort -dictionary $names] 0 4]"
}

# BUMPS
# Every supply pin is a bump on M9, on a 50 um grid over the whole die: the outermost columns and rows stand
# within half a pitch of the die's edges, and VDD sits where the column and row indices add up to an even
# number, counted from the southwest bump.
set bump_centres {}
foreach net_name {VDD VSS} {
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    fail "no $net_name bumps"
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "$net_name pin at ([microns [$box xMin]], [microns [$box yMin]]) um is not on M9"
        continue
      }
      lappend bump_centres [list $net_name [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}
if {[llength $bump_centres]} {
  # A bump's pin is centred on its strap, VDD's half a strap pair west of the bump and VSS's east of it, and is
  # cut to the strap's ends in y, so the columns are read from the pins' x and the rows from their pitch.
  set first_x [tcl::mathfunc::min {*}[lmap bump $bump_centres {lindex $bump 1}]]
  set last_x [tcl::mathfunc::max {*}[lmap bump $bump_centres {lindex $bump 1}]]
  set first_y [tcl::mathfunc::min {*}[lmap bump $bump_centres {lindex $bump 2}]]
  set last_y [tcl::mathfunc::max {*}[lmap bump $bump_centres {lindex $bump 2}]]
  foreach {edge gap} [list west $first_x east [expr {$width - $last_x}] south $first_y north [expr {$height - $last_y}]] {
    if {$gap > $target_bump_pitch / 2 + 5} {
      fail [format "the outermost bumps stand %.1f um from the die's %s edge, over half the bump pitch" $gap $edge]
    }
  }
  foreach bump $bump_centres {
    lassign $bump net_name x y
    set column [expr {round(($x - $first_x) / $target_bump_pitch)}]
    set row [expr {round(($y - $first_y) / $target_bump_pitch)}]
    set expected [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    if {$expected ne $net_name || abs($x - $first_x - $column * $target_bump_pitch) > 5 ||
        abs($y - $first_y - $row * $target_bump_pitch) > 5} {
      fail [format "%s pin at (%.2f, %.2f) um is not a %s bump on the %.0f um grid" $net_name $x $y $net_name \
        $target_bump_pitch]
    }
  }
}

# ROUTING LAYERS
# Every top stage takes its routing layers from flow/top/layers.tcl.
set script [read [open flow/top/layers.tcl]]
if {![regexp -line {^set_routing_layers -signal M\d+-(M\d+)} $script -> top_layer] || $top_layer ne $target_top_layer} {
  fail "the flow does not route signals up to $target_top_layer"
}

if {$failures} {
  puts "top floorplan: $failures failures"
  exit 1
}
puts "top floorplan: PASS"
