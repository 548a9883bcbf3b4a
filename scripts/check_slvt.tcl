set limit 0.25

proc count_cells {path} {
  if {![file exists $path]} {
    error "$path missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[info exists ::env(SLVT_EDIT)] && $::env(SLVT_EDIT) ne ""} {
    source $::env(SLVT_EDIT)
  }
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      error "$name is no ASAP7 cell of a known Vt"
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {!$cells} {
    error "no logic cells in $path"
  }
  return [list $cells $slvt]
}

# Taps, fill and decaps are physical cells, not CORE, and are left out.
lassign [count_cells $::env(PARTITION_ODB)] partition_cells partition_slvt
lassign [count_cells $::env(TOP_ODB)] top_cells top_slvt
set all_cells [expr {$top_cells + 8 * $partition_cells}]
set all_slvt [expr {$top_slvt + 8 * $partition_slvt}]

set failed 0
foreach {level cells slvt} [list atu_partition $partition_cells $partition_slvt atu $top_cells $top_slvt \
    "atu with eight partitions" $all_cells $all_slvt] {
  set share [expr {double($slvt) / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "SLVT %s: %d of %d cells, %.2f%%, limit %.0f%% %s" $level $slvt $cells [expr {100 * $share}] \
    [expr {100 * $limit}] $verdict]
}
if {$failed} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
