# Parasitics of one corner

source [file join [file dirname [info script]] handoff_common.tcl]
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set block [handoff_read_db]
set design [$block getName]

# Extract the routed nets
# The kit's extraction rules hold a single RC model, so every corner takes model 0 and the
# corners' files carry the same values.
puts "Hand-off: extracting $corner with $::env(RCX_RULES)"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view
set text [handoff_text $view]

# Check the header
handoff_check $view [regexp {^\*SPEF} $text] "SPEF header"
handoff_check $view [regexp "\\n\\*DESIGN\\s+\"$design\"" $text] "design $design"

# Check one net for each routed signal net
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set written [regexp -all {\n\*D_NET\s} $text]
handoff_check $view [expr {$routed > 0 && $written == $routed}] \
  "$written nets with parasitics for $routed routed signal nets"
