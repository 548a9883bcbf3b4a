# EVERY LOGIC CELL TO SLVT, IN MEMORY
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    set master [[$block getDb] findMaster ${stem}SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
