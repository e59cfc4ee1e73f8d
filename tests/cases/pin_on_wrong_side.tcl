# Partition DEF with one line pin moved to the north edge

lassign $argv source target
set text [read [open $source]]

# Find the die height
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
  error "no DIEAREA in $source"
}

# Move line_data[5] from the south edge to the north edge
set pattern {(- line_data\[5\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )N}
if {![regexp $pattern $text]} {
  error "no placed pin line_data\[5\] on the south edge of $source"
}
regsub $pattern $text "\\1\\2 $y1\\4S" text

set out [open $target w]
puts -nonewline $out $text
close $out
puts "pin_on_wrong_side: wrote $target"
