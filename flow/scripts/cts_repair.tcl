# Timing repair after the clock tree

# Tell tree cells from sinks
proc sidelink_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Find the leaf nets of the tree below a clock net
# A leaf net drives at least one sink, that is, a register or a clock gate.
proc sidelink_tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sidelink_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find the net that drives a leaf buffer
proc sidelink_tree_parent {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [sidelink_tree_cell [$iterm getInst]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return $leaf
}

# Give each macro a leaf buffer of its own at its clock pins
# Hung on a leaf, the macros were clocked 40 to 75 ps after the registers' mean (run p4),
# because the pins sit at the macro's edge behind the leaf's other loads. Hung on the net above,
# their pins loaded that net to 100 ps of slew at global route and skewed every leaf below it
# (run p5). A buffer next to the pins, fed from the net above the nearest leaf, gives the
# macro a leaf of its own, as deep as the registers' leaves. A branch with no register left
# (only macros) keeps its original net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_leaves [dict create]
set macro_buffers [dict create]
set macro_pins [dict create]
foreach entry $::sidelink_macro_clocks {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $net_name]
  set target $root
  set best 1e30
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    set box [$inst getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach leaf [sidelink_tree_leaves $root] {
    set driver_x {}
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        lassign [[$candidate getInst] getLocation] driver_x driver_y
      }
    }
    if {$driver_x eq {}} {
      continue
    }
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set target $leaf
    }
  }
  if {$target eq $root} {
    $iterm connect $root
    puts "Clock tree: $inst_name/$pin on [$root getName]"
    continue
  }
  set parent [sidelink_tree_parent $target]

  # Place one buffer for the pins of a macro that share a parent, just outside the pin face
  set key "$inst_name [$parent getName]"
  if {![dict exists $macro_leaves $key]} {
    set name "clkbuf_macro_[dict size $macro_leaves]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set box [$inst getBBox]
    set outside [expr {round(3.0 * $dbu)}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set buffer_x [expr {[$box xMin] - $outside - [$leaf_master getWidth]}]
    } else {
      set buffer_x [expr {[$box xMax] + $outside}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    dict set macro_leaves $key $net
    dict set macro_buffers $key $buffer
  }
  set net [dict get $macro_leaves $key]
  $iterm connect $net
  dict lappend macro_pins $key "$inst_name/$pin"
  puts [format "Clock tree: %s/%s on %s below %s (leaf driver %.1f um away)" $inst_name $pin \
    [$net getName] [$parent getName] [expr {$best / double($dbu)}]]
}
global_connect
detailed_placement

# Read the constraints again on the built tree
# Port delays now count from the registers' mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $::env(SIDELINK_SDC)
estimate_parasitics -placement

# Feed a macro leaf one level higher where it is clocked late
# The wire from the net above the leaves to the macro's edge can add 30 to 50 ps. A macro
# leaf more than 20 ps after the registers' mean at the slow corner moves one level up.
# A move that leaves the macro further from the mean, as from a gated branch's first net,
# is taken back.
proc sidelink_macro_arrival {pins} {
  set arrival 0
  foreach pin $pins {
    set arrival [expr {max($arrival, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $arrival
}

set mean [mean_clock_arrival clk slow]
set moves {}
dict for {key buffer} $macro_buffers {
  set input [$buffer findITerm A]
  set arrival [sidelink_macro_arrival [dict get $macro_pins $key]]
  set lower [$input getNet]
  set higher [sidelink_tree_parent $lower]
  if {$arrival - $mean > 20 && $higher ne $lower} {
    $input connect $higher
    lappend moves [list $key $buffer $lower $arrival]
  }
}
if {[llength $moves]} {
  estimate_parasitics -placement
  set undone 0
  foreach move $moves {
    lassign $move key buffer lower before
    set after [sidelink_macro_arrival [dict get $macro_pins $key]]
    if {abs($after - $mean) < abs($before - $mean)} {
      puts [format "Clock tree: %s moved up, %.1f to %.1f ps against a mean of %.1f ps" \
        [$buffer getName] $before $after $mean]
    } else {
      [$buffer findITerm A] connect $lower
      incr undone
      puts [format "Clock tree: %s kept on %s, %.1f ps one level up against a mean of %.1f ps" \
        [$buffer getName] [$lower getName] $after $mean]
    }
  }
  if {$undone} {
    estimate_parasitics -placement
  }
}

# Find the registers that launch or capture a port path
# Port budgets count from the mean clock arrival, so these registers must sit close to it at
# every corner. Scan and reset ports are left out, since they reach every chain or synchronizer.
proc sidelink_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach {direction ports} [list input [concat $::sdc_west_in $::sdc_pst_in $::sdc_north_in \
      $::sdc_ring_in] output [concat $::sdc_west_out $::sdc_pst_out $::sdc_north_out $::sdc_ring_out]] {
    set pending {}
    foreach port $ports {
      lappend pending [[$block findBTerm [get_full_name $port]] getNet]
    }
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1

      # Step through logic to the next register, forward from inputs, backward from outputs
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]
            || ($direction eq "input" && ![$iterm isInputSignal])
            || ($direction eq "output" && ![$iterm isOutputSignal])} {
          continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[$clock_pin getNet] ne "NULL"} {
            dict set registers [$inst getName] $clock_pin
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {($direction eq "input" && [$next isOutputSignal])
              || ($direction eq "output" && [$next isInputSignal])} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Measure a register's clock arrival against its clock's mean at the slow corner
proc sidelink_port_offset {inst_name} {
  set pin [get_pins $inst_name/CLK]
  set clock [get_property [lindex [get_property $pin clocks] 0] name]
  if {![dict exists $::sidelink_clock_means $clock]} {
    dict set ::sidelink_clock_means $clock [mean_clock_arrival $clock slow]
  }
  return [expr {[get_property $pin arrival_max_rise] - [dict get $::sidelink_clock_means $clock]}]
}
set ::sidelink_clock_means [dict create]

# Give late port registers a leaf buffer one level up
# The port registers sit at the die's edges, at the far end of long leaf wires, and were up to
# 53 ps after the mean at the slow corner (run p5), against 50 ps at sign-off. Each leaf's late
# port registers get a buffer of the leaf driver's cell at their centroid, fed from the net
# above the leaf, or from the net above that where this brings them nearer the mean.
set port_registers [sidelink_port_registers]
set late [dict create]
dict for {inst_name clock_pin} $port_registers {
  if {[sidelink_port_offset $inst_name] > 25} {
    dict lappend late [[$clock_pin getNet] getName] $clock_pin
  }
}
puts "Clock tree: [dict size $port_registers] port registers, [llength [concat {*}[dict values $late]]] more than 25 ps late on [dict size $late] leaves"
set port_buffers {}
dict for {leaf_name clock_pins} $late {
  set leaf [$block findNet $leaf_name]
  set parent [sidelink_tree_parent $leaf]
  set driver_master {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_master [[$iterm getInst] getMaster]
    }
  }
  if {$parent eq $leaf || $driver_master eq {}} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach clock_pin $clock_pins {
    lassign [[$clock_pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "clkbuf_port_[llength $port_buffers]"
  set buffer [odb::dbInst_create $block $driver_master $name]
  $buffer setLocation [expr {$sum_x / [llength $clock_pins]}] [expr {$sum_y / [llength $clock_pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  lappend port_buffers [list $buffer [lindex $clock_pins 0]]
}
if {[llength $port_buffers]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set moves {}
  foreach entry $port_buffers {
    lassign $entry buffer clock_pin
    set inst_name [[$clock_pin getInst] getName]
    set before [sidelink_port_offset $inst_name]
    set input [$buffer findITerm A]
    set lower [$input getNet]
    set higher [sidelink_tree_parent $lower]
    if {$before > 20 && $higher ne $lower} {
      $input connect $higher
      lappend moves [list $buffer $inst_name $lower $before]
    } else {
      puts [format "Clock tree: %s at %+.1f ps from the mean" [$buffer getName] $before]
    }
  }
  if {[llength $moves]} {
    estimate_parasitics -placement
    set undone 0
    foreach move $moves {
      lassign $move buffer inst_name lower before
      set after [sidelink_port_offset $inst_name]
      if {abs($after) < abs($before)} {
        puts [format "Clock tree: %s moved up, %+.1f to %+.1f ps from the mean" \
          [$buffer getName] $before $after]
      } else {
        [$buffer findITerm A] connect $lower
        incr undone
        puts [format "Clock tree: %s kept, %+.1f ps one level up" [$buffer getName] $after]
      }
    }
    if {$undone} {
      estimate_parasitics -placement
    }
  }
}

# Report the port registers' spread
set offsets {}
dict for {inst_name clock_pin} $port_registers {
  lappend offsets [sidelink_port_offset $inst_name]
}
if {[llength $offsets]} {
  puts [format "Clock tree: port registers from %+.1f to %+.1f ps of the mean at the slow corner" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Save the built tree before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# Repair setup and hold at both corners
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose

# Legalize the repair buffers
detailed_placement
check_placement -verbose
