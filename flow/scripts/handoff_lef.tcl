# Abstract view

source [file join [file dirname [info script]] handoff_common.tcl]
set view $::env(HANDOFF_VIEW)
set block [handoff_read_db]
set design [$block getName]

# Add the M8 straps to the supply pins
# The grid names only its M9 straps as pins. The M8 straps below carry the same nets through
# the V8 cuts, so the top can meet the mesh on either layer. The database is not saved.
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  dict set supply_boxes $name 0
  set bterm [$block findBTerm $name]
  handoff_check $view [expr {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0}] "supply $name has a pin"
  set bpin [lindex [$bterm getBPins] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      dict incr supply_boxes $name
    }
  }
}
foreach name [dict keys $supply_boxes] {
  puts "Hand-off: $name pin takes [dict get $supply_boxes $name] M8 straps"
}

# Write the abstract
# Each layer that the block uses becomes one obstruction over its whole outline, because the
# block's grid and signal routing leave the top no usable track there. The obstructions on M8
# and M9 and on the implant layers are then dropped, so that M8 and M9 hold only the supply pins.
set full $view.full
puts "Hand-off: writing $view"
write_abstract_lef -bloat_occupied_layers $full
set channel [open $full r]
set lines [split [read $channel] "\n"]
close $channel
file delete $full
set kept {}
set section ""
set skip 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section obstruction
    set skip 0
  } elseif {$section eq "obstruction" && $words eq "END"} {
    set section ""
  } elseif {$section eq "obstruction" && [lindex $words 0] eq "LAYER"} {
    set skip [expr {[lindex $words 1] ni {M1 M2 M3 M4 M5 M6 M7}}]
  }
  if {!($section eq "obstruction" && $skip)} {
    lappend kept $line
  }
}
set channel [open $view w]
puts -nonewline $channel [join $kept "\n"]
close $channel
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
set pin_layers {}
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
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "obstruction"} {
        dict set obstructed $layer 1
      }
    }
    RECT - POLYGON {
      if {$section eq "pin"} {
        dict set pin_layers $pin $layer 1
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
handoff_check $view [expr {[dict size $pin_layers] == [llength $pin_names]}] \
  "[dict size $pin_layers] pins with a shape"

# Check the supply pins and the obstructions
foreach name [dict keys $supply_boxes] {
  set layers [expr {[dict exists $pin_layers $name] ? [lsort [dict keys [dict get $pin_layers $name]]] : {}}]
  handoff_check $view [expr {$layers eq {M8 M9}}] "supply $name on [join $layers { and }]"
}
set layers [dict keys $obstructed]
handoff_check $view [expr {$layers eq {M1 M2 M3 M4 M5 M6 M7}}] "obstructions on [join $layers {, }]"
