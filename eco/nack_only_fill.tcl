# NACK-only resources ECO fill

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set eco_start [clock seconds]

# Read the routed ECO and release 1.1's final design
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ROUTED)
set block [ord::get_db_block]
set db [ord::get_db]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_BASE_ODB)
set start [[$start_db getChip] getBlock]

# Collect the new cells' spans in each row
# Start cells never overlapped release 1.1's fill, and every new cell is one row high.
set spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    error "ECO: fill cell [$inst getName] in the routed design"
  }
  if {[$start findInst [$inst getName]] ne "NULL"} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put back release 1.1's fill cells whose sites stay free
# Only fill cells where a new cell landed give way, as the specification says. A fill cell that
# overlaps no cell keeps its name, master, place and orientation.
set kept 0
set given_way 0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  set free 1
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span x_min x_max
      if {$x_max > [$box xMin] && $x_min < [$box xMax]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr given_way
    continue
  }
  set fill [odb::dbInst_create $block [$db findMaster [$master getName]] [$inst getName]]
  if {$fill eq "NULL"} {
    error "ECO: fill cell [$inst getName] cannot be made again"
  }
  $fill setOrient [$inst getOrient]
  $fill setLocation {*}[$inst getLocation]
  $fill setPlacementStatus [$inst getPlacementStatus]
  incr kept
}
puts "ECO: $kept of release 1.1's fill cells kept, $given_way gave way to new cells"

# Fill the gaps that are left
log_cmd filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect

# List the start cells that the ECO removed, resized or clocked anew
# The fill cells that gave way are found by comparing with the start design.
proc eco_read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  return $lines
}
set removed [dict create]
foreach name [eco_read_lines $::env(ECO_REMOVED)] {
  dict set removed $name 1
}
set groups [dict create removed {} fill {} resized {} flop {}]
foreach inst [$start getInsts] {
  set name [$inst getName]
  set other [$block findInst $name]
  if {[dict exists $removed $name]} {
    dict lappend groups removed $name
  } elseif {$other eq "NULL"} {
    dict lappend groups fill $name
  } elseif {[[$inst getMaster] getName] ne [[$other getMaster] getName]} {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict lappend groups fill $name
    } else {
      dict lappend groups resized $name
    }
  }
}
foreach inst [$block getInsts] {
  if {[$start findInst [$inst getName]] eq "NULL" && [[$inst getMaster] isSequential]} {
    dict lappend groups flop [$inst getName]
  }
}
set file [open $::env(ECO_EXCEPT) w]
dict for {group names} $groups {
  foreach name [lsort $names] {
    puts $file "$group\t$name"
  }
}
close $file
puts "ECO: except list of [llength [dict get $groups removed]] removed cells,\
  [llength [dict get $groups fill]] fill cells, [llength [dict get $groups resized]] resized\
  cells and [llength [dict get $groups flop]] new flops in $::env(ECO_EXCEPT)"
set nets_rerouted [llength [eco_read_lines $::env(ECO_REROUTED)]]
puts "ECO: $nets_rerouted nets rerouted"

log_cmd write_db $::env(ECO_OUTPUT)
puts "ECO: done in [expr {[clock seconds] - $eco_start}] s"
