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

# Check that it reads back
# The model's own library stays loaded here under the same name, so a fresh session reads it.
set reader "read_liberty $view\nputs \"cells \[llength \[get_lib_cells */$design\]\]\"\n"
catch {exec [info nameofexecutable] -no_init -no_splash -exit << $reader 2>@1} result
handoff_check $view [expr {[regexp -line {^cells 1$} $result] && ![regexp -nocase {error} $result]}] \
  "reads back as library ${design}_$corner with cell $design"

# Collect the pins and arcs
set pin ""
set related ""
set pin_names {}
set clock_pins {}
set arcs {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    lappend pin_names $pin
  } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
    lappend clock_pins $pin
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;} $line -> name]} {
    set related $name
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    dict incr arcs $related,$type
    set related ""
  }
}

# Check one pin for each signal port
set missing {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  if {[$bterm getName] ni $pin_names} {
    lappend missing [$bterm getName]
  }
}
handoff_check $view [expr {![llength $missing]}] \
  "[llength $pin_names] pins for $signal_ports signal ports[expr {[llength $missing] ? ", missing [lrange $missing 0 9]" : ""}]"

# Check each clock's pin and arcs
handoff_check $view [expr {[llength [all_clocks]] > 0}] "[llength [all_clocks]] clocks"
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    handoff_check $view [expr {$name in $clock_pins}] "clock pin $name"
    set counts [lmap type {setup_rising hold_rising rising_edge} {
      expr {[dict exists $arcs $name,$type] ? [dict get $arcs $name,$type] : 0}
    }]
    lassign $counts setup hold output
    handoff_check $view [expr {$setup > 0 && $hold > 0 && $output > 0}] \
      "clock $name arcs: $setup setup, $hold hold, $output clock to output"
  }
}
