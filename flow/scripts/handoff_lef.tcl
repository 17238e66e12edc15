# Abstract view

source [file join [file dirname [info script]] handoff_common.tcl]
set view $::env(HANDOFF_VIEW)
set block [handoff_read_db]
set design [$block getName]

# Write the abstract
# Each layer that the block uses becomes one obstruction over its whole outline, because the
# block's grid and signal routing leave the top no usable tracks there.
puts "Hand-off: writing $view"
write_abstract_lef -bloat_occupied_layers $view
set text [handoff_text $view]

# Check the macro and its outline
set die [$block getDieArea]
set units [$block getDefUnits]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
handoff_check $view [regexp "MACRO $design\\s" $text] "macro $design"
handoff_check $view [regexp {\sCLASS BLOCK\s} $text] "class BLOCK"
set size_found [regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> lef_width lef_height]
handoff_check $view [expr {$size_found && abs($lef_width - $width) < 0.001
  && abs($lef_height - $height) < 0.001}] "size $width by $height um"

# Collect the pins and obstructions
set section ""
set pin_names {}
set shaped {}
set obstructed {}
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set section pin
      set pin [lindex $words 1]
      lappend pin_names $pin
    }
    OBS {
      set section obstruction
    }
    RECT - POLYGON {
      if {$section eq "pin"} {
        dict set shaped $pin 1
      }
    }
    LAYER {
      if {$section eq "obstruction"} {
        dict set obstructed [lindex $words 1] 1
      }
    }
    END {
      if {($section eq "pin" && [lindex $words 1] eq $pin)
          || ($section eq "obstruction" && [llength $words] == 1)} {
        set section ""
      }
    }
  }
}

# Check one pin with a shape for each port
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set missing {}
foreach port $ports {
  if {$port ni $pin_names} {
    lappend missing $port
  }
}
handoff_check $view [expr {![llength $missing] && [llength $pin_names] == [llength $ports]}] \
  "[llength $pin_names] pins for [llength $ports] ports[expr {[llength $missing] ? ", missing [lrange $missing 0 9]" : ""}]"
handoff_check $view [expr {[dict size $shaped] == [llength $pin_names]}] \
  "[dict size $shaped] pins with a shape"

# Check the obstructions
handoff_check $view [expr {[dict size $obstructed] > 0}] \
  "obstructions on [join [dict keys $obstructed] {, }]"
