# Timing model of one corner

source [file join [file dirname [info script]] handoff_common.tcl]
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)

# Load one corner only
# With a second corner loaded, the fast model was written with the slow corner's delays.
handoff_read_corner $corner
set block [handoff_read_db]
set design [$block getName]
puts "Hand-off: reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Read the constraints without their driving cells
# write_timing_model keeps a driving cell on the clock port and adds its delay to every arc,
# so set_driving_cell is ignored while the constraints are read. The top applies its own drive.
rename ::set_driving_cell ::handoff_set_driving_cell
set ::handoff_drives_skipped 0
proc ::set_driving_cell {args} {
  incr ::handoff_drives_skipped
}
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
puts "Hand-off: reading $::env(HANDOFF_CONSTRAINTS) in mode $::env(HANDOFF_MODE)"
read_sdc $::env(HANDOFF_CONSTRAINTS)
rename ::set_driving_cell ""
rename ::handoff_set_driving_cell ::set_driving_cell
puts "Hand-off: skipped $::handoff_drives_skipped set_driving_cell commands"
set_propagated_clock [all_clocks]

# Write the model
# write_timing_model sets the constraints' derates aside, so the model carries no OCV margin.
puts "Hand-off: writing $view"
write_timing_model -library_name ${design}_$corner $view

# Close the area attribute
# write_timing_model leaves off the semicolon that Liberty syntax requires there.
set text [handoff_text $view]
if {[regsub {(\n\s*area\s*:\s*[0-9.eE+-]+)\s*\n} $text "\\1;\n" text]} {
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
}

# Collect the arcs of each pin
set pin ""
set related ""
set arcs {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    dict set arcs $pin {}
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;} $line -> name]} {
    set related $name
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    dict lappend arcs $pin [list $related $type]
    set related ""
  }
}

# Check each port's arcs against its clock
set missing {}
set wrong {}
set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  if {![dict exists $arcs $port]} {
    lappend missing $port
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  set expected [lsort [handoff_port_arcs $port $direction]]
  set found [lsort [dict get $arcs $port]]
  if {$found ne $expected} {
    lappend wrong "$port has {$found}, expects {$expected}"
  }
  foreach arc $found {
    dict incr counts [join $arc " "]
  }
}
handoff_check $view [expr {![llength $missing]}] \
  "[dict size $arcs] pins, [llength $missing] signal ports missing[expr {[llength $missing] ? ", such as [lrange $missing 0 4]" : ""}]"
handoff_check $view [expr {![llength $wrong]}] \
  "[llength $wrong] ports with other arcs than their clock's[expr {[llength $wrong] ? ": [lindex $wrong 0]" : ""}]"
foreach arc [lsort [dict keys $counts]] {
  puts "Hand-off: [dict get $counts $arc] arcs $arc"
}
