# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ABSTRACT)

set db [ord::get_db]
set master [$db findMaster prn_top]
if {$master eq "NULL"} {
  error "the abstract has no macro prn_top"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set work $::env(WORK)
file mkdir $work

# TEST TOP
# The block is placed at an origin of 17.28 um, a multiple of 8.64 um, where the track grids of
# every layer, M2's 0.27 um pattern included, start again, so that its pins lie on the top's own
# tracks. Every signal pin gets a net to a pin of the top.
set origin 17.28
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set die_width [expr {$block_width + 2 * $origin}]
set die_height [expr {$block_height + 2 * $origin}]

set pins {}
set nets {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  lappend pins "- $name + NET $name + DIRECTION [$mterm getIoType] + USE SIGNAL ;"
  lappend nets "- $name ( PIN $name ) ( u_block $name ) ;"
}
set def [file join $work abstract_top_in.def]
set file [open $def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN abstract_top ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;"
puts $file [format "DIEAREA ( 0 0 ) ( %d %d ) ;" [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
puts $file "COMPONENTS 1 ;"
puts $file [format "- u_block prn_top + FIXED ( %d %d ) N ;" [expr {round($origin * $dbu)}] [expr {round($origin * $dbu)}]]
puts $file "END COMPONENTS"
puts $file "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
puts $file "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS"
puts $file "END DESIGN"
close $file
read_def $def

set block [ord::get_db_block]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(TRACKS)

# NEIGHBOUR IN THE NOTCH
# The vector-register renamer fills the north-east quarter of the block's bounding box, less a
# routing channel along the notch's two inner edges in front of the reorder buffer's pins. It
# blocks placement and every routing layer.
set channel $::env(CHANNEL)
set neighbour [lmap value [list [expr {$origin + $block_width / 2 + $channel}] \
  [expr {$origin + $block_height / 2 + $channel}] [expr {$origin + $block_width}] \
  [expr {$origin + $block_height}]] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$neighbour
set blocked {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$neighbour
  lappend blocked [$layer getName]
}
puts [format "block at (%.3f %.3f), neighbour (%.3f %.3f) - (%.3f %.3f) blocked on %s" $origin $origin \
  {*}[lmap value $neighbour { expr {double($value) / $dbu} }] [join $blocked {, }]]

# SUPPLIES
# Straps on Pad cross the block's M9 supply pins and join them through V9. They stop at the
# neighbour's obstruction.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins Pad
add_pdn_stripe -grid top -layer Pad -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4
define_pdn_grid -name block -voltage_domains CORE -macro -instances u_block -grid_over_pg_pins
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# PINS AND ROUTES
set faults 0
proc fault {text} {
  global faults
  puts "FAULT $text"
  incr faults
}

place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7

# A global route that fails is a fault, and the route goes on with its overflow so that the
# detailed route and the nets show where.
set guide [file join $work route.guide]
if {[catch {global_route -guide_file $guide} message]} {
  fault "global route failed: $message"
  global_route -guide_file $guide -allow_congestion
}

# A clean abstract closes in two iterations. The bound keeps a pin that cannot be reached from
# holding the router for minutes in each of the default 64.
detailed_route -output_drc [file join $work route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 3
write_def [file join $work abstract_top.def]

# ROUTER VIOLATIONS
set report [file join $work route_drc.rpt]
set violation_count 0
if {![file exists $report]} {
  fault "the router wrote no violation report"
} else {
  set file [open $report]
  set text [read $file]
  close $file
  set number {\s*(-?[\d.]+)\s*}
  foreach {-> kind sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
      "^violation type:\\s*(.*)\\n\\s*srcs:\\s*(.*)\\n\\s*bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" $text] {
    incr violation_count
    fault [format "router violation %s on %s at (%.3f %.3f) - (%.3f %.3f), %s" [string trim $kind] $layer \
      $x1 $y1 $x2 $y2 [string trim $sources]]
  }
  set listed [regexp -all -line {^violation type:} $text]
  if {$listed != $violation_count} {
    fault "[expr {$listed - $violation_count}] of $listed violations in the router's report were not read"
    set violation_count $listed
  }
}

# OPEN NETS
# Every wire shape and both ends of a net must form one connected piece. Shapes join where
# they touch on a common layer; a via joins its two layers.
proc touching {a b} {
  lassign $a layers_a ax1 ay1 ax2 ay2
  lassign $b layers_b bx1 by1 bx2 by2
  if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} { return 0 }
  foreach layer $layers_a {
    if {$layer in $layers_b} { return 1 }
  }
  return 0
}

proc pieces {nodes} {
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} { set group($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {![touching [lindex $nodes $i] [lindex $nodes $j]]} continue
      set a $i
      while {$group($a) != $a} { set a $group($a) }
      set b $j
      while {$group($b) != $b} { set b $group($b) }
      set group($a) $b
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    set a $i
    while {$group($a) != $a} { set a $group($a) }
    if {$a ni $roots} { lappend roots $a }
  }
  llength $roots
}

set inst [$block findInst u_block]
if {[$inst getOrient] ne "R0"} {
  error "the block is placed [$inst getOrient], not R0"
}
lassign [$inst getLocation] block_x block_y
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set nodes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend nodes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend nodes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $block_x}] \
          [expr {[$box yMin] + $block_y}] [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fault "net [$net getName] has no wire"
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    lappend nodes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  set count [pieces $nodes]
  if {$count != 1} {
    fault "net [$net getName] is open, in $count pieces"
  } else {
    incr routed
  }
}

# SUPPLY STRAPS
# Each M9 strap of the block must carry at least one V9 via of its own net from the top's
# straps on Pad.
set supply_report {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set vias {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M9"} continue
        lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set straps 0
  set reached 0
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "the abstract has no pin $name"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} continue
      incr straps
      set x1 [expr {[$box xMin] + $block_x}]
      set y1 [expr {[$box yMin] + $block_y}]
      set x2 [expr {[$box xMax] + $block_x}]
      set y2 [expr {[$box yMax] + $block_y}]
      set hits 0
      foreach via $vias {
        lassign $via vx1 vy1 vx2 vy2
        if {$vx1 < $x2 && $vx2 > $x1 && $vy1 < $y2 && $vy2 > $y1} { incr hits }
      }
      if {$hits} {
        incr reached
      } else {
        fault [format "%s strap at x %.3f um of the block has no via from the top" $name \
          [expr {double([$box xMin]) / $dbu}]]
      }
    }
  }
  if {$straps == 0} {
    fault "$name has no M9 shape in the abstract"
  }
  lappend supply_report "$name $reached of $straps M9 straps"
}

# VERDICT
puts "abstract top: $routed of [llength $nets] signal nets connected, $violation_count router violations, [join $supply_report {, }]"
if {$faults > 0} {
  puts "$faults faults in the abstract top"
  exit 1
}
puts "abstract top routed clean"
