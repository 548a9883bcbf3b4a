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
