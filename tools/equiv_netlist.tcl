# The flow's netlist with scan_out taken off the ports, as eqcheck compares it
# with a reference that lacks them. The gated chain ends stay as inner nets.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file
if {![regsub {,\s*scan_out\);} $text {);} text] || ![regsub {\moutput \[7:0\] scan_out;} $text {wire [7:0] scan_out;} text]} {
    puts stderr "no scan_out port in $source"
    exit 1
}
set file [open $target w]
puts -nonewline $file $text
close $file
