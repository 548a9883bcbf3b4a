set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

proc area {block box} {
  return [expr {[microns $block [expr {[$box xMax] - [$box xMin]}]] * [microns $block [expr {[$box yMax] - [$box yMin]}]]}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# TARGETS
# Hautmont-ATU plan, Floorplan and Test sections.
set target_utilization 0.54
set utilization_tolerance 0.02
set target_grid 0.432
set target_pin_layers {M3 M5}
set target_channel 12.0
set target_chains 4
set target_routing {M2 M6}

# FLOW SETTINGS
source $::env(SETTINGS)
if {$utilization != $target_utilization} {
  fail "settings: utilization $utilization, target $target_utilization"
}
if {$pitch_x != $target_grid} {
  fail "settings: x grid $pitch_x um, target $target_grid um"
}
if {[lsort $pin_layers] ne $target_pin_layers} {
  fail "settings: pin layers $pin_layers, target $target_pin_layers"
}
if {$macro_channel != $target_channel} {
  fail "settings: macro channel $macro_channel um, target $target_channel um"
}
if {$scan_chains != $target_chains} {
  fail "settings: $scan_chains scan chains, target $target_chains"
}
if {[list $min_routing_layer $max_routing_layer] ne $target_routing} {
  fail "settings: routing layers $min_routing_layer to $max_routing_layer, target [join $target_routing { to }]"
}

# UTILIZATION AT THE FLOORPLAN
set block [open_block $::env(FLOORPLAN_ODB)]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area $block [$inst getBBox]]}]
}
set floorplan_utilization [expr {$used / [area $block [$block getCoreArea]]}]
puts [format "utilization at the floorplan %.1f%%" [expr {100 * $floorplan_utilization}]]
if {abs($floorplan_utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% at the floorplan, target %.0f%% +- %.0f" \
    [expr {100 * $floorplan_utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# OUTLINE
set block [open_block $::env(PLACED_ODB)]
set tech [[[$block getChip] getDb] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {round($target_grid * [$block getDefUnits])}]
foreach {what value} [list "die origin x" [$die xMin] "die origin y" [$die yMin] "die width" [$die dx]] {
  if {$value % $grid} {
    fail "$what [microns $block $value] um is not a multiple of $target_grid um"
  }
}

# ROUTING LAYERS
set layers [list [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
if {$layers ne $target_routing} {
  fail "database routes on [join $layers { to }], target [join $target_routing { to }]"
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port [$bterm getName] has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        fail "port [$bterm getName] is not on the north edge"
      }
      if {[[$box getTechLayer] getName] ni $target_pin_layers} {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# MACROS
# Both macros of a bank stand upright at the south edge, the west one mirrored, so their pin edges face each other.
# The first two numbers in a macro's instance path are its bank and its macro within the bank.
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {([0-9]+)\D+([0-9]+)} [$inst getName] -> bank macro]} {
    fail "macro [$inst getName] has no bank and macro number in its name"
    continue
  }
  dict set macros $bank $macro $inst
  if {[[$inst getBBox] yMin] > [$core yMin] + $halo} {
    fail "macro [$inst getName] is not at the south edge"
  }
}
if {[lsort [dict keys $macros]] ne {0 1}} {
  fail "expected the macros of banks 0 and 1, found banks [dict keys $macros]"
}
foreach bank [dict keys $macros] {
  set pair [dict get $macros $bank]
  if {[lsort [dict keys $pair]] ne {0 1}} {
    fail "bank $bank has macros [dict keys $pair]"
    continue
  }
  set west [dict get $pair 0]
  set east [dict get $pair 1]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "bank $bank macros are [$west getOrient] and [$east getOrient], not MY and R0 facing each other"
  }
  set channel [microns $block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($channel - $target_channel) > $target_grid} {
    fail "bank $bank channel $channel um, target $target_channel um"
  }
}

# KEEP-OUTS
# No row may come within the halo of a macro.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[overlap [corners [$row getBBox]] $keepout]} {
      fail "row [$row getName] reaches into the keep-out of [$inst getName]"
    }
  }
}

# CHANNELS
# Only the cells of a channel's own fence may stand in it, taps and endcaps aside.
foreach region [$block getRegions] {
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  foreach fence [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [overlap [corners [$inst getBBox]] [corners $fence]]
          && ![dict exists $members $inst]} {
        fail "[$inst getName] stands in [$region getName] but is not one of its cells"
      }
    }
  }
}

# SCAN CHAINS
# A chain is followed from scan_in through buffers and inverters to the next SI, and on from that flop's QN.
proc successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    set next [successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after $length flops"
      break
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $next] || [dict exists $on_chain $next]} {
      fail "chain $chain runs into $next"
      break
    }
    dict set on_chain $next $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
}
puts "scan chains: $lengths flops"

set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr flops
    if {![dict exists $on_chain $inst]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}
if {[llength $lengths] == $target_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths are not balanced"
}

# VERDICT
if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: settings, utilization, grid, layers, pins, macros, keep-outs, channels and $flops scan flops pass"
