# Abstract view read-back

source [file join [file dirname [info script]] handoff_readback_common.tcl]
set design $::env(READBACK_DESIGN)
set lef $::env(READBACK_VIEW).lef
set step lef
if {![handoff_readback_file $step $lef]} {
  exit 1
}

# Read the abstract as the top's floorplan does
read_lef $::env(TECH_LEF)
set read_ok [expr {![catch {read_lef $lef} message]}]
set master [expr {$read_ok ? [[ord::get_db] findMaster $design] : "NULL"}]
handoff_readback_check $step [expr {$master ne "NULL"}] \
  "OpenROAD reads macro $design[expr {$read_ok ? "" : ": $message"}]"
if {$master eq "NULL"} {
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
handoff_readback_check $step [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
puts [format "Read-back: outline %.3f x %.3f um" [expr {double($width) / $units}] \
  [expr {double($height) / $units}]]

# Give each port group its edge and layer
# West and east pins use the horizontal M4, north and south pins the vertical M5.
proc expected_edge {port} {
  foreach {pattern edge} {s_axis_re_* west pst_in_data* west pst_out_data* east m_axis_sl_* north} {
    if {[string match $pattern $port]} {
      return $edge
    }
  }
  return south
}
array set edge_layer {west M4 east M4 north M5 south M5}

# Find the edge that a shape sits on
proc shape_edge {box width height} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

# Collect every pin's shapes
set off_edge {}
set off_layer {}
set supply {}
set position {}
set pin_lines {}
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict lappend supply $name [[$box getTechLayer] getName]
    }
    continue
  }
  incr signals
  set expected [expected_edge $name]
  set box [lindex $boxes 0]
  set layer [expr {[llength $boxes] ? [[$box getTechLayer] getName] : "none"}]
  set edge [expr {[llength $boxes] ? [shape_edge $box $width $height] : "none"}]
  if {[llength $boxes] != 1 || $edge ne $expected} {
    lappend off_edge "$name on $edge, [llength $boxes] shapes"
  }
  if {$layer ne $edge_layer($expected)} {
    lappend off_layer "$name on $layer"
  }
  set x [expr {[llength $boxes] ? ([$box xMin] + [$box xMax]) / 2.0 / $units : 0}]
  set y [expr {[llength $boxes] ? ([$box yMin] + [$box yMax]) / 2.0 / $units : 0}]
  dict set position $name [list $edge $layer $x $y]
  lappend pin_lines [format "%-22s %-6s %-5s %-3s %9.3f %9.3f" $name [string tolower [$mterm getIoType]] \
    $edge $layer $x $y]
}

# Check the signal pins' edges and layers
handoff_readback_check $step [expr {$signals > 0 && ![llength $off_edge]}] \
  "$signals signal pins, [llength $off_edge] off their edge[expr {[llength $off_edge] ? ", such as [lindex $off_edge 0]" : ""}]"
handoff_readback_check $step [expr {$signals > 0 && ![llength $off_layer]}] \
  "[llength $off_layer] signal pins off their edge's layer[expr {[llength $off_layer] ? ", such as [lindex $off_layer 0]" : ""}]"

# Check that each pass-through bit leaves at the height at which it enters
set pairs 0
set unpaired {}
dict for {name place} $position {
  if {![regexp {^pst_in_data\[(\d+)\]$} $name -> bit]} {
    continue
  }
  incr pairs
  set partner "pst_out_data\[$bit\]"
  if {![dict exists $position $partner]
      || abs([lindex $place 3] - [lindex [dict get $position $partner] 3]) > 0.001} {
    lappend unpaired $bit
  }
}
handoff_readback_check $step [expr {$pairs > 0 && ![llength $unpaired]}] \
  "$pairs pass-through bits, [llength $unpaired] leave at another height[expr {[llength $unpaired] ? ", such as bit [lindex $unpaired 0]" : ""}]"

# Check the supply pins
foreach name {VDD VSS} {
  set layers [expr {[dict exists $supply $name] ? [lsort -unique [dict get $supply $name]] : {}}]
  set straps [expr {[dict exists $supply $name] ? [llength [dict get $supply $name]] : 0}]
  handoff_readback_check $step [expr {$layers eq {M8 M9}}] \
    "supply $name has $straps straps on [expr {[llength $layers] ? [join $layers { and }] : "no layer"}]"
}

# Check that M1 to M7 are covered and M8 and M9 left to the supply pins
set covered {}
set open_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set covered $layer 1
  }
  dict set open_layers $layer 1
}
set routing {M1 M2 M3 M4 M5 M6 M7}
set uncovered [lmap layer $routing {expr {[dict exists $covered $layer] ? [continue] : $layer}}]
set upper [lmap layer {M8 M9} {expr {[dict exists $open_layers $layer] ? $layer : [continue]}}]
handoff_readback_check $step [expr {![llength $uncovered]}] \
  "obstructions cover the outline on M1 to M7[expr {[llength $uncovered] ? ", not on [join $uncovered {, }]" : ""}]"
handoff_readback_check $step [expr {![llength $upper]}] \
  "no obstruction on M8 or M9[expr {[llength $upper] ? ": found on [join $upper {, }]" : ""}]"

# Write the pin list and the pin map by group
set channel [open $::env(READBACK_OUT)/pins.txt w]
puts $channel [format "%-22s %-6s %-5s %-3s %9s %9s" pin dir edge layer "x um" "y um"]
puts $channel [join [lsort -dictionary $pin_lines] "\n"]
close $channel
set groups {}
dict for {name place} $position {
  set group [regsub {\[\d+\]$} $name ""]
  set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
  lassign $place edge layer x y
  dict lappend groups $group [list $bit $edge $layer [expr {$edge in {west east} ? $y : $x}]]
}
set channel [open $::env(READBACK_OUT)/pin_map.txt w]
dict for {group bits} $groups {
  set bits [lsort -integer -index 0 $bits]
  set along [lmap bit $bits {lindex $bit 3}]
  set edges [lsort -unique [lmap bit $bits {lindex $bit 1}]]
  set layers [lsort -unique [lmap bit $bits {lindex $bit 2}]]
  set order single
  if {[llength $bits] > 1} {
    set order [expr {$along eq [lsort -real $along] ? "rising" :
      ($along eq [lsort -real -decreasing $along] ? "falling" : "mixed")}]
  }
  puts $channel [list $group [llength $bits] [join $edges /] [join $layers /] \
    [format %.3f [tcl::mathfunc::min {*}$along]] [format %.3f [tcl::mathfunc::max {*}$along]] $order]
}
close $channel
puts "Read-back: pin list in $::env(READBACK_OUT)/pins.txt"
exit [expr {$::handoff_readback_failures > 0}]
