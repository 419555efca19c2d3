lassign $argv points

# MOVED FEED POINT
# The first feed point of the file is moved 1 um north.
set stream [open $points]
set text [read $stream]
close $stream
if {![regexp -indices {\["M7", [0-9.]+, ([0-9.]+)\]} $text -> where]} {
  puts "no feed point in $points"
  exit 1
}
lassign $where first last
set moved [format %.3f [expr {[string range $text $first $last] + 1.0}]]
set stream [open $points w]
puts -nonewline $stream [string replace $text $first $last $moved]
close $stream
puts "first feed point of $points moved to y = $moved um"
