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
