lassign $argv netlist flop pin

# TIED SCAN PIN
# One pin of one scan flop in the netlist is tied low: SE keeps the flop off the chain in shift,
# and SI cuts the chain at it.
set stream [open $netlist]
set text [read $stream]
close $stream
set start [string first " $flop " $text]
if {$start < 0} {
  puts "no flop $flop in $netlist"
  exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regsub "\\.$pin\\(\[^)\]*\\)" $statement ".$pin\(1'b0\)" tied]} {
  puts "no pin $pin on $flop"
  exit 1
}
set stream [open $netlist w]
puts -nonewline $stream [string replace $text $start $end $tied]
close $stream
puts "$flop/$pin tied low in $netlist"
