source [file dirname [info script]]/scan_walk.tcl

set work $::env(SCAN_WORK)
set clocks $::env(SCAN_CLOCKS)
set settings {}
foreach setting $::env(SCAN_SETTINGS) {
  lassign [split $setting =] port value
  dict set settings $port $value
}

# CHAINS
# Flops inside a hardened block are named after its instance, so that the shared and unchained checks cover them.
proc trace_chains {block blocks prefix} {
  set name [$block getName]
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
  }
  set outputs 0
  while {[$block findBTerm "scan_out\[$outputs\]"] ne "NULL"} {
    incr outputs
  }
  if {$chains == 0 || $outputs != $chains} {
    puts "SCAN FAULT $name has $chains scan_in and $outputs scan_out ports"
  }

  set owner {}
  set shared {}
  set walks {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set walk [scan_chain_walk $block $chain $blocks]
    foreach flop [dict get $walk flops] {
      if {[dict exists $owner $flop]} {
        dict lappend shared "chains [dict get $owner $flop] and $chain" $flop
      }
      dict set owner $flop $chain
    }
    dict set walks $chain $walk
    puts "$prefix CHAIN $chain length [llength [dict get $walk flops]] inversions [dict get $walk inversions]"
    if {[dict get $walk fault] ne ""} {
      puts "SCAN FAULT $name chain $chain [dict get $walk fault]"
    }
  }

  # shared and unchained flops
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
      lappend scan_flops [$inst getName]
    } elseif {[dict exists $blocks [$master getName]]} {
      foreach flop [dict get $blocks [$master getName] flops] {
        lappend scan_flops [$inst getName]/$flop
      }
    }
  }
  set unchained 0
  foreach flop $scan_flops {
    incr unchained [expr {![dict exists $owner $flop]}]
  }
  puts "$prefix FLOPS [llength $scan_flops] on $chains chains"
  dict for {pair flops} $shared {
    puts "SCAN FAULT $name has [llength $flops] flops on $pair, [lindex $flops 0] among them"
  }
  if {$unchained} {
    puts "SCAN FAULT $name has $unchained scan flops on no chain"
  }
  return [dict create chains $walks flops $scan_flops]
}

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set top [$block getName]

# NETLIST
# Verilog has one name space for nets and instances, and the top's clock tree names some buffers after their output
# nets. Those nets get a suffix in this session only, so that the written netlist compiles.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL" && ![$net rename "[$net getName]_net"]} {
    error "net [$net getName] shares its name with an instance and cannot be renamed"
  }
}
write_verilog $work/netlist.v

# HARDENED PARTITION
# Its database is read beside the top's, and its chains are walked first.
set blocks {}
if {$::env(SCAN_PARTITION_ODB) ne ""} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(SCAN_PARTITION_ODB)
  set partition [[$partition_db getChip] getBlock]
  set partition_name [$partition getName]
  dict set blocks $partition_name [trace_chains $partition {} "SCAN BLOCK $partition_name"]
}

set walks [dict get [trace_chains $block $blocks SCAN] chains]
set chains [dict size $walks]
set lengths [lmap walk [dict values $walks] {llength [dict get $walk flops]}]
set inversions [lmap walk [dict values $walks] {dict get $walk inversions}]

# BENCH PORTS
# Signal ports are grouped into buses. The shift clocks follow the bench clock, the settings hold their values and
# every other input is held at 0.
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [$bterm getIoType]
}
foreach port [concat $clocks [dict keys $settings]] {
  if {![dict exists $directions $port] || [dict get $directions $port] ne "INPUT"} {
    puts "SCAN FAULT $top has no input port $port"
  }
}

# BENCH
set bench [open $work/scan_shift_tb.sv w]
puts $bench "`timescale 1ns/1ps\n"
puts $bench "// Scan shift bench of $top, written by tests/scan/scan_chains.tcl."
puts $bench "module scan_shift_tb;\n"
puts $bench "  localparam int CHAINS = $chains;"
puts $bench "  localparam int SHIFT_LIMIT = [expr {[tcl::mathfunc::max 0 {*}$lengths] + 512}];\n"
puts $bench "  logic shift_clock = 1'b0;"
puts $bench "  logic \[CHAINS-1:0\] done;"
puts $bench "  logic \[CHAINS-1:0\] passed;"
puts $bench "  int shifts = 0;\n"
puts $bench "  always #5.0 shift_clock = !shift_clock;\n"
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {[dict get $directions $name] ne "INPUT" || $name eq "scan_in"} {
    puts $bench "  wire $range$name;"
  } elseif {$name in $clocks} {
    puts $bench "  wire $name = shift_clock;"
  } elseif {[dict exists $settings $name]} {
    puts $bench "  wire $range$name = $width'd[dict get $settings $name];"
  } else {
    puts $bench "  wire $range$name = '0;"
  }
}
puts $bench "\n  $top dut ("
puts $bench [join [lmap name [lsort [dict keys $widths]] {format "    .%s(%s)" $name $name}] ",\n"]
puts $bench "  );\n"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $bench "  scan_chain_check #(.CHAIN($chain), .LENGTH([lindex $lengths $chain]),\
    .INVERTED([expr {[lindex $inversions $chain] % 2}])) u_chain_$chain ("
  puts $bench "    .clock(shift_clock), .scan_in(scan_in\[$chain\]), .scan_out(scan_out\[$chain\]),"
  puts $bench "    .done(done\[$chain\]), .passed(passed\[$chain\]));\n"
}
puts $bench {  always @(posedge shift_clock) begin
    shifts <= shifts + 1;
  end

  initial begin
    wait (&done === 1'b1 || shifts > SHIFT_LIMIT);
    if (&done === 1'b1 && &passed === 1'b1) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, shifts);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains passed after %0d shifts", $countones(passed), CHAINS, shifts);
    end
    $finish;
  end

endmodule}
close $bench
