# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find a port group by name pattern
proc sidelink_ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Enter the core clock and reset at the middle of the south edge
set middle [expr {round($die_width / 2.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.240} \
  -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.96}] 0] \
  -pin_size {0.024 0.240} -force_to_die_boundary

# Put the RE input in the upper half of the west edge
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {0.55 * $die_height}] \
  [expr {0.95 * $die_height}]] -pin_names [sidelink_ports $block "s_axis_re_*"]

# Put the north stream above the result egress at the east end
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {0.70 * $die_width}] \
  [expr {0.98 * $die_width}]] -pin_names [sidelink_ports $block "m_axis_sl_*"]

# Put the ring under the store field's south band
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {0.05 * $die_width}] \
  [expr {0.35 * $die_width}]] -pin_names [sidelink_ports $block "ring_*"]

# Spread the test ports along the rest of the south edge
set test_ports [concat [sidelink_ports $block "scan_*"] [sidelink_ports $block test_mode]]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {0.35 * $die_width}] \
  [expr {0.95 * $die_width}]] -pin_names $test_ports
