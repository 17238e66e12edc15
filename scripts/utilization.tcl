# Outline and utilization

set root [file normalize [file dirname [info script]]/..]
set database $::env(SIDELINK_DB)

# Stop with the verdict
proc utilization_fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

# Read the outline from the specification's floorplan section
set specification $root/doc/specification.rst
if {![file exists $specification]} {
  utilization_fail "no $specification"
}
set channel [open $specification]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -exact $lines Floorplan]
if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
  utilization_fail "no floorplan section in the specification"
}
set floorplan {}
foreach line [lrange $lines $start+2 end] underline [lrange $lines $start+3 end] {
  if {[regexp {^-+$} $underline]} break
  lappend floorplan $line
}
set floorplan [join $floorplan " "]
if {![regexp {rectangle of ([\d.]+):1 with the long axis east-west} $floorplan -> aspect_target]
    || ![regexp {at ([\d.]+)%\s+utilization} $floorplan -> start_target]
    || ![regexp {core sits ([\d.]+) um} $floorplan -> inset_target]
    || ![regexp {gives a die of ([\d.]+) x ([\d.]+) um} $floorplan -> width_target height_target]} {
  utilization_fail "cannot read the aspect, utilization, core inset and die from the floorplan section"
}
puts [format "Utilization: specified die %.3f x %.3f um, %s:1, core %.2f um inside, %s%% at the start" \
  $width_target $height_target $aspect_target $inset_target $start_target]

# Load the design
if {![file exists $database]} {
  utilization_fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Utilization: [file tail $database]"

# Measure the die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
set rectangle [[$block getDieAreaPolygon] isRect]
set insets [lmap edge {xMin yMin xMax yMax} sign {1 1 -1 -1} {
  expr {$sign * ([$core $edge] - [$die $edge]) / double($dbu)}
}]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# Sum the cells by kind
# Fillers and decaps fill the rows after routing, so they stay out of the utilization.
set areas [dict create logic 0.0 taps 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set signals [llength [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {!$signals} {
    set kind fill
  } else {
    set kind logic
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
if {[dict get $areas logic] == 0 || $core_area == 0} {
  utilization_fail "no standard cells or no core"
}
set placed [expr {[dict get $areas logic] + [dict get $areas taps]}]
set utilization [expr {100.0 * ($placed + [dict get $areas macros]) / $core_area}]
set density [expr {100.0 * $placed / ($core_area - [dict get $areas macros])}]

# Print the figures
puts [format "%-36s %12s" item "area (um2)"]
foreach {name kind} {"standard cells" logic taps taps "fillers and decaps" fill macros macros} {
  puts [format "%-36s %12.1f" $name [dict get $areas $kind]]
}
puts [format "%-36s %12.1f" core $core_area]
puts [format "Utilization: die %.3f x %.3f um, %.4f:1, core %s um inside" $die_width $die_height \
  $aspect [join [lmap inset $insets {format %.3f $inset}] " "]]
puts [format "Utilization: cells, taps and macros %.1f%% of the core, cells and taps %.1f%% of the core less the macros" \
  $utilization $density]

# Hold the outline to the specification
# The die is fixed at RTL freeze, so it must equal the specified one to the nanometre.
set problems {}
if {!$rectangle} {
  lappend problems "the die is not a rectangle"
}
if {abs($die_width - $width_target) > 0.0005 || abs($die_height - $height_target) > 0.0005} {
  lappend problems [format "die %.3f x %.3f um, not %.3f x %.3f" $die_width $die_height \
    $width_target $height_target]
}
if {abs($aspect - $aspect_target) > 0.01 || $die_width <= $die_height} {
  lappend problems [format "aspect %.3f:1 with the long axis %s" $aspect \
    [expr {$die_width > $die_height ? "east-west" : "north-south"}]]
}
foreach inset $insets {
  if {abs($inset - $inset_target) > 0.0005} {
    lappend problems [format "core %.3f um inside an edge, not %.2f" $inset $inset_target]
    break
  }
}
if {[llength $problems]} {
  utilization_fail [join $problems ", "]
}
puts [format "PASS utilization: die %.3f x %.3f um at %.3f:1 east-west as specified, utilization %.1f%% (%s%% at the start)" \
  $die_width $die_height $aspect $utilization $start_target]
