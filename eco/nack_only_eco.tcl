# NACK-only resources ECO

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set eco_start [clock seconds]

# Registers whose next-state logic the ECO changes
# Added registers are found as the registers of the patched netlist that release 1.1's netlist
# lacks.
set changed_patterns {
  {^decision/psfch_decisions\[\d+\]}
  {^ring/ring_out_data\[12\]}
}

# Name an object without the escapes of bus-like names
proc eco_plain {name} {
  string map {\\ {}} $name
}

# Find the cell or port that drives a net
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# Tell whether a master ends a cone
proc eco_is_boundary {master} {
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}
}

# Read the design and the netlist of the patched RTL
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(ECO_NETLIST_ODB)
set netlist [[$netlist_db getChip] getBlock]
set start_netlist_db [odb::dbDatabase_create]
odb::read_db $start_netlist_db $::env(ECO_BASE_NETLIST_ODB)
set start_netlist [[$start_netlist_db getChip] getBlock]
puts "ECO: [llength [$block getInsts]] cells in the design, [llength [$netlist getInsts]] in the\
  patched netlist"

# Record every start cell's master
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Take the fill cells out
log_cmd remove_fillers

# Find the added and changed registers
# Registers that the flow removed from release 1.1 (constant or unread bits) stay out.
set added_flops {}
set changed_flops {}
set dropped 0
foreach inst [$netlist getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  if {[$start_netlist findInst $name] eq "NULL"} {
    lappend added_flops $inst
    continue
  }
  if {[$block findInst $name] eq "NULL"} {
    incr dropped
    continue
  }
  foreach pattern $changed_patterns {
    if {[regexp $pattern [eco_plain $name]]} {
      lappend changed_flops $inst
      break
    }
  }
}
puts "ECO: [llength $added_flops] registers added, [llength $changed_flops] changed, $dropped\
  that the flow had removed left out"
if {![llength $added_flops] || ![llength $changed_flops]} {
  error "ECO: the patched netlist adds or changes no register"
}

# Collect the fan-in cones of those registers in the netlist
# A cone ends at registers, macros, clock gates and ports. Every net has a driver, since
# synthesis maps constants to tie cells.
set cone_cells [dict create]
set boundary_nets [dict create]
set pending {}
foreach flop [concat $added_flops $changed_flops] {
  lappend pending [[$flop findITerm D] getNet]
}
set visited [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set driver [eco_driver $net]
  if {![llength $driver]} {
    error "ECO: net [$net getName] of the patched netlist has no driver"
  }
  lassign $driver kind term
  if {$kind eq "port"} {
    dict set boundary_nets [$net getName] [list port [$term getName]]
    continue
  }
  set inst [$term getInst]
  if {[eco_is_boundary [$inst getMaster]]} {
    dict set boundary_nets [$net getName] [list pin [$inst getName] [[$term getMTerm] getName]]
    continue
  }
  dict set cone_cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "ECO: [dict size $cone_cells] cone cells, [dict size $boundary_nets] cone inputs"

# Check that the added registers feed only the cones and the changed registers
set target_names [dict create]
foreach flop [concat $added_flops $changed_flops] {
  dict set target_names [$flop getName] 1
}
foreach flop $added_flops {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![dict exists $cone_cells $load] && ![dict exists $target_names $load]} {
      error "ECO: added register [$flop getName] feeds $load, whose register is not in the change"
    }
  }
  if {[$net getBTermCount]} {
    error "ECO: added register [$flop getName] drives a port"
  }
}

# Create the added registers as scan flops
# The swap after the floorplan gives every flop its SDFH twin of the same drive and flavour.
set created_flops {}
foreach flop $added_flops {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    error "ECO: added register [$flop getName] is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [$flop getName]]
  lappend created_flops $inst
}

# Map the cone inputs to the design's nets
# A register output or macro pin maps to the same pin of the same cell in the design. An added
# register's output gets a new net.
set net_map [dict create]
proc eco_new_net {name} {
  set net [odb::dbNet_create $::block "eco1_[eco_plain $name]"]
  if {$net eq "NULL"} {
    error "ECO: net eco1_[eco_plain $name] exists already"
  }
  return $net
}
foreach inst $created_flops {
  set output [[[$netlist findInst [$inst getName]] findITerm QN] getNet]
  if {$output ne "NULL"} {
    set net [eco_new_net [$output getName]]
    [$inst findITerm QN] connect $net
    dict set net_map [$output getName] $net
  }
}
dict for {name source} $boundary_nets {
  if {[dict exists $net_map $name]} continue
  if {[lindex $source 0] eq "port"} {
    set bterm [$block findBTerm [lindex $source 1]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO: port [lindex $source 1] missing from the design"
    }
    dict set net_map $name [$bterm getNet]
    continue
  }
  lassign $source kind inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: cone input $inst_name/$pin is missing from the design"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net "$inst_name/$pin"]
    $iterm connect $net
  }
  dict set net_map $name $net
}

# Copy the cone cells with their own nets
set added_cells [dict create]
dict for {name source} $cone_cells {
  set master [$db findMaster [[$source getMaster] getName]]
  if {$master eq "NULL"} {
    error "ECO: no master [[$source getMaster] getName] in the design's libraries"
  }
  set inst [odb::dbInst_create $block $master "eco1_[eco_plain $name]"]
  if {$inst eq "NULL"} {
    error "ECO: cell eco1_[eco_plain $name] exists already"
  }
  dict set added_cells [$inst getName] $source
  foreach iterm [$source getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {![dict exists $net_map [$net getName]]} {
      dict set net_map [$net getName] [eco_new_net [$net getName]]
    }
  }
}
dict for {name source} $added_cells {
  set inst [$block findInst $name]
  foreach iterm [$source getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $net_map [$net getName]]} {
      error "ECO: net [$net getName] of cell [[$iterm getInst] getName] is not mapped"
    }
    [$inst findITerm [[$iterm getMTerm] getName]] connect [dict get $net_map [$net getName]]
  }
}

# Connect the registers to their new cones
set old_nets {}
foreach flop [concat $added_flops $changed_flops] {
  set inst [$block findInst [$flop getName]]
  set source [[$flop findITerm D] getNet]
  set iterm [$inst findITerm D]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [dict get $net_map [$source getName]]
}

# Remove the old cones' cells that drive nothing now
set removed_cells {}
while {[llength $old_nets]} {
  set net [lindex $old_nets end]
  set old_nets [lrange $old_nets 0 end-1]
  if {[$net getBTermCount]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL" || [eco_is_boundary [$driver getMaster]]} continue
  if {[llength [lsearch -all -inline [lmap iterm [$driver getITerms] {$iterm isOutputSignal}] 1]] > 1} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "ECO: [dict size $added_cells] cone cells and [llength $created_flops] registers added,\
  [llength $removed_cells] old cone cells removed"

# Place each new cell at the middle of the cells that it connects to
# Start cells stay where they are. New cells take the mean place of their placed neighbours,
# repeated so that places spread from the cone's inputs and outputs into its middle. Nets with
# more than 24 pins (resets, scan enable) say nothing about a cell's place.
set new_insts [concat $created_flops [lmap name [dict keys $added_cells] {$block findInst $name}]]
set neighbours [dict create]
foreach inst $new_insts {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getITermCount] > 24} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $inst $list
}
set places [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
  set next [dict create]
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $start_masters [$other getName]]} {
        lassign [$other getLocation] x y
      } elseif {[dict exists $places $other]} {
        lassign [dict get $places $other] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set next $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
  set places $next
}
set unplaced 0
foreach inst $new_insts {
  if {![dict exists $places $inst]} {
    incr unplaced
    continue
  }
  $inst setLocation {*}[dict get $places $inst]
  $inst setPlacementStatus PLACED
}
if {$unplaced} {
  error "ECO: $unplaced new cells connect to no placed cell"
}

# Lock every start cell
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Place the new cells by density from their neighbours' mean
# The global placer moves only the new cells and counts the locked ones as obstacles, so the new
# logic takes the free sites near its inputs and outputs up to the flow's placement density.
# Placed at the mean alone, the 4,686 cells crowded about 30 x 30 um north of the decision unit
# and global routing overflowed over 2,300 grid cells there, and spread to three times that
# distance about its middle they made the wire 21% longer than release 1.1's.
set placement_arguments [list -skip_initial_place -density $::env(PLACE_DENSITY)]
append_env_var placement_arguments CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_left 1
append_env_var placement_arguments CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_right 1

# Take the fences off for the global placer
# Their groups hold only locked flops, and the placer diverges (GPL-0304) on a region without a
# movable cell. The legalizer keeps the new cells out of them once they are back.
set fences {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set groups {}
  foreach group [$region getGroups] {
    lappend groups [list [$group getName] [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  lappend fences [list [$region getName] [$region getRegionType] $boxes $groups]
  odb::dbRegion_destroy $region
}
log_cmd global_placement {*}$placement_arguments
foreach fence $fences {
  lassign $fence name type boxes groups
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach entry $groups {
    lassign $entry group_name insts
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $insts {
      $group addInst $inst
    }
  }
}
puts "ECO: [llength $fences] fences taken off for global placement and set again"

# Legalize the new cells with every start cell locked
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set global_places [dict create]
foreach inst $new_insts {
  dict set global_places $inst [$inst getLocation]
}
log_cmd detailed_placement
set displacement 0.0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $global_places $inst] x0 y0
  set displacement [expr {max($displacement, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "ECO: %d new cells legalized, largest move %.1f um" [llength $new_insts] \
  [expr {$displacement / [$block getDbUnitsPerMicron]}]]

# Clock each new flop from the clock net of the nearest scan flop on its clock branch
# The branch is told by the flop's clock net in the netlist, which is the clock port's or a
# clock gate's output. The new flop takes that flop's scan enable net too, a leaf of the scan
# enable's buffer tree.
set clock_members [dict create]
foreach inst [$netlist getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set placed [$block findInst [$inst getName]]
  if {$clock eq "NULL" || $placed eq "NULL" || ![dict exists $start_masters [$inst getName]]} continue
  if {![string match SDFH* [[$placed getMaster] getName]]} continue
  dict lappend clock_members [$clock getName] $placed
}
proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
# Find the nearest of some cells
proc eco_nearest {inst candidates} {
  set best NULL
  set best_distance 0
  foreach other $candidates {
    set distance [eco_distance $inst $other]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Order candidates by distance from a cell
proc eco_by_distance {inst candidates} {
  set pairs [lmap other $candidates {list [eco_distance $inst $other] $other}]
  return [lmap pair [lsort -integer -index 0 $pairs] {lindex $pair 1}]
}

# Join the nearest flop whose clock leaf and scan enable net take few new loads
# Run e2 joined each new flop to its nearest flop's nets, and one scan enable leaf gained so
# many loads that its slew reached 563 ps against the limit of 320 ps. Each leaf net now takes
# at most two new flops.
set leaf_limit 2
set added_loads [dict create]
set flop_branch [dict create]
foreach inst $created_flops {
  set clock [[[$netlist findInst [$inst getName]] findITerm CLK] getNet]
  if {$clock eq "NULL" || ![dict exists $clock_members [$clock getName]]} {
    error "ECO: no start flop shares the clock of [$inst getName]"
  }
  set chosen NULL
  foreach other [eco_by_distance $inst [dict get $clock_members [$clock getName]]] {
    set clock_net [[$other findITerm CLK] getNet]
    set enable_net [[$other findITerm SE] getNet]
    set free 1
    foreach net [list $clock_net $enable_net] {
      if {[dict exists $added_loads $net] && [dict get $added_loads $net] >= $leaf_limit} {
        set free 0
      }
    }
    if {$free} {
      set chosen $other
      break
    }
  }
  if {$chosen eq "NULL"} {
    error "ECO: no leaf of the clock of [$inst getName] takes another flop"
  }
  foreach pin {CLK SE} {
    set net [[$chosen findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict incr added_loads $net
  }
  dict set flop_branch $inst [$clock getName]
}
puts "ECO: [llength $created_flops] new flops clocked from their nearest neighbours' leaves,\
  [dict size $added_loads] leaf nets with at most $leaf_limit new flops each"

# Trace the scan chains from their inputs
# A chain runs from scan_in through buffers and inverters to each flop's SI, and from the last
# flop's QN to scan_out. For each chain the stage keeps its flops in order and the pin or port
# that leads to scan_out.
proc eco_scan_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $iterm]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach next [eco_scan_next [[$inst getFirstOutput] getNet]] {
        lappend found [list [lindex $next 0] [lindex $next 1] $iterm]
      }
    }
  }
  return $found
}
proc eco_trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [eco_scan_next $net]
    if {[llength $next] != 1} {
      error "ECO: chain $index branches or breaks after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind object sink
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        error "ECO: chain $index ends at [$object getName]"
      }
      return [list $flops $sink]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}
set chains {}
set out_sinks {}
for {set index 0} {$index < 16} {incr index} {
  lassign [eco_trace_chain $index] flops sink
  lappend chains $flops
  lappend out_sinks $sink
}
puts "ECO: chains of [join [lmap flops $chains {llength $flops}] {, }] flops before the splices"

# Move a scan pin or port to another net
proc eco_move_sink {sink net} {
  $sink disconnect
  $sink connect $net
}
proc eco_si_net {inst} {
  [$inst findITerm SI] getNet
}
proc eco_qn_net {inst} {
  [$inst findITerm QN] getNet
}
proc eco_first_stage {inst} {
  string match "*first_stage*" [$inst getName]
}

# Splice each new flop ahead of the nearest chained flop of its own clock branch
# The new flop takes the scan input net of that flop, with any buffers on it, and feeds that
# flop's scan input from its own output. Ring flops go into chain 15, core flops into chains
# 0 to 14.
set chain_of [dict create]
set index 0
foreach flops $chains {
  foreach inst $flops {
    dict set chain_of $inst $index
  }
  incr index
}
foreach inst $created_flops {
  set branch [dict get $flop_branch $inst]
  set candidates {}
  foreach other [dict get $clock_members $branch] {
    if {![dict exists $chain_of $other]} continue
    set chain [dict get $chain_of $other]
    set position [lsearch -exact [lindex $chains $chain] $other]
    if {$position > 0 && [eco_first_stage [lindex $chains $chain [expr {$position - 1}]]]} continue
    lappend candidates $other
  }
  set successor [eco_nearest $inst $candidates]
  if {$successor eq "NULL"} {
    error "ECO: no chained flop shares the clock branch of [$inst getName]"
  }
  set chain [dict get $chain_of $successor]
  set net [eco_si_net $successor]
  [$inst findITerm SI] connect $net
  eco_move_sink [$successor findITerm SI] [eco_qn_net $inst]
  set flops [lindex $chains $chain]
  set position [lsearch -exact $flops $successor]
  lset chains $chain [linsert $flops $position $inst]
  dict set chain_of $inst $chain
}
puts "ECO: chains of [join [lmap flops $chains {llength $flops}] {, }] flops after the splices"

# Balance the core chains across the boundaries between neighbouring stripes
# A chain's last flops move to the head of the next chain, or the next chain's first flops to
# the end of this one, so that every core chain ends within one flop of its share. The move
# rewires three scan pins and leaves every buffer where it is.
set total 0
foreach flops [lrange $chains 0 14] {
  incr total [llength $flops]
}
set moved 0
for {set index 0} {$index < 14} {incr index} {
  set target 0
  set actual 0
  for {set chain 0} {$chain <= $index} {incr chain} {
    incr target [expr {($chain + 1) * $total / 15 - $chain * $total / 15}]
    incr actual [llength [lindex $chains $chain]]
  }
  set count [expr {$actual - $target}]
  set this [lindex $chains $index]
  set next [lindex $chains [expr {$index + 1}]]
  set sink [lindex $out_sinks $index]

  # Keep a synchronizer's first stage off the end of a chain
  while {$count != 0} {
    if {$count > 0} {
      set last [lindex $this end-$count]
    } else {
      set last [lindex $next [expr {-$count - 1}]]
    }
    if {![eco_first_stage $last]} break
    incr count [expr {$count > 0 ? -1 : 1}]
  }
  if {$count > 0} {
    # Move the tail of this chain to the head of the next
    set tail [lrange $this end-[expr {$count - 1}] end]
    set keep [lrange $this 0 end-$count]
    set head [lindex $next 0]
    set tail_si [eco_si_net [lindex $tail 0]]
    eco_move_sink [[lindex $tail 0] findITerm SI] [eco_si_net $head]
    eco_move_sink [$head findITerm SI] [eco_qn_net [lindex $tail end]]
    eco_move_sink $sink $tail_si
    lset chains $index $keep
    lset chains [expr {$index + 1}] [concat $tail $next]
  } elseif {$count < 0} {
    # Move the head of the next chain to the end of this one
    set head [lrange $next 0 [expr {-$count - 1}]]
    set rest [lrange $next [expr {-$count}] end]
    set last [lindex $this end]
    set rest_si [eco_si_net [lindex $rest 0]]
    eco_move_sink [[lindex $rest 0] findITerm SI] [eco_si_net [lindex $head 0]]
    eco_move_sink [[lindex $head 0] findITerm SI] [eco_qn_net $last]
    eco_move_sink $sink $rest_si
    lset chains $index [concat $this $head]
    lset chains [expr {$index + 1}] $rest
  }
  incr moved [expr {abs($count)}]
}
for {set index 0} {$index < 16} {incr index} {
  lassign [eco_trace_chain $index] flops sink
  if {$flops ne [lindex $chains $index]} {
    error "ECO: chain $index does not trace as rewired"
  }
}
puts "ECO: $moved flops moved between core chains, chains of\
  [join [lmap flops $chains {llength $flops}] {, }] flops"

# Release the start cells
# Timing is judged on the routed and extracted result. The new logic sits beside the cells that
# it connects to, so it is routed without repair first.
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Write the placed design and the old cones' cells
set file [open $::env(ECO_REMOVED) w]
foreach name [lsort $removed_cells] {
  puts $file $name
}
close $file
log_cmd write_db $::env(ECO_PLACED)
puts "ECO: placed in [expr {[clock seconds] - $eco_start}] s"
