set modes {func shift}
set corners {ss SS tt TT ff FF}
set models {}
set spefs {}
foreach corner [dict keys $corners] {
  lappend spefs prn_top_$corner.spef
  foreach mode $modes {
    lappend models prn_top_${mode}_$corner.lib
  }
}
set names [concat prn_top.gds prn_top.v prn_top.lef $spefs $models prn_top_func.sdc prn_top_shift.sdc]
set data_ports {^(dec|iq|wk|rob)_|^scan_(in|out)\[}
set slack_tolerance 2.0  ;# ps

lassign $argv views report
if {$views eq "" || ![file isdirectory $views]} {
  puts "Error: no folder of views ($views)"
  exit 1
}

set faults 0
proc fault {text} {
  global faults
  puts "FAULT $text"
  incr faults
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# PRESENT AND NOT EMPTY
set present {}
foreach name $names {
  set path [file join $views $name]
  if {![file exists $path]} {
    fault "$name is missing"
  } elseif {[file size $path] == 0} {
    fault "$name is empty"
  } else {
    lappend present $name
  }
}

# PARASITICS
foreach name $spefs {
  if {$name ni $present} continue
  set file [open [file join $views $name]]
  set head [read $file 4096]
  close $file
  if {![regexp -line {^\*DESIGN\s+"prn_top"} $head]} {
    fault "$name is not the parasitics of prn_top"
  }
}

# SIGN-OFF FIGURES
set figures {}
if {$report eq "" || ![file exists $report]} {
  fault "no sign-off report to hold the models to ($report)"
} elseif {[catch {package require json; dict get [json::json2dict [read_text $report]] figures} figures]} {
  fault "sign-off's report is not read: $figures"
  set figures {}
}

# PORTS OF THE ROUTED NETLIST
set ports {}
if {"prn_top.v" in $present} {
  set text [read_text [file join $views prn_top.v]]
  set start [string first "module prn_top " $text]
  set end [string first "endmodule" $text [expr {max($start, 0)}]]
  set body ""
  if {$start < 0 || $end < 0} {
    fault "prn_top.v holds no module prn_top"
  } else {
    set body [string range $text $start $end]
  }
  foreach {-> direction msb lsb declared} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $body] {
    foreach name [split $declared ,] {
      set name [string trim $name]
      if {$msb eq ""} {
        lappend ports $name
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  if {![llength $ports]} {
    fault "prn_top.v declares no ports"
  }
}

# LIBERTY
# Reads the groups, attributes and tables of a model line by line. Any line that is none of
# these is a fault, so that a file that reads wrongly cannot pass.
proc read_liberty_model {path} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text " " text
  set groups {}
  set cell ""
  set pin ""
  set timing_type ""
  set table ""
  set cells {}
  set pins {}
  set tree {}
  set unparsed {}
  set comment ""
  set number 0
  set pending ""
  foreach line [split $text "\n"] {
    incr number
    if {[string index $line end] eq "\\"} {
      append pending [string range $line 0 end-1]
      continue
    }
    set line "$pending$line"
    set pending ""
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> type name]} {
      set name [string trim $name "\" "]
      lappend groups $type
      switch -- $type {
        cell { set cell $name; lappend cells $name }
        pin {
          if {$cell eq "prn_top"} {
            set pin $name
            dict set pins $pin 0
          }
        }
        timing {
          if {$pin ne ""} { dict incr pins $pin }
          set timing_type ""
        }
        default { set table $type }
      }
      continue
    }
    if {[regexp {^\s*\}\s*;?\s*$} $line]} {
      switch -- [lindex $groups end] {
        cell { set cell "" }
        pin { set pin "" }
      }
      set groups [lrange $groups 0 end-1]
      continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $line -> attribute value]} {
      if {$attribute eq "timing_type"} { set timing_type $value }
      if {$attribute eq "comment" && [llength $groups] == 1} { set comment [string trim $value "\""] }
      continue
    }
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> attribute value]} {
      if {$attribute eq "values" && $table eq "cell_rise" && [string match *_clock_tree_path $timing_type]} {
        dict set tree $pin $timing_type [lindex [split [string trim $value "\" "] ,] 0]
      }
      continue
    }
    lappend unparsed "$number: [string range [string trim $line] 0 60]"
  }
  if {[llength $groups] != 0} {
    lappend unparsed "end of file inside [llength $groups] open groups"
  }
  dict create cells $cells pins $pins tree $tree comment $comment unparsed $unparsed
}

foreach name $models {
  if {$name ni $present} continue
  set model [read_liberty_model [file join $views $name]]
  foreach line [dict get $model unparsed] {
    fault "$name line $line is not read"
  }
  if {"prn_top" ni [dict get $model cells]} {
    fault "$name has no cell prn_top"
    continue
  }
  set pins [dict get $model pins]
  set timed 0
  foreach port $ports {
    if {![dict exists $pins $port]} {
      fault "$name has no pin $port"
    } elseif {[regexp $data_ports $port] && [dict get $pins $port] == 0} {
      fault "$name has no timing arc on data pin $port"
    } elseif {[dict get $pins $port] > 0} {
      incr timed
    }
  }
  set tree {}
  dict for {clock times} [dict get $model tree] {
    if {![dict exists $times min_clock_tree_path] || ![dict exists $times max_clock_tree_path]} continue
    lappend tree [format "%s %.1f to %.1f ps" $clock [dict get $times min_clock_tree_path] \
      [dict get $times max_clock_tree_path]]
  }
  if {![llength $tree]} {
    fault "$name gives no clock insertion delay"
  }
  puts "$name: [dict size $pins] pins, $timed with arcs; insertion at a clock slew of 0: [join $tree {, }]"

  # The model's own worst slacks, in its comment, against sign-off's at the same mode and corner.
  lassign [split [file rootname $name] _] -> -> mode corner
  set pattern {worst setup slack ([-+]?[0-9.]+) ps, worst hold slack ([-+]?[0-9.]+) ps}
  if {![regexp $pattern [dict get $model comment] -> setup hold]} {
    fault "$name states no internal slack"
    continue
  }
  if {![dict size $figures]} continue
  set compared {}
  foreach {side own} [list setup $setup hold $hold] {
    set key ${side}_slack_${mode}_[dict get $corners $corner]_ns
    if {![dict exists $figures $key]} {
      fault "sign-off's report has no figure $key"
      continue
    }
    set found [expr {[dict get $figures $key] * 1000.0}]
    if {abs($own - $found) > $slack_tolerance} {
      fault [format "%s states %s slack %+.1f ps where sign-off found %+.1f ps" $name $side $own $found]
    }
    lappend compared [format "%s %+.1f ps (sign-off %+.1f)" $side $own $found]
  }
  puts "$name: [join $compared {, }]"
}

# ABSTRACT
if {"prn_top.lef" in $present} {
  set text [read_text [file join $views prn_top.lef]]
  set start [string first "\nMACRO prn_top\n" $text]
  set end [string first "\nEND prn_top" $text [expr {max($start, 0)}]]
  if {$start < 0 || $end < 0} {
    fault "prn_top.lef has no macro prn_top"
  } else {
    set body [string range $text $start $end]
    set pins {}
    foreach {-> pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $body] {
      lappend pins $pin
    }
    foreach port [concat $ports VDD VSS] {
      if {$port ni $pins} {
        fault "prn_top.lef has no pin $port"
      }
    }
    puts "prn_top.lef: [llength $pins] pins"
  }
}

# VERDICT
if {$faults > 0} {
  puts "$faults faults in the views"
  exit 1
}
puts "views complete: [llength $names] files, [llength $ports] ports in every model"
