# Constraints for the final netlist

source [file join [file dirname [info script]] handoff_common.tcl]
set view $::env(HANDOFF_VIEW)

# Load both corners with their parasitics
# Port delays refer to the register nearest the mean clock arrival at every corner loaded.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
set block [handoff_read_db]
foreach corner $::env(HANDOFF_CORNERS) spef $::env(HANDOFF_SPEFS) {
  puts "Hand-off: reading $spef for $corner"
  read_spef -corner $corner $spef
}

# Read the constraints on the built tree
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
puts "Hand-off: reading $::env(HANDOFF_CONSTRAINTS) in mode $::env(HANDOFF_MODE)"
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Write them out resolved
puts "Hand-off: writing $view"
write_sdc -no_timestamp $view
set text [handoff_text $view]

# Check the clocks and port delays
set clocks [llength [all_clocks]]
set written [regexp -all {(^|\n)create_clock\s} $text]
handoff_check $view [expr {$clocks > 0 && $written == $clocks}] "$written clocks of $clocks"
set inputs [llength [all_inputs -no_clocks]]
set input_delays [regexp -all {(^|\n)set_input_delay\s} $text]
handoff_check $view [expr {$inputs == 0 || $input_delays > 0}] \
  "$input_delays input delays for $inputs inputs"
set outputs [llength [all_outputs]]
set output_delays [regexp -all {(^|\n)set_output_delay\s} $text]
handoff_check $view [expr {$outputs == 0 || $output_delays > 0}] \
  "$output_delays output delays for $outputs outputs"

# Check that they read with the plain netlist
# A fresh OpenSTA session reads them as an integrator does, so every name must match the netlist.
set reader [lmap file $::env([string toupper [lindex $::env(HANDOFF_CORNERS) 0]]_LIB_FILES) {
  list read_liberty $file
}]
lappend reader [list read_verilog $::env(HANDOFF_NETLIST)] [list link_design [$block getName]] \
  [list read_sdc $view] {puts "clocks [llength [all_clocks]]"}
set sta [auto_execok sta]
handoff_check $view [expr {$sta ne ""}] "OpenSTA at [expr {$sta ne "" ? $sta : "none"}]"
catch {exec {*}$sta -no_splash -exit << [join $reader "\n"] 2>@1} result
set problems [regexp -all -inline -line -nocase "^\\\[?(error.*|warning.*([file tail $view]|not found).*)$" $result]
handoff_check $view [expr {[regexp -line "^clocks $clocks$" $result] && ![llength $problems]}] \
  "reads with [file tail $::env(HANDOFF_NETLIST)][expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
