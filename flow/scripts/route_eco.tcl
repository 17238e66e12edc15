# Post-route timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set eco_start [clock seconds]

# Extract a saved design and annotate every corner with its parasitics
# Extraction runs in a session of its own, because it rewrites the wires in an order that the
# detailed router then misreads (DRT-0206 on nets that were never touched). The rules hold one
# model. The SPEF is read with -corner for each corner, since a single read leaves fast-corner
# hold a few ps off.
proc route_eco_extract {odb spef} {
  file delete $spef
  set commands [join [list \
    [list read_db $odb] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $spef]] "\n"]
  puts "Route ECO: extracting $odb"
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) /dev/stdin \
    << $commands >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Report setup and hold at every corner
proc route_eco_figures {title} {
  puts "$title (ps)"
  puts [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set row [list \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner {*}$row]
    dict set figures $corner $row
  }
  return $figures
}

# Count the slew and capacitance misses over every corner
proc route_eco_electrical {title} {
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [format "%s: %d slew and %d capacitance misses" $title {*}$counts]
  return $counts
}

# List the nets with a slew or capacitance miss at any corner
proc route_eco_miss_nets {} {
  set nets [dict create]
  foreach corner $::env(CORNERS) {
    tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators \
      -max_count 1000000 -no_line_splits -corner $corner]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [$pin net]
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net ne "" && $net ne "NULL"} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return [dict values $nets]
}

# Tell whether a round lost ground
# Only the negative part of each slack counts. A check that was met and stays met is no loss.
proc route_eco_losses {before electrical_before after electrical_after} {
  set losses {}
  set labels {"setup WNS" "setup TNS" "hold WNS" "hold TNS"}
  foreach corner $::env(CORNERS) {
    foreach label $labels old [dict get $before $corner] new [dict get $after $corner] {
      if {min($new, 0.0) < min($old, 0.0) - 0.05} {
        lappend losses [format "%s %s %.1f to %.1f ps" $corner $label $old $new]
      }
    }
  }
  foreach label {"slew misses" "capacitance misses"} old $electrical_before new $electrical_after {
    if {$new > $old} {
      lappend losses "$label $old to $new"
    }
  }
  return $losses
}

# List the nets with misses that the repair left as they were
# Such a net keeps its pins and its drivers' masters, so its misses stay after routing.
proc route_eco_untouched {snapshot} {
  set untouched {}
  dict for {name state} $snapshot {
    set net [$::block findNet $name]
    if {$net ne "NULL" && $state eq [route_eco_state $net]} {
      lappend untouched $name
    }
  }
  return $untouched
}

# List a net's pins and its drivers' masters
proc route_eco_state {net} {
  set masters {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend masters [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
    }
  }
  return [list [route_eco_pins $net] $masters]
}

# List the pins of a net
proc route_eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Tell whether two masters have the same outline and pin shapes
# A swap between threshold-voltage flavours keeps the layout. The cell then stays in place and
# its wires stay valid.
proc route_eco_same_layout {old new} {
  if {$old eq $new} {
    return 1
  }
  set shapes {}
  foreach name [list $old $new] {
    set master [[ord::get_db] findMaster $name]
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend shapes [lsort $shape]
  }
  return [string equal {*}$shapes]
}

# Destroy the wires of some nets
proc route_eco_unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Destroy the wires of every net but the supplies
proc route_eco_unroute_all {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  route_eco_unroute $nets
  puts "Route ECO: the wires of all [llength $nets] nets removed, their global routes kept as\
    guides"
}

# Keep a failed result for inspection and stop
proc route_eco_fail {output reason} {
  set failed "[file rootname $output]-failed.odb"
  write_db $failed
  file delete $output
  error "Route ECO: $reason (design written to $failed)"
}

# Resolve the file names
# Relative names count from the results folder, as the stage files do.
set input [file join $::env(RESULTS_DIR) $::env(ROUTE_ECO_INPUT)]
set output [file join $::env(RESULTS_DIR) $::env(ROUTE_ECO_OUTPUT)]
set stem [file rootname $output]
if {![env_var_exists_and_non_empty CORNERS]} {
  error "Route ECO: CORNERS is empty, and both corners must be timed"
}

# Read the routed design at every corner with its parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input
set block [ord::get_db_block]
route_eco_extract $input $stem-before.spef

# Read the constraints on the built tree
# The SDC derives the port delays from the tree's clock arrivals when it is told that the tree
# is built, so it is read once the routed parasitics are in place. The delays then stay fixed
# through the ECO.
set ::clock_tree_built 1
log_cmd read_sdc $::env(ROUTE_ECO_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Time the routed design
set before [route_eco_figures "Timing before the ECO"]
set electrical_before [route_eco_electrical "Before the ECO"]

# Stop here when both corners meet timing and no slew or capacitance limit is missed
set clean [expr {[lindex $electrical_before 0] == 0 && [lindex $electrical_before 1] == 0}]
dict for {corner row} $before {
  lassign $row setup_wns setup_tns hold_wns hold_tns
  if {$setup_wns < 0 || $hold_wns < 0} {
    set clean 0
  }
}
if {$clean} {
  puts "Route ECO: timing and the electrical limits are met, and the design is written unchanged"
  file copy -force $input $output
  file copy -force $stem-before.spef $stem-after.spef
  exit
}

# Swap threshold voltages on the routed wires
# A swap between flavours keeps every cell's outline and pins, so the wires and the extracted
# parasitics stay valid and nothing is routed again. The setup repair may only swap flavours
# here. Each driver of a net with a slew or capacitance miss takes the fastest flavour, and a
# swap that is kept must not make any corner's hold worse than it was before or negative.
# In run p10 the rounds below stopped three times in detailed routing with DRT-1231 on pins that
# the ECO had not changed (each after some 40 minutes), so this phase comes first and alone
# may close the stage.
proc route_eco_fastest {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] || $flavour eq "SL"} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}SL]
  if {$master eq "NULL" || ![route_eco_same_layout $master_name ${stem}SL]} {
    return ""
  }
  return $master
}

proc route_eco_hold_floor {figures} {
  set floors [dict create]
  dict for {corner row} $figures {
    dict set floors $corner [expr {min(0.0, [lindex $row 2])}]
  }
  return $floors
}

# Take a master one flavour faster
# The swaps are made by the stage's own passes, not by repair_timing: its flavour swaps went
# through the global router's callback, which crashed without the router's incremental mode
# (signal 11 in GlobalRouter::addDirtyNet) and with it removed the wires of the 95 nets on the
# swapped cells. Each pass takes every cell on the worst path to each failing slow-corner endpoint
# one flavour faster, and the Vt recovery later takes back what is not needed.
proc route_eco_faster {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem flavour]} {
    return ""
  }
  set name $stem[dict get {R L L SL} $flavour]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![route_eco_same_layout $master_name $name]} {
    return ""
  }
  return $master
}

# Run the flavour swaps: faster cells on the failing paths, the fastest drivers on nets with
# misses, and back where a path lost hold
# The floors for hold are the figures given, and the stage stops if any routed net loses its
# wires. The result's figures are returned with its electrical counts.
proc route_eco_swap_phase {label figures} {
  set block $::block
  set swap_masters [dict create]
  foreach inst [$block getInsts] {
    dict set swap_masters [$inst getName] [[$inst getMaster] getName]
  }
  set wired_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend wired_nets $net
    }
  }
  set swap_start [clock seconds]
  set setup_corner [lindex $::env(CORNERS) 0]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set worst [sta::worst_slack -max -corner $setup_corner]
    set ends [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} {
      break
    }
    set cells [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[[$pin instance] liberty_cell] ne "NULL"} {
          dict set cells [sta::sta_to_db_inst [$pin instance]] 1
        }
      }
    }
    set count 0
    foreach inst [dict keys $cells] {
      set master [route_eco_faster [[$inst getMaster] getName]]
      if {$master ne "" && [$inst swapMaster $master]} {
        incr count
      }
    }
    puts [format "Route ECO: %s swap pass %d, %d failing endpoints (worst %.1f ps), %d of %d path\
      cells one flavour faster" $label $pass [llength $ends] $worst $count [dict size $cells]]
    if {!$count} {
      break
    }
  }
  set driver_swaps 0
  foreach net [route_eco_miss_nets] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$db_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
        set master [route_eco_fastest [[$inst getMaster] getName]]
        if {$master ne "" && [$inst swapMaster $master]} {
          incr driver_swaps
        }
      }
    }
  }
  puts "Route ECO: $label, $driver_swaps drivers of nets with misses swapped to SLVT"

  # Take back swaps on paths that lost hold
  set hold_floors [route_eco_hold_floor $figures]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set reverted 0
    foreach corner $::env(CORNERS) {
      set floor [dict get $hold_floors $corner]
      if {[sta::worst_slack -min -corner $corner] >= $floor} {
        continue
      }
      foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max [expr {$floor - 1e-6}]] {
        foreach pin [[$end path] pins] {
          if {[[$pin instance] liberty_cell] eq "NULL"} {
            continue
          }
          set inst [sta::sta_to_db_inst [$pin instance]]
          set name [$inst getName]
          if {![dict exists $swap_masters $name]} {
            continue
          }
          set old [dict get $swap_masters $name]
          if {[[$inst getMaster] getName] ne $old} {
            $inst swapMaster [[ord::get_db] findMaster $old]
            incr reverted
          }
        }
      }
    }
    if {!$reverted} {
      break
    }
    puts "Route ECO: $label, $reverted swaps taken back for hold in pass $pass"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $swap_masters [$inst getName]]} {
      incr swapped
    }
  }
  set unwired [lmap net $wired_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {[llength $unwired]} {
    error "Route ECO: the flavour swaps removed the wires of [llength $unwired] nets, such as\
      [lrange $unwired 0 4]"
  }
  puts "Route ECO: all [llength $wired_nets] routed nets keep their wires"
  set swap_figures [route_eco_figures "Timing after the $label flavour swaps"]
  set swap_electrical [route_eco_electrical "After the $label flavour swaps"]
  puts "Route ECO: $swapped cells of another flavour, in [expr {[clock seconds] - $swap_start}] s"
  return [list $swap_figures $swap_electrical]
}

# Tell whether a result misses setup or hold at any corner
proc route_eco_negative {figures} {
  dict for {corner row} $figures {
    if {[lindex $row 0] < 0 || [lindex $row 2] < 0} {
      return 1
    }
  }
  return 0
}

lassign [route_eco_swap_phase "first" $before] swap_figures swap_electrical
set swap_losses [route_eco_losses $before $electrical_before $swap_figures $swap_electrical]
if {[llength $swap_losses]} {
  error "Route ECO: the flavour swaps lost ground: [join $swap_losses {, }]"
}

# Close the stage without routing when the swaps met every target, or when no round is allowed
set clean [expr {[tcl::mathop::+ {*}$swap_electrical] == 0}]
dict for {corner row} $swap_figures {
  if {[lindex $row 0] < 0 || [lindex $row 2] < 0} {
    set clean 0
  }
}
set rounds 2
if {[env_var_exists_and_non_empty ROUTE_ECO_ROUNDS]} {
  set rounds $::env(ROUTE_ECO_ROUNDS)
}
if {![string is integer -strict $rounds] || $rounds < 0} {
  error "Route ECO: ROUTE_ECO_ROUNDS must be a whole number of at least 0, not $rounds"
}
if {$clean || $rounds == 0} {
  if {!$clean} {
    puts "Route ECO: misses remain, and no routing round is allowed (ROUTE_ECO_ROUNDS = 0)"
  }
  log_cmd write_db $output
  file copy -force $stem-before.spef $stem-after.spef
  puts "Route ECO: written with the flavour swaps only, every wire kept"
  puts "Route ECO: done in [expr {[clock seconds] - $eco_start}] s"
  exit
}
set before $swap_figures
set electrical_before $swap_electrical

# Read the wire estimate's settings
# The repair below scales them and sets them back.
set scene [sta::find_scene [lindex $::env(CORNERS) 0]]
set wire_res [est::wire_signal_resistance $scene]
set wire_cap [est::wire_signal_capacitance $scene]
set wire_res_ui [sta::resistance_sta_ui [expr {$wire_res * [sta::distance_ui_sta 1.0]}]]
set wire_cap_ui [sta::capacitance_sta_ui [expr {$wire_cap * [sta::distance_ui_sta 1.0]}]]

# Repair, route and extract in rounds
# Each round starts from the extraction of the last one, and the next round runs while misses
# remain and the round before took some away. A round that loses ground against its start is
# dropped with those after it, and the stage keeps the result of the round before.
set round_start $before
set round_electrical $electrical_before
set kept 0
for {set round 1} {$round <= $rounds} {incr round} {
  puts "Route ECO: round $round of at most $rounds"

  # Record every cell's master and place, and every net's pins
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [route_eco_pins $net]
    }
  }

  # Open the routing for change
  log_cmd remove_fillers
  log_cmd global_route -start_incremental

  # Measure the wire of the nets that miss a limit against its estimate
  # The repair finds the misses on the extracted parasitics, but places its buffers by a Steiner
  # estimate of each net (EST-0027). In run p6 the routed nets with misses carried two to five
  # times the wire capacitance that the estimate gives for their pins' bounding box, and no
  # buffer went on 47 of 64 such nets.
  set miss_ratios [dict create]
  set miss_states [dict create]
  set extracted_cap 0.0
  set estimated_cap 0.0
  foreach net [route_eco_miss_nets] {
    set db_net [sta::sta_to_db_net $net]
    set box [$db_net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / (1e6 * [$block getDbUnitsPerMicron])}]
    set extracted [sta::Net_wire_capacitance $net $scene max]
    set extracted_cap [expr {$extracted_cap + $extracted}]
    set estimated_cap [expr {$estimated_cap + $span * $wire_cap}]
    set ratio 1.0
    if {$span > 0 && [$db_net getBTermCount] == 0} {
      set ratio [expr {$extracted / ($span * $wire_cap)}]
    }
    dict set miss_ratios [$db_net getName] $ratio
    dict set miss_states [$db_net getName] [route_eco_state $db_net]
  }
  set miss_names [dict keys $miss_ratios]

  # Repair slew and capacitance on the scaled estimate
  # The estimate is scaled by the extracted over the estimated capacitance of all those nets,
  # at least 1 and at most 4 times. Where nets stay as they were, a second pass scales it by the
  # largest ratio among them, at most 8 times, with every net that the first pass changed held
  # by dont_touch. A net driven by a port does not count for the second scale, because the
  # repair leaves it alone (test_mode in run p6, which the constraints hold constant).
  set wire_scale 1.0
  if {$estimated_cap > 0} {
    set wire_scale [expr {min(4.0, max(1.0, $extracted_cap / $estimated_cap))}]
  }
  set first_scale $wire_scale
  set design_arguments {}
  append_env_var design_arguments CAP_MARGIN -cap_margin 1
  append_env_var design_arguments SLEW_MARGIN -slew_margin 1
  set held {}
  for {set pass 1} {$pass <= 2} {incr pass} {
    puts [format "Route ECO: %d nets miss a limit, repair pass %d on the wire estimate scaled %.2f\
      times" [llength $miss_names] $pass $wire_scale]
    set_wire_rc -signal -resistance [expr {$wire_scale * $wire_res_ui}] \
      -capacitance [expr {$wire_scale * $wire_cap_ui}]
    log_cmd repair_design {*}$design_arguments -verbose
    set_wire_rc -signal -resistance $wire_res_ui -capacitance $wire_cap_ui
    foreach net $held {
      $net setDoNotTouch 0
    }
    set untouched [route_eco_untouched $miss_states]
    puts "Route ECO: [llength $untouched] of [llength $miss_names] nets with misses left as they\
      were [lrange $untouched 0 9]"
    set next_scale $wire_scale
    foreach name $untouched {
      set next_scale [expr {max($next_scale, min(8.0, [dict get $miss_ratios $name]))}]
    }
    if {$pass == 2 || $next_scale < $wire_scale + 0.01} {
      break
    }
    set wire_scale $next_scale
    set held {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {![$net isDoNotTouch] && (![dict exists $connections $name]
          || ([dict exists $miss_ratios $name] && $name ni $untouched))} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }

  # Estimate the nets that the slew repair changed
  # They have no extracted parasitics, and with none the setup repair below saw all but 8 of
  # the failing endpoints on p6's ECO result as met. The estimate takes the first pass's scale.
  # The command is the estimator's debugging aid, which is safe here because supply nets are
  # special and left out.
  set_wire_rc -signal -resistance [expr {$first_scale * $wire_res_ui}] \
    -capacitance [expr {$first_scale * $wire_cap_ui}]
  set estimated 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set name [$db_net getName]
    if {![$db_net isSpecial] && (![dict exists $connections $name]
        || [dict get $connections $name] ne [route_eco_pins $db_net])} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  set_wire_rc -signal -resistance $wire_res_ui -capacitance $wire_cap_ui
  puts "Route ECO: $estimated changed nets estimated"

  # Repair setup
  # Only threshold-voltage swaps, sizing and pin swaps are used, because they disturb the routing
  # least. Buffering is left out as well, since on a routed design its moves read the incremental
  # global routes and stopped with RSZ-0074 on a net that the repair had not changed. The same
  # error stopped the slew repair when it came after this one, so this one comes last. The pass
  # and iteration limits keep one hopeless endpoint from holding up the stage.
  set setup_margin 0
  if {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN]} {
    set setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  log_cmd repair_timing -setup -setup_margin $setup_margin \
    -sequence "vt_swap,sizeup,swap" -skip_last_gasp -max_passes 20 -max_iterations 2000 \
    -verbose

  # Repair hold
  # The margin is smaller than the flow's, because the parasitics are now extracted. Each hold
  # buffer lands beside a register and can take the access of its neighbours' pins: with the
  # flow's 20 ps, 387 buffers on scan inputs made the router stop twice with DRT-1231. The buffer
  # limit of 1% of the cells keeps a bad constraint from flooding the routed rows.
  set hold_margin 5
  if {[env_var_exists_and_non_empty ROUTE_ECO_HOLD_MARGIN]} {
    set hold_margin $::env(ROUTE_ECO_HOLD_MARGIN)
  }
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent 1 -verbose

  # Lock every cell that kept its place and layout
  # Legalization then moves only the new and resized cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [route_eco_same_layout [dict get $masters $name] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Legalize the new and resized cells
  # Where the locked rows leave no room nearby (DPL-0036), the cells are unlocked and legalized
  # again, and the neighbours that move are rerouted with the rest.
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set placement_failed [catch {log_cmd detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$placement_failed} {
    if {![string match "*DPL-0036*" $message]} {
      error $message $::errorInfo
    }
    puts "Route ECO: no room beside the locked cells, legalizing with every cell free"
    log_cmd detailed_placement
  }
  check_placement

  # Find the cells that are new, moved or of another layout
  set changed_cells [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      dict set changed_cells $name 1
    } elseif {![route_eco_same_layout [dict get $masters $name] [[$inst getMaster] getName]]} {
      incr resized
      dict set changed_cells $name 1
    } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set changed_cells $name 1
    }
  }

  # Take the cells beside the changed ones in their rows
  # A new or moved cell can cover the access point of a neighbour's pin whose old wire stays, and
  # the router then stops with DRT-1231 after its whole first pass (run p10: twice, 11 and
  # 35 minutes in). Their nets are routed again with the changed ones.
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set changed_spans [dict create]
  dict for {name flag} $changed_cells {
    set box [[$block findInst $name] getBBox]
    dict lappend changed_spans [$box yMin] \
      [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
  set neighbours [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $changed_spans [$box yMin]] || [dict exists $changed_cells $name]
        || [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    foreach span [dict get $changed_spans [$box yMin]] {
      lassign $span x_min x_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max} {
        dict set neighbours $name 1
        break
      }
    }
  }

  # Destroy the wires of every net whose pins changed or moved, or that reaches a neighbour
  set changed_nets {}
  set neighbour_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $connections $name]
      || [dict get $connections $name] ne [route_eco_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set changed [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {!$changed && [$net getSigType] ni {CLOCK POWER GROUND}} {
      foreach iterm [$net getITerms] {
        if {[dict exists $neighbours [[$iterm getInst] getName]]} {
          set changed 1
          incr neighbour_nets
          break
        }
      }
    }
    if {$changed} {
      lappend changed_nets $net
    }
  }
  route_eco_unroute $changed_nets
  puts "Route ECO: $added cells added, $resized resized,\
    [expr {[dict size $changed_cells] - $added - $resized}] moved,\
    [llength $changed_nets] nets to route, $neighbour_nets of them only for\
    [dict size $neighbours] neighbouring cells"

  # Route the changed nets globally
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

  # Remove every wire where asked, keeping the global routes as guides
  # In run p10 the router stopped in its first pass with DRT-1231 on the same pin of an untouched
  # net in two attempts with different changes, and on two more such pins in later passes, so
  # the old wires themselves, not the change, carry the fault. Routed again in full from the
  # guides, the design needs no pin of an old wire.
  set reroute changed
  if {[env_var_exists_and_non_empty ROUTE_ECO_REROUTE]} {
    set reroute $::env(ROUTE_ECO_REROUTE)
  }
  if {$reroute ni {changed all}} {
    error "Route ECO: ROUTE_ECO_REROUTE must be changed or all, not $reroute"
  }
  if {$reroute eq "all"} {
    route_eco_unroute_all
  }

  # Stop before detailed routing where asked
  # This tests the stage on a copy of a routed design without the router's memory and hours.
  if {[env_var_exists_and_non_empty ROUTE_ECO_STOP_BEFORE_ROUTE]} {
    route_eco_figures "Timing before detailed routing, changed nets estimated"
    route_eco_electrical "Before detailed routing"
    write_db $stem-unrouted.odb
    puts "Route ECO: stopped before detailed routing in round $round, wrote $stem-unrouted.odb"
    exit
  }

  # Collect the router's settings as the detailed routing stage does
  set route_arguments {}
  append_env_var route_arguments dbProcessNode -db_process_node 1
  append_env_var route_arguments OR_SEED -or_seed 1
  append_env_var route_arguments OR_K -or_k 1
  append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_arguments -verbose 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_arguments $::env(DETAILED_ROUTE_ARGS)
  }
  set drc_report $::env(REPORTS_DIR)/[file tail $stem]_drc.rpt
  set route_arguments [list -output_drc $drc_report {*}$route_arguments]

  # Route in detail, again in full after a pin access failure
  # The router can stop with DRT-1231 (a pin without an access point) on nets that the ECO did not
  # touch. Removing those nets' wires one at a time found a new such pin in each attempt of run
  # p10, so after a first stop every wire goes and the design is routed again from its guides.
  for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    set route_command [list log_cmd detailed_route {*}$route_arguments]
    if {![catch {tee -variable route_log $route_command} message]} {
      break
    }
    if {![string match "*DRT-1231*" $message] || $reroute eq "all"} {
      error $message $::errorInfo
    }
    puts "Route ECO: [lindex [regexp -inline {DRT-1231\]\s+Pin\s+\S+} "$route_log\n$message"] 0],\
      routing again with every wire removed"
    set reroute all
    route_eco_unroute_all
  }

  # Stop on any routing violation
  # After the first round the round is dropped instead, and the round before is kept.
  set violations [drt::detailed_route_num_drvs]
  puts "Route ECO: $violations routing violations"
  set routing_fault ""
  if {$violations > 0} {
    set routing_fault "detailed routing ended with $violations violations, see $drc_report"
  } elseif {![design_is_routed]} {
    set routing_fault "some nets are not routed"
  }
  if {$routing_fault ne "" && $round == 1} {
    route_eco_fail $output $routing_fault
  }
  if {$routing_fault ne ""} {
    puts "Route ECO: in round $round $routing_fault, round $kept is kept"
    break
  }

  # Fill the rows again
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    log_cmd filler_placement $::env(FILL_CELLS)
  }
  check_placement
  global_connect

  # Save and time the round's design
  log_cmd write_db $stem-round$round.odb
  route_eco_extract $stem-round$round.odb $stem-round$round.spef
  set after [route_eco_figures "Timing after round $round"]
  set electrical_after [route_eco_electrical "After round $round"]

  # Swap flavours again on the round's wires
  # Routing again moves the slack by some picoseconds either way (run p10: +0.3 ps at global
  # route, -35.5 ps routed at SS), and the swaps keep the wires and so the round's parasitics.
  if {[route_eco_negative $after] || [tcl::mathop::+ {*}$electrical_after] > 0} {
    lassign [route_eco_swap_phase "round $round" $after] after electrical_after
    log_cmd write_db $stem-round$round.odb
  }

  # Keep the round only if it lost nothing against its start
  set losses [route_eco_losses $round_start $round_electrical $after $electrical_after]
  if {[llength $losses]} {
    if {$round == 1} {
      route_eco_fail $output "timing got worse: [join $losses {, }]"
    }
    puts "Route ECO: round $round lost ground ([join $losses {, }]), round $kept is kept"
    break
  }
  set kept $round
  set kept_figures $after
  set kept_electrical $electrical_after

  # Stop when clean, or when the round gained nothing
  set misses [tcl::mathop::+ {*}$electrical_after]
  set negative 0
  set gained [expr {$misses < [tcl::mathop::+ {*}$round_electrical]}]
  foreach corner $::env(CORNERS) {
    foreach old [dict get $round_start $corner] new [dict get $after $corner] {
      if {$new < 0} {
        incr negative
      }
      if {min($new, 0.0) > min($old, 0.0) + 0.05} {
        set gained 1
      }
    }
  }
  if {!$misses && !$negative} {
    break
  }
  if {!$gained} {
    puts "Route ECO: round $round gained nothing, no further round"
    break
  }
  set round_start $after
  set round_electrical $electrical_after
}

# Keep the last good round's design and parasitics
file rename -force $stem-round$kept.odb $output
file rename -force $stem-round$kept.spef $stem-after.spef
for {set round 1} {$round <= $rounds} {incr round} {
  file delete $stem-round$round.odb $stem-round$round.spef
}
puts "Route ECO: kept round $kept"

# Fail when any figure got worse
set losses [route_eco_losses $before $electrical_before $kept_figures $kept_electrical]
if {[llength $losses]} {
  set failed "[file rootname $output]-failed.odb"
  file rename -force $output $failed
  error "Route ECO: timing got worse: [join $losses {, }] (design moved to $failed)"
}
puts "Route ECO: done in [expr {[clock seconds] - $eco_start}] s"
