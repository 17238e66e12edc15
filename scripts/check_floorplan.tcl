# Floorplan and scan check

set failures 0

# Report one check
proc check {name passed detail} {
  upvar #0 failures failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Load the design and its clocks
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_CHECK_ODB)
set ::env(SDC_MODE) flow
read_sdc $::env(SIDELINK_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $::env(FLOW_CHECK_ODB)"

# Outline: 1.6:1 with the long axis east-west
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
check "outline" [expr {abs($aspect - 1.6) < 0.01 && $die_width > $die_height}] \
  [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]

# Utilization: cells, taps and macros over the core, 53% at the first placement
# Fill and decap cells of a routed database are left out, so that it reads as placed.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match FILLER_* [$inst getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check "utilization" [expr {$utilization >= 50.0 && $utilization <= 56.0}] \
  [format "%.1f%% of %.0f um2 (target 53%%, 50 to 56 allowed)" $utilization \
    [expr {$core_area / $dbu / $dbu}]]

# Macros: ten, R0 or MY, pins on M4 tracks
set m4 [[ord::get_db_tech] findLayer M4]
set track_grid [$block findTrackGrid $m4]
set track_origin [lindex [$track_grid getGridPatternY 0] 0]
set track_pitch [lindex [$track_grid getGridPatternY 0] 2]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y - $track_origin) % $track_pitch} {
      incr off_track
    }
  }
  check "macro [$inst getName]" [expr {[$inst getOrient] in {R0 MY} && !$off_track}] \
    "[$inst getOrient], $off_track signal pins off the M4 tracks"
}
check "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros"

# Keep-outs: no row and no cell within 1 um of a macro, and a soft blockage at each pin face
# Cells are held to it only once they are legalized, since global placement leaves them off
# the rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && ([lindex [$cell getLocation] 1] - [$core yMin]) % $row_height} {
    set legal 0
    break
  }
}
set keep_out [expr {round(1.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keep_out}]
  set y1 [expr {[$box yMin] - $keep_out}]
  set x2 [expr {[$box xMax] + $keep_out}]
  set y2 [expr {[$box yMax] + $keep_out}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      incr intruders
    }
  }
  foreach cell [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      incr intruders
    }
  }
  set face [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  set shielded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= $face + 3 * $keep_out && [$area xMax] >= $face - 3 * $keep_out
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set shielded 1
    }
  }
  check "keep-out [$inst getName]" [expr {!$intruders && $shielded}] \
    "$intruders [expr {$legal ? "rows or cells" : "rows"}] within 1 um, pin face [expr {$shielded ? "shielded" : "open"}]"
}

# Pin sides
# West: RE input in the upper half and the pass-through bus in the lower half, at the same
# heights as its east end. North: the result stream. South: ring, test, clock and reset.
proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm $die]
  set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  switch -glob -- $name {
    s_axis_re_* { set wanted [expr {$side eq "west" && $y > $middle}] }
    pst_in_data* { set wanted [expr {$side eq "west" && $y < $middle}] }
    pst_out_data* { set wanted [expr {$side eq "east" && $y < $middle}] }
    m_axis_sl_* { set wanted [expr {$side eq "north"}] }
    default { set wanted [expr {$side eq "south"}] }
  }
  if {!$wanted} {
    lappend misplaced "$name ($side)"
  }
  if {[regexp {^pst_(in|out)_data\\?\[(\d+)} $name -> end bit]} {
    dict set heights $bit $end $y
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend misplaced "$name (on [[$box getTechLayer] getName])"
      }
    }
  }
}
check "pin sides" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "[llength [$block getBTerms]] pins on their edges"}]
set uneven [llength [lmap bit [dict keys $heights] {
  if {[dict get $heights $bit in] == [dict get $heights $bit out]} continue
  set bit
}]]
check "pass-through heights" [expr {[dict size $heights] == 272 && !$uneven}] \
  "[dict size $heights] bits, $uneven with the ends at different heights"

# Pass-through fences within 10 um of their edges
foreach {name edge} {pst_west west pst_east east} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    check "fence $name" 0 "missing"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set reach [expr {$edge eq "west" ? [$box xMax] - [$die xMin] : [$die xMax] - [$box xMin]}]
  set members 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set inst_box [$inst getBBox]
      if {[$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax]
          || [$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  check "fence $name" [expr {[$region getRegionType] eq "EXCLUSIVE" && $reach <= 10 * $dbu
      && $members == 272 && !$outside}] \
    "[$region getRegionType], [expr {$reach / double($dbu)}] um from the $edge edge, $members flops, $outside outside"
}

# Scan: every flop but the reset synchronizers' in one of 16 chains
# Chains 0 to 14 run on clk and chain 15 on ring_clk. A chain is followed from scan_in through
# each flop's SI and QN to scan_out, across any buffers and inverters on the way.
set domains {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domains [sta::sta_to_db_inst $cell] $clock
  }
}
proc reach {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] isSequential]} {
      lappend found $iterm
    } elseif {![[$inst getMaster] isSequential] && [llength [$inst getITerms]] == 4} {
      lappend found {*}[reach [[$inst getFirstOutput] getNet] $pin]
    }
  }
  return $found
}
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] && [llength [$inst getITerms]] == 4
        && [reaches_port [[$inst getFirstOutput] getNet] $port]} {
      return 1
    }
  }
  return 0
}
set chained {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set wanted [expr {$chain < 15 ? "clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set problems {}
  while {1} {
    set next [reach $net SI]
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend problems "[llength $next] scan inputs after [llength $flops] flops"
      }
      break
    }
    set flop [[lindex $next 0] getInst]
    if {[dict exists $chained $flop]} {
      lappend problems "[$flop getName] in two chains"
      break
    }
    dict set chained $flop $chain
    lappend flops $flop
    if {![dict exists $domains $flop] || [dict get $domains $flop] ne $wanted} {
      lappend problems "[$flop getName] not on $wanted"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {![llength $flops] || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend problems "does not reach scan_out\[$chain\]"
  }

  # End no chain on a synchronizer's first stage, whose D comes from the other domain
  if {[llength $flops]} {
    set last [lindex $flops end]
    set driver [[[$last findITerm D] getNet] getFirstOutput]
    foreach source [concat [list $driver] [lmap iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$iterm getNet] getFirstOutput
    }]] {
      if {$source eq "NULL"} continue
      set source_inst [$source getInst]
      if {[dict exists $domains $source_inst] && [dict get $domains $source_inst] ne $wanted} {
        lappend problems "ends on [$last getName], which samples [$source_inst getName]"
      }
    }
  }
  lappend lengths [llength $flops]
  check "scan chain $chain" [expr {![llength $problems]}] \
    "[llength $flops] flops on $wanted[expr {[llength $problems] ? ", [join $problems ", "]" : ""}]"
}
set unchained {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    if {![dict exists $chained $inst]} {
      lappend unchained [$inst getName]
    }
  } elseif {![string match DFFASRHQN* [$master getName]]} {
    lappend unscanned [$inst getName]
  }
}
check "scan coverage" [expr {![llength $unchained] && ![llength $unscanned]}] \
  "[dict size $chained] flops chained, [llength $unchained] scan flops unchained, [llength $unscanned] plain flops"
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check "scan balance" [expr {$spread <= 2}] "core chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"

# Routing layers: signals on M2 to M7, M8 and M9 for power only
check "signal layers" [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  set pin_layers {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check "grid $net_name" [expr {[dict exists $layers M8] && [dict exists $layers M9]
      && [dict keys $pin_layers] eq "M9"}] \
    "straps on [lsort [dict keys $layers]], pins on [dict keys $pin_layers]"
}
set special_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
    incr special_signals
  }
}
check "power-only layers" [expr {!$special_signals && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "$special_signals signal nets with special wires, router capped at $::env(MAX_ROUTING_LAYER)"

# Fail on any miss
puts "Floorplan and scan checks: $failures failed"
if {$failures} {
  exit 1
}
