# Copies an SDC without its set_driving_cell lines. A file that has none is refused, since
# the view would then be made from the wrong constraints.
lassign $argv source target
set input [open $source]
set lines [split [read $input] \n]
close $input

set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {!$dropped} {
    puts stderr "$source has no set_driving_cell line"
    exit 1
}

set output [open $target w]
puts -nonewline $output [join $kept \n]
close $output
puts "$target: $dropped set_driving_cell lines left out of $source"
