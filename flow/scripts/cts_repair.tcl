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
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return $leaf
}

# Hang each macro's clock pin on the net above the nearest leaf of its own branch
# On the leaf itself the macros were clocked 40 to 75 ps after the registers' mean, because the
# pin sits at the macro's far edge, and their inputs then needed hold buffers. One level up
# they are clocked about as early as the registers. A branch with no register left (only
# macros) keeps its original net.
set block [ord::get_db_block]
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
  if {$target ne $root} {
    set target [sidelink_tree_parent $target]
  }
  $iterm connect $target
  puts [format "Clock tree: %s/%s on %s (driver %.1f um away)" $inst_name $pin [$target getName] \
    [expr {$best < 1e29 ? $best / double([$block getDbUnitsPerMicron]) : 0}]]
}

# Read the constraints again on the built tree
# Port delays now count from the registers' mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $::env(SIDELINK_SDC)
estimate_parasitics -placement

# Save the built tree before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# Repair setup and hold at both corners
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose

# Legalize the repair buffers
detailed_placement
check_placement -verbose
