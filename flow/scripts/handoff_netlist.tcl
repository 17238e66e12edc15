# Final netlist

source [file join [file dirname [info script]] handoff_common.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
set view $::env(HANDOFF_VIEW)
set power_pins $::env(HANDOFF_POWER_PINS)
handoff_read_corner slow
set block [handoff_read_db]
set design [$block getName]

# Write the netlist
# The plain netlist leaves out fill, taps and other cells without a function, as the flow's own
# netlist does. The one with supply pins keeps every cell.
puts "Hand-off: writing $view"
if {$power_pins} {
  set removed {}
  write_verilog -include_pwr_gnd $view
} else {
  set removed [find_physical_only_masters]
  write_verilog -remove_cells $removed $view
}
set text [handoff_text $view]

# Check the module
handoff_check $view [regexp "(^|\\n)module\\s+$design\\s*\\(" $text] "module $design"
handoff_check $view [regexp {\nendmodule\s*$} $text] "module ends"

# Check one instance for each cell kept
set masters {}
set expected 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  dict set masters $master 1
  if {$master ni $removed} {
    incr expected
  }
}
set written 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master] && [dict exists $masters $master]} {
    incr written
  }
}
handoff_check $view [expr {$expected > 0 && $written == $expected}] \
  "$written instances for $expected cells"

# Check the supplies
if {$power_pins} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set name [$net getName]
      handoff_check $view [regexp "\\.\[A-Za-z0-9_\]+\\($name\\)" $text] "supply $name connected"
    }
  }
}
