# CHAIN WALK
# Walks chain c back from scan_out[c] through buffers, inverters, lockup latches and scan flops (QN or Q to SI).
# A hardened block named in blocks stands for the flops of its chain k, from its scan_in[k] to its scan_out[k]. It
# returns a dict with the flops from scan_in to scan_out, the number of inversions, the port reached and any fault.
proc scan_chain_walk {block chain {blocks {}}} {
  set flops {}
  set inversions 0
  set visited {}
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    return [dict create flops {} inversions 0 start "" fault "no port scan_out\[$chain\]"]
  }
  set net [$port getNet]

  while 1 {
    if {$net eq "NULL"} {
      return [dict create flops [lreverse $flops] inversions $inversions start "" fault "open net after [llength $flops] flops"]
    }

    # driver of the net
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list pin $iterm]
      }
    }
    if {$driver eq ""} {
      return [dict create flops [lreverse $flops] inversions $inversions start "" \
        fault "net [$net getName] has no driver after [llength $flops] flops"]
    }

    lassign $driver kind object
    if {$kind eq "port"} {
      set fault ""
      if {$object ne "scan_in\[$chain\]"} {
        set fault "reaches $object instead of scan_in\[$chain\]"
      }
      return [dict create flops [lreverse $flops] inversions $inversions start $object fault $fault]
    }

    set inst [$object getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set output_pin [[$object getMTerm] getName]
    if {[dict exists $visited "[$inst getName] $output_pin"]} {
      return [dict create flops [lreverse $flops] inversions $inversions start "" \
        fault "loop at [$inst getName]"]
    }
    dict set visited "[$inst getName] $output_pin" 1

    if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
      lappend flops [$inst getName]
      incr inversions [expr {$output_pin eq "QN"}]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} $output_pin -> inner] && [dict exists $blocks $master_name chains $inner]} {
      set inner_walk [dict get $blocks $master_name chains $inner]
      foreach flop [lreverse [dict get $inner_walk flops]] {
        lappend flops [$inst getName]/$flop
      }
      incr inversions [dict get $inner_walk inversions]
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      incr inversions [string match INV* $master_name]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match DLL* $master_name]} {
      set net [[$inst findITerm D] getNet]
    } else {
      return [dict create flops [lreverse $flops] inversions $inversions start "" \
        fault "[$inst getName] ($master_name) drives the chain after [llength $flops] flops"]
    }
  }
}
