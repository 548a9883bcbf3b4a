# Copies a partition SPEF with the first leaf net of the clock tree made 400 times as resistive and 4 times as
# capacitive, which delays its flops by far more than the skew limit.
lassign $argv source_file target_file
set resistance_scale 400.0
set capacitance_scale 4.0

set input [open $source_file]
set output [open $target_file w]
set names {}
set slowed ""
set section ""
set in_net 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names *$index $name
  } elseif {[regexp {^\*D_NET (\S+) } $line -> net]} {
    set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
    set in_net [expr {$slowed eq "" && [string match clknet_leaf_* $name]}]
    if {$in_net} {
      set slowed $name
    }
  } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
  } elseif {$in_net && $section in {CAP RES} && [regexp {^(.*\S)\s+(\S+)\s*$} $line -> head value]} {
    set scale [expr {$section eq "CAP" ? $capacitance_scale : $resistance_scale}]
    set line "$head [expr {$value * $scale}]"
  }
  puts $output $line
}
close $input
close $output
if {$slowed eq ""} {
  error "no leaf clock net in $source_file"
}
puts "slowed $slowed"
