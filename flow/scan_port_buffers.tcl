# SCAN PORT BUFFERS
# One buffer at every scan_in and scan_out port, of the cell that the flow's port buffering took,
# set at the port's place inside the core for detailed placement to legalize.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_cell BUFx3_ASAP7_75t_SL

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction number]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  if {$direction eq "in"} {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] -location [list $x $y] \
      -buffer_name scan_in_buffer_${number}_ -net_name scan_in_buffered_${number}_
  } else {
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] -location [list $x $y] \
      -buffer_name scan_out_buffer_${number}_ -net_name scan_out_buffered_${number}_
  }
}
puts "Scan ports: a $buffer_cell at each of [llength [get_ports {scan_in* scan_out*}]] ports"
