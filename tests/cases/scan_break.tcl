lassign $argv source target pin
if {$pin ni {SI SE}} {
  puts "usage: tclsh scan_break.tcl NETLIST COPY SI|SE"
  exit 1
}
set file [open $source]
set text [read $file]
close $file

# Ties one pin of the hundredth scan flop low: SI cuts the chain's link into it, SE keeps it
# from shifting while the link is still drawn.
set flops [regexp -all -indices -inline {\n\s*SDFH\w+\s} $text]
if {[llength $flops] < 100} {
  puts "Error: $source holds [llength $flops] scan flops"
  exit 1
}
set start [lindex $flops 99 0]
if {![regexp -start $start -indices "\\.$pin\\((\[^)\]*)\\)" $text -> net]} {
  puts "Error: no $pin pin after the hundredth scan flop"
  exit 1
}
puts "tied [string range $text {*}$net] at $pin of the hundredth scan flop to 0"
set text [string replace $text {*}$net "1'b0"]

set file [open $target w]
puts -nonewline $file $text
close $file
