lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# QUAD_VALID CLOCK-TO-OUTPUT
# The first rising table of quad_valid is its clock-to-output arc, which gets 30 ps more at every load.
set pin [string first {pin("quad_valid")} $text]
set table [string first {cell_rise(} $text $pin]
set start [string first {values("} $text $table]
set end [string first {")} $text $start]
set values [split [string range $text [expr {$start + 8}] [expr {$end - 1}]] ","]
set skewed [join [lmap value $values { format %.5f [expr {[string trim $value] + 30.0}] }] ","]
set text [string replace $text [expr {$start + 8}] [expr {$end - 1}] $skewed]

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
