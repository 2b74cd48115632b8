lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# The queue's entry count loses its reset, so credit and idle are unknown after reset.
set count [regsub -line {^\s*count <= 2'd0;\n} $text {} text]
if {$count != 1} {
  puts stderr "walker_queue_no_reset: expected one reset of count in $source, found $count"
  exit 1
}
file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
