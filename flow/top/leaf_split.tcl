# Splits the clock tree's spread leaf nets: on each net named clknet_leaf_*, the sinks farther than reach (um,
# Manhattan) from the net's driver get a buffer of the driver's master at their centroid, one buffer for the far
# sinks on each side of the driver along the net's longer extent. Returns the number of buffers added and puts
# each one.
proc split_spread_leaves {reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  set nets {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "no leaf nets (clknet_leaf_*) to split"
  }
  foreach net $nets {
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "leaf net [$net getName] has no driver"
    }
    lassign [$driver getAvgXY] found dx dy
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sides [dict create]
    foreach iterm $sinks x $xs y $ys {
      if {abs($x - $dx) + abs($y - $dy) <= $reach * $dbu} continue
      set side [expr {$along_x ? ($x < $dx) : ($y < $dy)}]
      dict lappend sides $side [list $iterm $x $y]
    }
    set master [[$driver getInst] getMaster]
    dict for {side far} $sides {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach sink $far {
        lassign $sink iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set cx [expr {double($sum_x) / [llength $far] / $dbu}]
      set cy [expr {double($sum_y) / [llength $far] / $dbu}]
      incr added
      set name clock_leaf_split_$added
      puts [format "%s (%s) drives %d sinks of %s at (%.1f, %.1f) um" $name [$master getName] [llength $pins] \
        [$net getName] $cx $cy]
      insert_buffer -buffer_cell [$master getName] -net [get_nets [$net getName]] -load_pins $pins \
        -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
    }
  }
  puts "spread leaves: $added leaf buffers added for sinks over $reach um from their leaf buffer"
  return $added
}

# Clones the buffers that drive more than limit loads: the clone takes the driver's input, stands at the
# centroid of the loads on the far side of the median along their longer extent, and drives those. The nets are
# the tree's (clknet_*) by default, or those of the list, and the clones are named prefix_N. Returns the number
# of clones and puts each one.
proc clone_wide_drivers {limit {nets {}} {prefix clock_clone}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  if {![llength $nets]} {
    set nets [lmap net [$block getNets] {
      if {![string match clknet_* [$net getName]]} continue
      set net
    }]
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    # Every load counts, buffers and clock pins alike, but for the tree builder's dummy loads (cells without an
    # output net), which stay with the driver.
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] eq "NULL"} continue
      lappend loads $iterm
    }
    if {[llength $loads] <= $limit} continue
    set points [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
    set half [expr {[llength $points] / 2}]
    # The clone takes the half farther from the driver.
    set far [lrange $points $half end]
    if {abs([lindex $points 0 $axis] - $driver_position) > abs([lindex $points end $axis] - $driver_position)} {
      set far [lrange $points 0 [expr {$half - 1}]]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $far {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set instance [$driver getInst]
    set master [$instance getMaster]
    incr added
    set name ${prefix}_$added
    set clone [odb::dbInst_create $block $master $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType [$net getSigType]
    [$clone findITerm A] connect [[$instance findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $clone setPlacementStatus PLACED
    puts [format "%s (%s) takes %d of the %d loads that %s drives" $name [$master getName] [llength $far] \
      [llength $loads] [$instance getName]]
  }
  puts "wide drivers: $added clones for drivers of over $limit loads"
  return $added
}
