# Clock tree preparation

# Estimate clock wires on M5
# The tree is routed on M5 and above, whose resistance is far below the platform's default.
set_wire_rc -clock -layer M5

# Give the clock gates the tree buffers' threshold voltage
# A gated branch has its clock gate where the free branch has balancing buffers. With the RVT
# gate of the wrapper, the two branches matched at the slow corner and drifted 70 ps apart at the
# fast one, because the flavors scale differently. The LVT cell has the same footprint and pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
    puts "Clock tree: [$inst getName] swapped to ICGx1_ASAP7_75t_L"
  }
}

# Take the macros' clock pins off their clock nets
# The tree builder would put the ten macros on a tree of their own and clock them well ahead
# of the registers that read and write them. They join the register tree once it is built.
set ::sidelink_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_prepare: [$inst getName]/$pin has no clock net"
    }
    lappend ::sidelink_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sidelink_macro_clocks] macro clock pins set aside"
if {[llength $::sidelink_macro_clocks] != 16} {
  error "cts_prepare: expected 16 macro clock pins (4 clk, 6 pairs of rclk and wclk)"
}

# Give test_mode an input buffer at its pin
# The flow's constraints hold test_mode at 0, so the placement's port buffering passes it by, and
# the port's driving cell then drove every reset bypass mux on its own: run p6 read four slew
# misses on that net at the slow corner, which repair leaves alone on a net driven by a port.
# Behind a buffer, the repair at global route sizes and buffers the net like any other.
set block [ord::get_db_block]
set test_port [$block findBTerm test_mode]
if {$test_port eq "NULL" || [$test_port getNet] eq "NULL"} {
  error "cts_prepare: no test_mode port net"
}
set test_box [$test_port getBBox]
set dbu [$block getDbUnitsPerMicron]
set test_x [expr {([$test_box xMin] + [$test_box xMax]) / 2.0 / $dbu}]
set test_y [expr {([$test_box yMin] + [$test_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set test_x [expr {min(max($test_x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
set test_y [expr {min(max($test_y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
# insert_buffer appends a number to the names that it is given.
set test_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
  -net [get_nets [[$test_port getNet] getName]] -location [list $test_x $test_y] \
  -buffer_name input_test_mode -net_name test_mode_buffered]]
if {$test_buffer eq "NULL" || [[$test_buffer findITerm A] getNet] ne [$test_port getNet]} {
  error "cts_prepare: test_mode buffer not inserted"
}
puts [format "Clock tree: test_mode buffered by %s at (%.2f, %.2f), driving %d pins" \
  [$test_buffer getName] $test_x $test_y [expr {[llength [[[$test_buffer findITerm Y] getNet] getITerms]] - 1}]]
