# Placed design checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(FLOW_CHECK_MODE)
set failures 0

# Report one check
proc sidelink_check {name passed detail} {
  upvar #0 failures failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Load the placed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_CHECK_ODB)
set block [ord::get_db_block]
puts "Checking $::env(FLOW_CHECK_ODB) in mode $mode"

# Record every object query in the constraints that matches nothing
set ::sidelink_unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::sidelink_query_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::sidelink_query_COMMAND -quiet {*}$args]
    if {![llength $found]} {
      lappend ::sidelink_unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Read the constraints in the mode under check
if {$mode eq "flow"} {
  set ::env(SDC_MODE) flow
} else {
  set ::SIGNOFF_MODE $mode
}
read_sdc $::env(SIDELINK_SDC)
sidelink_check "constraints match" [expr {![llength $::sidelink_unmatched]}] \
  [expr {[llength $::sidelink_unmatched] ? [join $::sidelink_unmatched "; "] : "every query matched"}]

# Time the placement and list what is left unconstrained
# Shift mode is left out here, because OpenSTA passes no clock through a clock gate whose
# test enable is held at 1.
if {$mode ne "shift"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  foreach {option label} {
    -unconstrained_endpoints "unconstrained endpoints"
    -no_clock "unclocked registers"
    -loops "combinational loops"
  } {
    with_output_to_variable report "check_setup -verbose $option"
    set lines [lmap line [split [string trim $report] "\n"] {
      if {[string trim $line] eq "" || [string match "Warning:*" $line]} continue
      string trim $line
    }]
    sidelink_check $label [expr {![llength $lines]}] \
      [expr {[llength $lines] ? [join [lrange $lines 0 9] ", "] : "none"}]
  }
}

# Hold every macro to a legal place
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  sidelink_check "macro $name" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "[$inst getOrient] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"}]
}
sidelink_check "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros"

# Find every supply pin that the design's own global connections leave open
# Cells that placement added get their supplies from the same rules later in the flow.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
sidelink_check "supply pins connected" [expr {![llength $open_supplies]}] \
  [expr {[llength $open_supplies] ? [join [lrange $open_supplies 0 9] ", "] : "every supply pin on VDD or VSS"}]

# Check that the grid reaches every fixed instance
source $::env(SIDELINK_SCRIPTS)/upper_metal_rc.tcl
foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net -floorplanning} message]
  sidelink_check "grid $net" [expr {$result == 0}] [expr {$result ? $message : "connected"}]
}

# Fail on any miss
puts "Checks in mode $mode: $failures failed"
if {$failures} {
  exit 1
}
