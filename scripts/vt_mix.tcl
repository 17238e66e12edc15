# Threshold voltage mix

set label [expr {[info exists ::env(SIDELINK_LABEL)] ? $::env(SIDELINK_LABEL) : ""}]
set database $::env(SIDELINK_DB)

# Stop with the verdict
proc vt_fail {message} {
  puts "FAIL vt mix: $message"
  exit 1
}

# Load the design
if {![file exists $database]} {
  vt_fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
puts "Vt mix: [file tail $database][expr {$label ne "" ? " ($label)" : ""}]"

# Count the placed standard cells by flavour
# The mix is counted over the netlist's cells, tie cells included. Taps, fillers and decaps
# carry no signal, stay out of the netlist and are counted apart, because the fillers alone
# would shift the shares after routing.
set flavours {SL SLVT L LVT R RVT}
set netlist_cells [dict create SLVT 0 LVT 0 RVT 0]
set physical_cells [dict create SLVT 0 LVT 0 RVT 0]
set unparsed {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    lappend unparsed [$master getName]
    continue
  }
  set flavour [dict get $flavours $suffix]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    dict incr netlist_cells $flavour
  } else {
    dict incr physical_cells $flavour
  }
}
if {[llength $unparsed]} {
  vt_fail "[llength $unparsed] cells of no known flavour, such as [lindex [lsort -unique $unparsed] 0]"
}
if {$unplaced} {
  vt_fail "$unplaced standard cells are not placed"
}
set total [tcl::mathop::+ {*}[dict values $netlist_cells]]
set physical [tcl::mathop::+ {*}[dict values $physical_cells]]
if {!$total} {
  vt_fail "no standard cells"
}

# Print the table
set shares {}
puts "Vt mix: counted over the netlist's cells with the tie cells, without taps, fillers and decaps"
puts [format "%-8s %10s %8s %16s" flavour cells share "taps and fill"]
foreach flavour {SLVT LVT RVT} {
  set count [dict get $netlist_cells $flavour]
  dict set shares $flavour [expr {100.0 * $count / $total}]
  puts [format "%-8s %10d %7.1f%% %16d" $flavour $count [dict get $shares $flavour] \
    [dict get $physical_cells $flavour]]
}
puts [format "%-8s %10d %7.1f%% %16d" total $total 100.0 $physical]

# Judge against the specification's limits
set slvt [dict get $shares SLVT]
set rvt [dict get $shares RVT]
set summary [format "SLVT %.1f%% (at most 28%%), RVT %.1f%% (at least 35%%) of %d cells%s" \
  $slvt $rvt $total [expr {$label ne "" ? ", $label" : ""}]]
if {$slvt <= 28.0 && $rvt >= 35.0} {
  puts "PASS vt mix: $summary"
} else {
  vt_fail $summary
}
