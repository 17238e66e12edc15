# NACK-only resources ECO global route

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set eco_start [clock seconds]

# Read the placed ECO and release 1.1's final design
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_PLACED)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_BASE_ODB)
set start [[$start_db getChip] getBlock]

# List a net's pins
proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record every start cell's master and place, and every start net's pins
set start_masters [dict create]
set start_places [dict create]
foreach inst [$start getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_connections [dict create]
foreach net [$start getNets] {
  if {![$net isSpecial]} {
    dict set start_connections [$net getName] [eco_pins $net]
  }
}
set reroute_mode [expr {[env_var_exists_and_non_empty ECO_REROUTE] ? $::env(ECO_REROUTE) : "changed"}]
if {$reroute_mode ni {changed all}} {
  error "ECO: ECO_REROUTE must be changed or all, not $reroute_mode"
}

# Read the constraints
# The global router then knows the clock nets, with their layers and rules. Without them it
# found no clock net in run e1 and routed the clock tree again as signals.
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
puts "ECO: [dict size $clock_nets] clock nets"

# Find the cells that are new, moved or of another master
set added 0
set resized {}
set moved_cells {}
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    incr added
    dict set changed_cells $name 1
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    dict set changed_cells $name 1
  } elseif {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved_cells $name
  }
}
if {[llength $moved_cells]} {
  error "ECO: [llength $moved_cells] start cells moved, such as [lrange $moved_cells 0 4]"
}

# Take the cells beside the new ones in their rows
# A new cell can cover the access point of a neighbour's pin whose old wire stays, and the router
# then stops with DRT-1231, so the neighbours' nets are routed again with the changed ones.
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set changed_spans [dict create]
dict for {name flag} $changed_cells {
  set box [[$block findInst $name] getBBox]
  dict lappend changed_spans [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbour_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![dict exists $changed_spans [$box yMin]] || [dict exists $changed_cells $name]
      || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach span [dict get $changed_spans [$box yMin]] {
    lassign $span x_min x_max
    if {[$box xMax] > $x_min && [$box xMin] < $x_max} {
      dict set neighbour_cells $name 1
      break
    }
  }
}

# Find the nets to route
# With "changed", these are the nets whose pins changed and the signal nets that reach a
# neighbouring cell. With "all", every net but the supplies is routed again, the clock nets too,
# as the flow routes them.
set reroute {}
set neighbour_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {$reroute_mode eq "all" || ![dict exists $start_connections $name]
    || [dict get $start_connections $name] ne [eco_pins $net]}]
  if {!$changed && ![dict exists $clock_nets $name]} {
    foreach iterm [$net getITerms] {
      if {[dict exists $neighbour_cells [[$iterm getInst] getName]]} {
        set changed 1
        incr neighbour_nets
        break
      }
    }
  }
  if {$changed} {
    lappend reroute $net
  }
}
puts "ECO: $added cells added, [llength $resized] resized, [llength $reroute] nets to route,\
  $neighbour_nets of them only for [dict size $neighbour_cells] neighbouring cells"

# Take the wires off the nets to route and route them globally
# The global router routes the nets without wires and takes the tracks of the wires that stay
# from its capacity, and the detailed router then keeps those wires. Run e1 used the incremental
# global router instead, whose maze routing had not ended after 10 to 20 minutes, and which
# reroutes no net made before it starts, so it cannot route a placed ECO read from its database.
set file [open $::env(ECO_REROUTED) w]
foreach net $reroute {
  puts $file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
set route_log ""
tee -variable route_log [list log_cmd global_route -congestion_report_file \
  $::env(REPORTS_DIR)/congestion_[file rootname [file tail $::env(ECO_OUTPUT)]].rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose]

# Check that the global routes left no overflow
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)$} $route_log]
if {![llength $totals]} {
  error "ECO: the global router's congestion report was not found"
}
set overflow [lindex $totals end]
if {$overflow > 0} {
  error "ECO: global routing left $overflow overflowing grid cells"
}
puts "ECO: global routes of every net without overflow"

log_cmd write_db $::env(ECO_OUTPUT)
puts "ECO: global route in [expr {[clock seconds] - $eco_start}] s"
