# ROUTING OF THE CHANGED NETS ALONE
# A scratch session on the patched DEF. Every net that the change leaves alone becomes special,
# its wiring turned into fixed shapes, so that the router can neither move nor rip it up; the
# changed nets are then routed on M2 to M5 only. Their wiring goes back into the patched DEF.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set file [open $::env(CHANGED_NETS)]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name in the patched DEF" }
  if {[$net getWire] ne "NULL"} { error "ECO: changed net $name still has its wires" }
  dict set changed $name 1
}
close $file

# HELD NETS
# A via keeps its definition and lands on the same origin.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as $shapes fixed shapes, [dict size $changed] nets to route"

# ROUTE
set_routing_layers -signal M2-M5
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1

set open 0
dict for {name _} $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "ECO: net $name has no wiring"
    incr open
  }
}
if {$open > 0} { error "ECO: $open changed nets were left unrouted" }
write_def $::env(ROUTED_DEF)
