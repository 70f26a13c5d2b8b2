# PIN PLACEMENT
# Each interface sits on the edge that faces its neighbour. The notch edges are not edges that
# place_pins constrains by name, so the reorder buffer's pins are placed one by one there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set margin $::env(CORE_MARGIN)

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

# West: decode. South: issue queues and wakeups. North, west half only: clocks, resets, scan
# and the register port.
set_io_pin_constraint -pin_names [port_names dec_*] -region left:*
set_io_pin_constraint -pin_names [concat [port_names iq_*] [port_names wk_*]] -region bottom:*
set_io_pin_constraint -pin_names [concat [port_names {rst_n cfg_* scan_*}]] \
  -region top:0-[expr {$notch_x - 6}]

# The clock enters near the elbow, where most of its registers are.
set track_x 0.048
set track_offset 0.012
set pin_length 0.192
set clock_x [expr {$track_offset + $track_x * round(($notch_x - 4 - $track_offset) / $track_x)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$height - $pin_length / 2}]] \
  -pin_size [list 0.024 $pin_length]

# NOTCH PINS
# The router counts the notch as an obstruction of wide metal, and the kit wants 72 nm between
# wide metal and any other, so a pin drawn up to the notch edge is a short and an end-of-line
# fault. The notch pins stop that far inside the edge, and the abstract leaves the gap open
# for the top's wire.
set notch_spacing 0.072

# The flush enters on the notch's vertical inner edge, in the gap between the two rows of
# checkpoint macros, which the macro placement keeps at three quarters of the height.
set flush [port_names rob_flush_*]
set gap_middle [expr {3 * $height / 4 - $margin}]
set pitch 0.288
set first [expr {$gap_middle - $pitch * ([llength $flush] - 1) / 2}]
foreach port $flush {
  set y [expr {$track_offset + $track_x * round(($first - $track_offset) / $track_x)}]
  place_pin -pin_name $port -layer M4 -location [list [expr {$notch_x - $notch_spacing - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  set first [expr {$first + $pitch}]
}

# Retire enters on the notch's horizontal inner edge, next to the elbow, above the channel in
# front of the first history macro.
set x [expr {$notch_x + 0.5}]
foreach port [port_names rob_retire_*] {
  set x [expr {$track_offset + $track_x * round(($x - $track_offset) / $track_x)}]
  place_pin -pin_name $port -layer M5 -location [list $x [expr {$notch_y - $notch_spacing - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  set x [expr {$x + $pitch}]
}
