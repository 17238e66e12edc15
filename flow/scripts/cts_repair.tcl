# Timing repair after the clock tree

set tree_start [clock seconds]
source [file join [file dirname [info script]] clock_roots.tcl]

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

# Find a clock pin's latency at one corner, midway between its early and late arrival
# Sign-off and the port budgets take this latency. The late arrival alone carries the 5% late
# derate and the slow slews, and lies about 30 ps after it at the slow corner.
proc sidelink_latency {pin clock corner} {

  # Ask for one arrival first, since the path iterator alone found none after the tree's edits
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "cts_repair: no $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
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
set ::sidelink_corners $::env(CORNERS)
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_leaves [dict create]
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
  }
  set net [dict get $macro_leaves $key]
  $iterm connect $net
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
set clock_roots_before [sidelink_clock_roots]

# Find the registers that launch or capture a port path
# Sign-off counts every register that an input with a budget reaches, or that reaches such an
# output, the ends of the scan chains included. Clocks, resets and the static test controls
# have no budget.
proc sidelink_port_registers {} {
  set inputs [get_ports -quiet {s_axis_re_* pst_in_data* m_axis_sl_tready ring_in_* ring_node_id* scan_in*}]
  set outputs [get_ports -quiet {s_axis_re_tready pst_out_data* m_axis_sl_t* ring_out_* scan_out*}]
  set registers [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
        || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict set registers [$inst getName] $clock_pin
  }
  return $registers
}

# Measure a clock pin's offset from its clock's mean at every corner
proc sidelink_offsets {pin_name} {
  set pin [get_pins $pin_name]
  set clock [get_property [lindex [get_property $pin clocks] 0] name]
  set offsets {}
  foreach corner $::sidelink_corners {
    if {![dict exists $::sidelink_clock_means $clock $corner]} {
      dict set ::sidelink_clock_means $clock $corner [mean_clock_arrival $clock $corner]
    }
    dict set offsets $corner \
      [expr {[sidelink_latency $pin $clock $corner] - [dict get $::sidelink_clock_means $clock $corner]}]
  }
  return $offsets
}

# Find the largest offset of a group of clock pins over the corners
proc sidelink_group_offset {pin_names} {
  set worst 0.0
  foreach pin_name $pin_names {
    foreach offset [dict values [sidelink_offsets $pin_name]] {
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

# Report the spread of a set of clock pins at each corner
proc sidelink_spread {sinks label} {
  set spread [dict create]
  dict for {pin_name iterm} $sinks {
    dict for {corner offset} [sidelink_offsets $pin_name] {
      dict lappend spread $corner $offset
    }
  }
  dict for {corner offsets} $spread {
    set over 0
    foreach offset $offsets {
      incr over [expr {abs($offset) > $::sidelink_port_limit}]
    }
    puts [format "Clock tree: %s from %+.1f to %+.1f ps of the mean at the %s corner, %d over %.0f ps" \
      $label [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner $over \
      $::sidelink_port_limit]
  }
}

# Find the net one level below a feed net nearest a point, other than the one named
proc sidelink_nearest_child {net x y skip} {
  set best {}
  set best_distance 1e30
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]
        || [string match clkbuf_macro_* [$inst getName]]} {
      continue
    }
    set child [[$inst findITerm Y] getNet]
    if {$child eq "NULL" || [$child getName] eq $skip} {
      continue
    }
    lassign [$inst getLocation] child_x child_y
    set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $child
    }
  }
  return $best
}

# Route again the nets that changed and estimate the parasitics of every route
proc sidelink_reroute {changes} {
  global_route -start_incremental
  uplevel 1 $changes
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set ::sidelink_clock_means [dict create]
}

# Give a group of clock pins a buffer of their leaf driver's cell, fed from a net
proc sidelink_split {driver members feed x y} {
  set block [ord::get_db_block]
  set name "clkbuf_port_$::sidelink_port_buffers"
  incr ::sidelink_port_buffers
  set master [$driver getMaster]
  if {![regexp {^BUF} [$master getName]]} {
    set master $::sidelink_tree_master
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin_name $members {
    [dict get $::sidelink_sinks $pin_name] connect $net
  }
  return $buffer
}

# Take back moves, each a split off group or a buffer fed from another net
proc sidelink_take_back {entries} {
  set block [ord::get_db_block]
  foreach entry $entries {
    lassign $entry kind buffer leaf_name old_feed members
    if {$kind eq "feed"} {
      [$buffer findITerm A] connect $old_feed
      continue
    }
    set net [[$buffer findITerm Y] getNet]
    foreach pin_name $members {
      [dict get $::sidelink_sinks $pin_name] connect [$block findNet $leaf_name]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Bring the port registers and macros to their clock's mean on global routes
# The placement estimate read run p6's port registers at most 46.7 ps from the mean, and
# routing gave 97.3 ps. The router detoured the clock wires to the east strip round the
# congested decoder column and ran the upper tree on M6, which is faster than the estimate's M5.
# Global routes of the same tree gave 93.0 ps. Each round moves every group of port registers or
# macro pins more than the target from the mean at any corner one level up or down the tree,
# routes the changed nets again and keeps the moves that bring the group nearer the mean. Port
# registers that share a leaf with other registers get a buffer of their own at their centroid.
set ::sidelink_port_limit 50.0
set port_target 25.0
set port_rounds 4
set port_sinks [dict create]
dict for {inst_name clock_pin} [sidelink_port_registers] {
  dict set port_sinks $inst_name/CLK $clock_pin
}
set macro_sinks [dict create]
foreach entry $::sidelink_macro_clocks {
  lassign $entry inst_name pin
  dict set macro_sinks $inst_name/$pin [[$block findInst $inst_name] findITerm $pin]
}
set ::sidelink_sinks [dict merge $port_sinks $macro_sinks]
set ::sidelink_clock_means [dict create]
puts "Clock tree: [dict size $port_sinks] port registers, [dict size $macro_sinks] macro clock pins"
sidelink_spread $port_sinks "port registers (placement parasitics)"
sidelink_spread $macro_sinks "macro clock pins (placement parasitics)"
set route_start [clock seconds]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
puts "Clock tree: global route in [expr {[clock seconds] - $route_start}] s"
sidelink_spread $port_sinks "port registers (global routes)"
sidelink_spread $macro_sinks "macro clock pins (global routes)"

# Take the tree's most common buffer for new trunks and for groups under a clock gate
set tree_masters [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
    dict incr tree_masters [[$inst getMaster] getName]
  }
}
set ::sidelink_tree_master [[ord::get_db] findMaster \
  [lindex [lsort -stride 2 -index 1 -integer -decreasing $tree_masters] 0]]

# Edges of the core, for the strips of port registers
set core [$block getCoreArea]
set edge_depth [expr {round(12.0 * $dbu)}]
proc sidelink_edge {x y} {
  lassign $::sidelink_core x_min y_min x_max y_max
  if {$x > $x_max - $::sidelink_edge_depth} {
    return east
  } elseif {$x < $x_min + $::sidelink_edge_depth} {
    return west
  } elseif {$y > $y_max - $::sidelink_edge_depth} {
    return north
  } elseif {$y < $y_min + $::sidelink_edge_depth} {
    return south
  }
  return {}
}
set ::sidelink_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::sidelink_edge_depth $edge_depth

set ::sidelink_port_buffers 0
set trunks [dict create]
set trunk_edges [dict create]
set tried [dict create]
set undo {}
for {set round 1} {$round <= $port_rounds} {incr round} {

  # Group the clock pins by leaf net, and the leaves below each strip's trunk
  set groups [dict create]
  dict for {pin_name iterm} $::sidelink_sinks {
    dict lappend groups [[$iterm getNet] getName] $pin_name
  }
  set trunk_members [dict create]
  set below_trunk [dict create]
  dict for {leaf_name members} $groups {
    set feed [sidelink_buffer_feed [sidelink_net_driver [$block findNet $leaf_name]]]
    if {$feed ne {} && [dict exists $trunks [$feed getName]]} {
      dict lappend trunk_members [$feed getName] {*}$members
      dict set below_trunk $leaf_name 1
    }
  }

  # Find the moves: trunks and leaves off the mean, one level up when late, down when early
  # A group whose last move is being taken back waits a round.
  set waiting [lmap entry $undo {[lindex $entry 1] getName}]
  set moves {}
  set strays [dict create]
  dict for {trunk_net members} $trunk_members {
    set worst [sidelink_group_offset $members]
    set driver [sidelink_net_driver [$block findNet $trunk_net]]
    if {abs($worst) > $port_target && [$driver getName] ni $waiting} {
      lassign [$driver getLocation] trunk_x trunk_y
      lappend moves [list $trunk_net $members $worst 0 {} $trunk_x $trunk_y]
    }
  }
  dict for {leaf_name members} $groups {
    if {[dict exists $below_trunk $leaf_name]} {
      continue
    }
    set worst [sidelink_group_offset $members]
    if {abs($worst) <= $port_target} {
      continue
    }
    set leaf [$block findNet $leaf_name]
    set driver [sidelink_net_driver $leaf]
    if {$driver eq {} || [$driver getName] in $waiting} {
      continue
    }
    set loads 0
    foreach iterm [$leaf getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set shared [expr {$loads > [llength $members]}]
    set sum_x 0
    set sum_y 0
    foreach pin_name $members {
      lassign [[[dict get $::sidelink_sinks $pin_name] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]
    set edge [sidelink_edge $center_x $center_y]
    if {$edge ne {} && [dict exists $port_sinks [lindex $members 0]]} {
      dict lappend strays [list $edge [sidelink_branch_root $leaf]] \
        [list $leaf_name $members $worst $shared $center_x $center_y]
    } else {
      lappend moves [list $leaf_name $members $worst $shared {} $center_x $center_y]
    }
  }

  # Gather the port groups off the mean at one edge under a trunk buffer in the strip
  # Only groups of one branch share a trunk: run p9 hung a lane 0 register under a trunk fed
  # from the decoder's gated clock, and the equivalence check found its next state changed.
  # A feed from the tree's middle to each group of the east strip crossed the congested decoder
  # column on its own, and a fresh global route put the groups 15 to 25 ps later than the
  # incremental one that had chosen their feeds. One trunk buffer at the strip's centroid takes a
  # single wire from the tree and drives the groups' buffers over short wires. It takes the level
  # of its groups' drivers when they are late, and one level below when they are early.
  set new_trunks {}
  dict for {strip entries} $strays {
    set feed_count [dict create]
    set before 0.0
    foreach entry $entries {
      lassign $entry leaf_name members worst
      if {abs($worst) > abs($before)} {
        set before $worst
      }
      set feed [sidelink_buffer_feed [sidelink_net_driver [$block findNet $leaf_name]]]
      if {$feed ne {}} {
        dict incr feed_count [$feed getName]
      }
    }
    if {[llength $entries] < 2 || [dict exists $trunk_edges $strip] || ![dict size $feed_count]} {
      foreach entry $entries {
        lassign $entry leaf_name members worst shared center_x center_y
        lappend moves [list $leaf_name $members $worst $shared {} $center_x $center_y]
      }
      continue
    }
    set tap [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $feed_count] 0]]
    if {$before > 0} {
      set above [sidelink_buffer_feed [sidelink_net_driver $tap]]
      if {$above ne {}} {
        set tap $above
      }
    }
    lappend new_trunks [list $strip $entries $tap $before]
  }

  # Choose each leaf or trunk move's new feed
  set feeds {}
  foreach move $moves {
    lassign $move leaf_name members worst shared feed center_x center_y
    set leaf [$block findNet $leaf_name]
    set current [sidelink_buffer_feed [sidelink_net_driver $leaf]]
    set feed {}
    if {$worst > 0} {
      if {$current ne {}} {
        set feed [sidelink_buffer_feed [sidelink_net_driver $current]]
      }
    } elseif {$shared} {
      set feed $leaf
    } elseif {$current ne {}} {
      set feed [sidelink_nearest_child $current $center_x $center_y $leaf_name]
    }
    if {$feed eq {} || [dict exists $tried "$leaf_name [$feed getName]"]} {
      continue
    }
    dict set tried "$leaf_name [$feed getName]" 1
    lappend feeds [lreplace $move 4 4 $feed]
  }
  puts "Clock tree: round $round, [llength $new_trunks] trunks to build, [llength $feeds] groups to move, [llength $undo] to take back"
  if {![llength $feeds] && ![llength $new_trunks] && ![llength $undo]} {
    break
  }

  # Move the groups, build the trunks and take back the last round's moves that did not help
  set done {}
  sidelink_reroute {
    sidelink_take_back $undo
    foreach move $feeds {
      lassign $move leaf_name members worst shared feed center_x center_y
      set leaf [$block findNet $leaf_name]
      set driver [sidelink_net_driver $leaf]
      if {$shared} {
        set buffer [sidelink_split $driver $members $feed $center_x $center_y]
        lappend done [list split $buffer $leaf_name {} $members $worst]
      } else {
        set old_feed [[$driver findITerm A] getNet]
        [$driver findITerm A] connect $feed
        lappend done [list feed $driver $leaf_name $old_feed $members $worst]
      }
    }
    foreach entry $new_trunks {
      lassign $entry strip strays_at_edge tap before
      set sum_x 0
      set sum_y 0
      set all_members {}
      foreach stray $strays_at_edge {
        lappend all_members {*}[lindex $stray 1]
      }
      foreach pin_name $all_members {
        lassign [[[dict get $::sidelink_sinks $pin_name] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set center_x [expr {$sum_x / [llength $all_members]}]
      set center_y [expr {$sum_y / [llength $all_members]}]
      set name "clkbuf_trunk_[lindex $strip 0]_[dict size $trunk_edges]"
      set trunk [odb::dbInst_create $block $::sidelink_tree_master $name]
      $trunk setLocation $center_x $center_y
      $trunk setPlacementStatus PLACED
      set trunk_net [odb::dbNet_create $block "${name}_net"]
      $trunk_net setSigType CLOCK
      [$trunk findITerm A] connect $tap
      [$trunk findITerm Y] connect $trunk_net
      dict set trunks [$trunk_net getName] 1
      dict set trunk_edges $strip 1
      foreach stray $strays_at_edge {
        lassign $stray leaf_name members worst shared leaf_x leaf_y
        set leaf_driver [sidelink_net_driver [$block findNet $leaf_name]]
        if {$shared} {
          sidelink_split $leaf_driver $members $trunk_net $leaf_x $leaf_y
        } else {
          [$leaf_driver findITerm A] connect $trunk_net
        }
      }
      lappend done [list trunk $trunk {} {} $all_members $before]
    }
  }

  # Keep the moves that brought their group nearer the mean
  set undo {}
  foreach entry $done {
    lassign $entry kind buffer leaf_name old_feed members before
    set after [sidelink_group_offset $members]
    set feed_name [[[$buffer findITerm A] getNet] getName]
    if {$kind eq "trunk"} {
      puts [format "Clock tree: %s fed from %s for %d port registers, %+.1f to %+.1f ps from the mean" \
        [$buffer getName] $feed_name [llength $members] $before $after]
    } elseif {abs($after) < abs($before) - 1.0} {
      puts [format "Clock tree: %s fed from %s, %+.1f to %+.1f ps from the mean" \
        [$buffer getName] $feed_name $before $after]
    } else {
      puts [format "Clock tree: %s taken back, %+.1f ps fed from %s against %+.1f ps" \
        [$buffer getName] $after $feed_name $before]
      lappend undo [lrange $entry 0 4]
    }
  }
}
if {[llength $undo]} {
  sidelink_reroute {
    sidelink_take_back $undo
  }
}
sidelink_spread $port_sinks "port registers (global routes)"
sidelink_spread $macro_sinks "macro clock pins (global routes)"

# Drop the routes, which repair would leave stale
# The global-route stage routes the design again from the start.
foreach net [$block getNets] {
  $net clearGuides
}
estimate_parasitics -placement
puts "Clock tree: port registers and macros set in [expr {[clock seconds] - $tree_start}] s"

# Stop if balancing moved a clock pin to another branch
sidelink_check_clock_roots $clock_roots_before [sidelink_clock_roots] "port and macro balancing"

# Save the built tree before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# Repair setup and hold at both corners
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose

# Legalize the repair buffers
detailed_placement
check_placement -verbose
