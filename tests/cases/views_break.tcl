lassign $argv source target
if {$source eq "" || $target eq "" || ![file exists [file join $source prn_top_func_ss.lib]]} {
  puts "usage: tclsh views_break.tcl VIEWS COPY, where VIEWS holds prn_top_func_ss.lib"
  exit 1
}

# Index of the brace that closes the group whose header starts at the given index.
proc group_end {text start} {
  set depth 0
  set at [string first "\{" $text $start]
  while {$at >= 0} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
    }
    if {$depth == 0} { return $at }
    set at [lindex [regexp -inline -indices -start [expr {$at + 1}] {[{}]} $text] 0 0]
    if {$at eq ""} break
  }
  error "group at $start does not close"
}

proc read_model {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc replace_model {target name text} {
  file delete [file join $target $name]
  set file [open [file join $target $name] w]
  puts -nonewline $file $text
  close $file
}

# GOOD VIEWS
file mkdir $target
foreach path [glob -directory $source prn_top*] {
  file link -symbolic [file join $target [file tail $path]] [file normalize $path]
}

# SLOW FUNCTIONAL MODEL WITHOUT ONE PORT AND ONE PIN'S ARCS
set text [read_model [file join $source prn_top_func_ss.lib]]

set start [string first {pin("wk_valid[3]")} $text]
if {$start < 0} { error "no pin wk_valid\[3\] in the slow functional model" }
set text [string replace $text $start [group_end $text $start] ""]
puts "removed pin wk_valid\[3\] from prn_top_func_ss.lib"

set start [string first {pin("rob_flush_valid")} $text]
if {$start < 0} { error "no pin rob_flush_valid in the slow functional model" }
set end [group_end $text $start]
set arcs 0
while {[set at [string first "timing()" $text $start]] >= 0 && $at < $end} {
  set text [string replace $text $at [group_end $text $at] ""]
  set end [group_end $text $start]
  incr arcs
}
puts "removed $arcs timing arcs of rob_flush_valid from prn_top_func_ss.lib"
replace_model $target prn_top_func_ss.lib $text

# FAST SHIFT MODEL WITH A SETUP SLACK THAT SIGN-OFF DID NOT FIND
set text [read_model [file join $source prn_top_shift_ff.lib]]
if {![regexp {worst setup slack ([-+]?[0-9.]+) ps} $text -> setup]} {
  error "no internal slack in the fast shift model"
}
set wrong [format "%+.1f" [expr {$setup - 20.0}]]
regsub {worst setup slack [-+]?[0-9.]+ ps} $text "worst setup slack $wrong ps" text
puts "stated setup slack $wrong ps for $setup ps in prn_top_shift_ff.lib"
replace_model $target prn_top_shift_ff.lib $text

# EMPTY ABSTRACT
file delete [file join $target prn_top.lef]
close [open [file join $target prn_top.lef] w]
puts "emptied prn_top.lef"
