# Leakage recovery by threshold voltage

# Read a setting with its default
proc vt_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Check the settings
foreach name {VT_RECOVERY_INPUT VT_RECOVERY_SDC VT_RECOVERY_OUTPUT VT_RECOVERY_REPORT} {
  if {[vt_setting $name ""] eq ""} {
    error "Vt recovery: $name is not set"
  }
}
set input $::env(VT_RECOVERY_INPUT)
set sdc_file $::env(VT_RECOVERY_SDC)
set output $::env(VT_RECOVERY_OUTPUT)
set report_file $::env(VT_RECOVERY_REPORT)
set margin [vt_setting VT_RECOVERY_MARGIN 10]
set budget [expr {60 * [vt_setting VT_RECOVERY_MINUTES 30]}]
set platform [vt_setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set spef [dict create slow [vt_setting VT_RECOVERY_SPEF_SLOW ""] fast [vt_setting VT_RECOVERY_SPEF_FAST ""]]
foreach file [list $input $sdc_file {*}[dict values $spef]] {
  if {$file ne "" && ![file readable $file]} {
    error "Vt recovery: cannot read $file"
  }
}
set start [clock seconds]

# Report progress with the time spent
proc vt_progress {message} {
  set seconds [expr {[clock seconds] - $::start}]
  puts [format "Vt recovery %d:%02d %s" [expr {$seconds / 60}] [expr {$seconds % 60}] $message]
}

# Load the routed design
read_db $input
set block [ord::get_db_block]
set db [ord::get_db]

# List the libraries of each corner
# Outside the flow there is no SLOW_LIB_FILES, so the kit's NLDM views of the three flavours
# are named here, with the Liberty file of each macro in the design.
set libraries [dict create]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  foreach corner $corners {
    dict set libraries $corner $::env([string toupper $corner]_LIB_FILES)
  }
} else {
  set corners {slow fast}
  set macro_libraries [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set file $platform/lib/NLDM/[$master getName].lib
      if {![file readable $file]} {
        error "Vt recovery: no Liberty file for macro [$master getName]"
      }
      dict set macro_libraries $file 1
    }
  }
  foreach corner {slow fast} process {SS FF} {
    set files {}
    foreach vt {LVT RVT SLVT} {
      foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set file $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${version}.lib
        lappend files [expr {[file exists $file] ? $file : "$file.gz"}]
      }
    }
    dict set libraries $corner [concat $files [dict keys $macro_libraries]]
  }
}
if {[lsort $corners] ne {fast slow}} {
  error "Vt recovery: needs the corners slow and fast, not $corners"
}

# Read the libraries
define_corners {*}$corners
dict for {corner files} $libraries {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
vt_progress "read the libraries of corners [join $corners { and }]"

# Annotate the parasitics
# The passes time extracted parasitics only. A detail-routed design without SPEF is extracted
# in a session of its own, with the flow's extraction rules, which hold one model for both
# corners. A swap between flavours keeps every cell's outline and pins, so the wires and their
# parasitics stay valid through the passes.
set spef_given [llength [lsearch -all -not [dict values $spef] ""]]
if {$spef_given == 1} {
  error "Vt recovery: give SPEF for both corners or for neither"
}
if {!$spef_given} {
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "Vt recovery: $input has no routed wires and no SPEF was given"
  }
  if {[vt_setting RCX_RULES ""] eq ""} {
    error "Vt recovery: the design is routed, but neither SPEF nor RCX_RULES is given"
  }
  set extracted [file rootname $output]_extracted.spef
  file delete $extracted
  exec [info nameofexecutable] -exit -no_init -no_splash \
    -threads [vt_setting NUM_CORES 4] /dev/stdin << [join [list \
    [list read_db $input] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $extracted]] "\n"] >@ stdout 2>@ stderr
  if {![file readable $extracted]} {
    error "Vt recovery: extraction wrote no SPEF"
  }
  foreach corner $corners {
    dict set spef $corner $extracted
  }
  set parasitics "SPEF extracted from the routed design"
} else {
  set parasitics "SPEF"
}
dict for {corner file} $spef {
  read_spef -corner $corner $file
}

# Read the constraints of the built tree
# The design's own SDC times the ports from the tree's mean arrival only with this flag set, and
# takes that arrival when it is read, so it is read after the SPEF.
set ::clock_tree_built 1
read_sdc $sdc_file
vt_progress "$input with $parasitics, setup margin $margin ps"

# Find the registers
# Cells go by their database names, because the timer's names escape the hierarchy's slashes.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Find the registers beside the ports' reference pins
# Port delays count from the clock at a -reference_pin. A swapped register on that pin's
# clock net moves every port path, and no path search leads back to it, so these registers
# keep their flavour.
set written_sdc [file rootname $output]_constraints.sdc
write_sdc -no_timestamp $written_sdc
set sdc_channel [open $written_sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
file delete $written_sdc
set reference_pins [dict create]
set pattern {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]}
foreach {match braced bare} [regexp -all -inline $pattern $sdc_text] {
  dict set reference_pins "$braced$bare" 1
}
set reference_cells [dict create]
foreach pin_name [dict keys $reference_pins] {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
    dict set reference_cells [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}

# Tell netlist cells from taps, fillers and decaps
proc vt_has_signals {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Sort the cells
# Registers may change flavour, and the endpoint check after each batch covers their clock
# pins. Every other cell that drives or receives a clock keeps its flavour.
set flavour_names {SL SLVT L LVT R RVT}
set next_flavour {SL L L R}
set candidates [dict create]
set clock_cells [dict create]
set kept_cells [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]] \
      || ![vt_has_signals $master]} {
    continue
  }
  set timing_pins {}
  set clock_inputs 0
  set clock_outputs 0
  foreach pin [get_pins -of_objects $cell] {
    if {![sta::is_clock $pin]} {
      if {[$pin is_driver] || [dict exists $registers $name]} {
        lappend timing_pins $pin
      }
    } elseif {[get_property $pin direction] eq "output"} {
      incr clock_outputs
    } else {
      incr clock_inputs
    }
  }
  if {$clock_outputs || ($clock_inputs && ![dict exists $registers $name])} {
    dict set clock_cells $name 1
  } elseif {[regexp {^TIE} [$master getName]] || [$inst isDoNotTouch] || ![llength $timing_pins] \
      || [dict exists $reference_cells $name]} {
    dict set kept_cells $name 1
  } else {
    dict set candidates $name [list $inst $timing_pins]
  }
}
vt_progress "[dict size $candidates] candidates, [dict size $clock_cells] clock network cells\
  and [dict size $kept_cells] tie, dont_touch, port reference or unconnected cells kept"

# Count the cells by flavour
# The count follows the Vt mix check, which leaves out taps, fillers and decaps.
proc vt_count {} {
  set counts [dict create]
  foreach group {all logic} {
    foreach flavour {SLVT LVT RVT} {
      dict set counts $group $flavour 0
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
      continue
    }
    if {![vt_has_signals $master]} {
      continue
    }
    set flavour [dict get $::flavour_names $suffix]
    set groups {all}
    if {![dict exists $::clock_cells [$inst getName]] && ![regexp {^TIE} [$master getName]]} {
      lappend groups logic
    }
    foreach group $groups {
      dict set counts $group $flavour [expr {[dict get $counts $group $flavour] + 1}]
    }
  }
  return $counts
}

# Time the whole design afresh
# After thousands of swaps the timer's incremental WNS went stale on this design (-379 ps,
# where report_checks and a new session saw -16 ps), so final figures need a full update.
proc vt_retime {} {
  sta::delays_invalid
  sta::arrivals_invalid
  sta::find_timing -full_update
}

# Measure slack at each corner, and leakage at the slow one
# A power analysis of the full design takes over a minute, so the fast corner is skipped.
proc vt_timing {} {
  set figures [dict create]
  foreach corner $::corners {
    dict set figures $corner setup_wns [sta::worst_slack -corner $corner -max]
    dict set figures $corner setup_tns [sta::total_negative_slack -corner $corner -max]
    dict set figures $corner hold_wns [sta::worst_slack -corner $corner -min]
    dict set figures $corner hold_tns [sta::total_negative_slack -corner $corner -min]
  }
  dict set figures slow leakage [lindex [sta::design_power [sta::find_scene slow]] 2]
  return $figures
}

# List the endpoints below their floor at each corner
# The floor is the setup margin or 0 for hold, or the starting slack where that is lower.
# The culprits are found at once, because the next path search frees these paths.
proc vt_endpoints {{reference {}} {swaps {}} {batch {}} {partial 0}} {
  set found [dict create]
  set failing [dict create]
  foreach corner $::corners {
    foreach {check delay floor} [list setup max $::margin hold min 0] {
      foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max $floor \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set key [list $check $corner [get_full_name [$end pin]]]
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict exists $found $key] && [dict get $found $key] <= $slack} {
          continue
        }
        dict set found $key $slack
        set limit $floor
        if {[dict exists $reference $key]} {
          set limit [expr {min($floor, [dict get $reference $key])}]
        }
        if {$slack < $limit - 0.01 && [dict size $swaps]} {
          dict set failing $key \
            [vt_culprits $check $end $swaps $batch [expr {$partial ? $limit - $slack : 1e30}]]
        } else {
          dict unset failing $key
        }
      }
    }
  }
  return [list $found $failing]
}

# Give cells new masters
proc vt_apply {changes} {
  foreach change $changes {
    lassign $change name master
    set inst [lindex [dict get $::candidates $name] 0]
    if {![$inst swapMaster $master]} {
      error "Vt recovery: cannot give $name the master [$master getName]"
    }
  }
}

# Find a cell's worst setup slack
# A gate's outputs see every path through it. A register's inputs end paths, so all its data
# pins count.
proc vt_slack {name} {
  set worst 1e30
  foreach pin [lindex [dict get $::candidates $name] 1] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# Find the swapped cells to blame for one failing endpoint
# A swap off the path still moves it, through a load on a path net, the slew at a side input
# or a register on a clock leaf. The search widens one net at a time, up to three, and stops
# at the first swapped cells, skipping nets of over 64 pins after the path's own. A slower
# cell on a hold path only adds slack, so there only the capture register and the cells
# beside the path count.
proc vt_culprits {check end swaps batch deficit} {
  set on_path [dict create]
  foreach pin [[$end path] pins] {
    if {[[$pin instance] liberty_cell] ne "NULL"} {
      dict set on_path [$pin instance] 1
    }
  }
  set capture [[$end pin] instance]
  set cells $on_path
  for {set depth 0} {$depth <= 3} {incr depth} {
    if {$depth} {
      set nets [dict create]
      foreach cell [dict keys $cells] {
        foreach pin [get_pins -quiet -of_objects $cell] {
          if {[$pin net] ne "NULL"} {
            dict set nets [$pin net] 1
          }
        }
      }
      foreach net [dict keys $nets] {
        set pins [get_pins -quiet -of_objects $net]
        if {$depth > 1 && [llength $pins] > 64} {
          continue
        }
        foreach pin $pins {
          if {[[$pin instance] liberty_cell] ne "NULL"} {
            dict set cells [$pin instance] 1
          }
        }
      }
    }
    set found {}
    foreach cell [dict keys $cells] {
      if {$check eq "hold" && [dict exists $on_path $cell] && $cell ne $capture} {
        continue
      }
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $swaps $name]} {
        lappend found $name
      }
    }
    if {[llength $found] && $depth == 0} {
      return [vt_enough $found $swaps $batch $deficit]
    }
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

# Choose enough cells of a path to win back twice its deficit, the batch's first
proc vt_enough {names swaps batch deficit} {
  set order {SL L R}
  set chosen {}
  set gain 0.0
  set newest {}
  set older {}
  foreach name $names {
    if {[dict exists $batch $name]} {
      lappend newest $name
    } else {
      lappend older $name
    }
  }
  foreach name [concat $newest $older] {
    if {$gain >= 2 * $deficit} {
      break
    }
    lappend chosen $name
    regexp {_ASAP7_75t_(SL|L|R)$} [[dict get $swaps $name] getName] -> before
    regexp {_ASAP7_75t_(SL|L|R)$} [[[lindex [dict get $::candidates $name] 0] getMaster] getName] \
      -> after
    for {set step [lsearch $order $before]} {$step < [lsearch $order $after]} {incr step} {
      set gain [expr {$gain + [dict get $::swap_cost [lindex $order $step]]}]
    }
  }
  return $chosen
}

# List the slew and capacitance misses at each corner
# The timer's own check gives each pin past its limit with the slack, at one corner at a time.
proc vt_electrical {} {
  set misses [dict create]
  foreach corner $::corners {
    tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators \
      -max_count 1000000 -no_line_splits -corner $corner]
    set check ""
    foreach line [split $text "\n"] {
      if {[regexp {^max (slew|capacitance)$} $line -> heading]} {
        set check $heading
      } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(\S+) \(VIOLATED\)$} $line -> pin slack]} {
        if {$check eq ""} {
          error "Vt recovery: cannot read the limit check, at \"$line\""
        }
        dict set misses [list $check $corner $pin] $slack
      }
    }
  }
  return $misses
}

# Count the slew and capacitance misses of each corner
proc vt_miss_counts {misses} {
  set counts [dict create]
  foreach corner $::corners {
    foreach check {slew capacitance} {
      dict set counts $corner $check 0
    }
  }
  foreach key [dict keys $misses] {
    lassign $key check corner
    dict set counts $corner $check [expr {[dict get $counts $corner $check] + 1}]
  }
  return $counts
}

# List the misses that are new or worse than at the start
# A miss that was there at the start may sink by up to 0.5 ps. With no allowance, a trial on
# p6's ECO result took back three quarters of some batches for misses that no swap near the pin
# explained.
proc vt_worse_misses {misses} {
  set worse [dict create]
  dict for {key slack} $misses {
    set floor 0.0
    set tolerance 0.0
    if {[dict exists $::electrical_reference $key]} {
      set floor [dict get $::electrical_reference $key]
      set tolerance 0.5
    }
    if {$slack < $floor - $tolerance} {
      dict set worse $key [list $slack $floor]
    }
  }
  return $worse
}

# Find the swapped cells to blame for one slew or capacitance miss
# A pin's slew and its net's load follow the net's driver and loads, and the driver's input
# slew. The search starts at the driver, then takes the loads and the drivers of the driver's
# inputs, and goes on up the fan-in one level at a time to the third, stopping at the first
# swapped cells, and then takes the whole fan-in cone. The timer prints the hierarchy's names
# without the database's escapes.
proc vt_electrical_culprits {pin_name swaps} {
  set term NULL
  if {[regexp {^(.+)/([^/]+)$} $pin_name -> inst_name term_name]} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst $inst_name]
    }
    if {$inst ne "NULL"} {
      set term [$inst findITerm $term_name]
    }
  } else {
    set term [$::block findBTerm $pin_name]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return {}
  }
  set drivers {}
  set loads {}
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  set cells $drivers
  for {set depth 0} {$depth <= 3} {incr depth} {
    set found {}
    foreach inst [lsort -unique $cells] {
      if {[dict exists $swaps [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
    if {[llength $found]} {
      return $found
    }
    set upstream {}
    foreach inst $drivers {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend upstream [$iterm getInst]
            }
          }
        }
      }
    }
    set drivers [lsort -unique $upstream]
    set cells $drivers
    if {$depth == 0} {
      lappend cells {*}$loads
    }
  }

  # Blame every swap in the pin's fan-in cone where none is that close
  set found {}
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin]} {
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $swaps $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

# Take back swaps until every endpoint is at or above its floor and no limit check is worse
# Any swap so far may be blamed, the batch's first, since an endpoint can sink by hundredths
# of a ps over several batches. The first three rounds take back only enough cells of each
# failing path for its deficit, later rounds all of them, and from the eleventh round every
# swap of the batch in the failing endpoints' fan-in. Where nothing is found, the design is
# timed afresh once, and then half of the batch goes back each round. The whole batch goes
# back after fifteen rounds, and after 25 the run stops. A slew or capacitance miss fails when
# it is new or worse than at the start.
proc vt_repair {reference batch} {
  set swaps [dict create]
  dict for {name master} $::original {
    if {[[lindex [dict get $::candidates $name] 0] getMaster] ne $master} {
      dict set swaps $name $master
    }
  }
  set swaps [dict merge $swaps $batch]
  set undone {}
  set retimed 0
  for {set round 1} {1} {incr round} {
    set failing [lindex [vt_endpoints $reference $swaps $batch [expr {$round <= 3}]] 1]
    set endpoints [dict size $failing]
    dict for {key slacks} [vt_worse_misses [vt_electrical]] {
      set names [vt_electrical_culprits [lindex $key 2] $swaps]
      dict set failing $key $names
      if {![llength $names]} {
        vt_progress "  no swapped cell behind the $key miss, [join $slacks { ps against }] ps"
      }
    }
    set status "$endpoints endpoints below their floor and\
      [expr {[dict size $failing] - $endpoints}] new or worse limit misses"
    if {![dict size $failing]} {
      return $undone
    }
    if {$round > 25} {
      error "Vt recovery: $status after 25 rounds"
    }
    set culprits [dict create]
    foreach names [dict values $failing] {
      foreach name $names {
        dict set culprits $name 1
      }
    }
    if {(![dict size $culprits] || ![dict size $batch]) && !$retimed} {
      vt_progress "  round $round, $status off any swapped cell, timing afresh"
      vt_retime
      set retimed 1
      continue
    }
    set names [dict keys $culprits]
    if {[dict size $batch] && $round > 15} {
      set names [dict keys $batch]
    } elseif {[dict size $batch] && $round > 10} {
      set cone [dict create]
      dict for {key names} $failing {
        if {[lindex $key 0] ni {setup hold}} {
          foreach name $names {
            if {[dict exists $batch $name]} {
              dict set cone $name 1
            }
          }
          continue
        }
        set endpoint [get_pins -quiet [lindex $key 2]]
        if {![llength $endpoint]} {
          set endpoint [get_ports [lindex $key 2]]
        }
        foreach cell [get_fanin -to $endpoint -flat -only_cells] {
          set name [[sta::sta_to_db_inst $cell] getName]
          if {[dict exists $batch $name]} {
            dict set cone $name 1
          }
        }
      }
      set names [dict keys $cone]
    }
    if {![llength $names]} {
      set names [lrange [dict keys $batch] 0 [expr {([dict size $batch] - 1) / 2}]]
    }
    set changes {}
    foreach name $names {
      lappend changes [list $name [dict get $swaps $name]]
      dict unset swaps $name
      dict unset batch $name
      lappend undone $name
    }
    vt_apply $changes
    vt_progress "  round $round, $status, [llength $changes] cells taken back"
  }
}

# Measure the design before recovery
set counts_before [vt_count]
set timing_before [vt_timing]
set reference [lindex [vt_endpoints] 0]
set electrical_reference [vt_electrical]
set misses_before [vt_miss_counts $electrical_reference]
vt_progress "[dict size $electrical_reference] slew and capacitance misses at the start"

# Freeze the fan-in of the endpoints that start below their floor
# Their floor is their own starting slack, so even the slew or load of a swap beside their
# paths would break it, batch after batch. Their fan-in keeps its flavour, and so do the
# registers on the capture register's clock net.
set ends {}
set frozen [dict create]
foreach key [dict keys $reference] {
  set endpoint [get_pins -quiet [lindex $key 2]]
  if {![llength $endpoint]} {
    set endpoint [get_ports [lindex $key 2]]
    lappend ends $endpoint
    continue
  }
  lappend ends $endpoint
  foreach pin [get_pins -of_objects [$endpoint instance]] {
    if {[sta::is_clock $pin] && [$pin net] ne "NULL"} {
      foreach neighbour [get_pins -of_objects [$pin net]] {
        if {[[$neighbour instance] liberty_cell] ne "NULL"} {
          dict set frozen [[sta::sta_to_db_inst [$neighbour instance]] getName] 1
        }
      }
    }
  }
}
if {[llength $ends]} {
  foreach cell [get_fanin -to [lsort -unique $ends] -flat -only_cells] {
    if {[$cell liberty_cell] ne "NULL"} {
      dict set frozen [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
}
set candidates [dict filter $candidates script {name entry} {expr {![dict exists $frozen $name]}}]
set original [dict create]
dict for {name entry} $candidates {
  dict set original $name [[lindex $entry 0] getMaster]
}
vt_progress [format "%d endpoint checks start below their floor, setup %.1f ps at slow,\
  %d cells frozen in their fan-in, %d candidates left" \
  [dict size $reference] [dict get $timing_before slow setup_wns] \
  [dict size $frozen] [dict size $candidates]]

# Swap in passes of falling slack thresholds
# A cell that had to be taken back is never swapped again.
set batch_size [expr {max(100, [dict size $candidates] / 20)}]
set swap_cost {SL 5.0 L 8.0}
set locked [dict create]
set targets [dict create]
set steps {}
set out_of_time 0
foreach extra {50 30 15} {
  set threshold [expr {round($margin + $extra)}]
  foreach {from to} $next_flavour {
    if {$out_of_time} {
      break
    }
    set step_start [clock milliseconds]
    set remaining {}
    dict for {name entry} $candidates {
      set master [[lindex $entry 0] getMaster]
      if {![dict exists $locked $name] && [regexp "_ASAP7_75t_${from}\$" [$master getName]]} {
        lappend remaining $name
      }
    }
    set tried [llength $remaining]
    set kept 0
    set taken_back 0
    set batches 0
    while {[llength $remaining]} {
      if {[clock seconds] - $start > $budget} {
        set out_of_time 1
        vt_progress "time budget of [expr {$budget / 60}] minutes spent"
        break
      }

      # Rank the remaining cells by slack
      set ranked {}
      foreach name $remaining {
        set slack [vt_slack $name]
        if {$slack > $threshold} {
          lappend ranked [list $name $slack]
        }
      }
      set ranked [lsort -real -decreasing -index 1 $ranked]
      if {![llength $ranked]} {
        break
      }

      # Pick one batch, a few cells a path
      # Cells with the same worst slack are taken to share a path. A batch takes as many of
      # them as the slack above the margin pays for, at about 5 ps a swap from SLVT and 8 ps
      # from LVT at the slow corner.
      set picked {}
      set remaining {}
      set per_path [dict create]
      foreach entry $ranked {
        lassign $entry name slack
        set path [format %.2f $slack]
        set allowed [expr {max(1, int(($slack - $margin) / [dict get $swap_cost $from]))}]
        dict incr per_path $path 0
        if {[llength $picked] < $batch_size && [dict get $per_path $path] < $allowed} {
          dict incr per_path $path
          lappend picked $name
        } else {
          lappend remaining $name
        }
      }

      # Swap the batch
      set swaps [dict create]
      set changes {}
      foreach name $picked {
        set master [[lindex [dict get $candidates $name] 0] getMaster]
        regsub "_ASAP7_75t_${from}\$" [$master getName] "_ASAP7_75t_${to}" target_name
        if {![dict exists $targets $target_name]} {
          set target [$db findMaster $target_name]
          if {![llength [get_lib_cells -quiet */$target_name]]} {
            set target NULL
          }
          dict set targets $target_name $target
        }
        set target [dict get $targets $target_name]
        if {$target eq "NULL"} {
          dict set locked $name 1
          continue
        }
        dict set swaps $name $master
        lappend changes [list $name $target]
      }
      vt_apply $changes
      incr batches
      vt_progress "threshold $threshold ps, [dict get $flavour_names $from] to\
        [dict get $flavour_names $to], batch $batches, [llength $changes] cells"

      # Take back what broke an endpoint
      set undone [vt_repair $reference $swaps]
      set undone_here 0
      foreach name $undone {
        dict set locked $name 1
        if {[dict exists $swaps $name]} {
          incr undone_here
        }
      }
      incr kept [expr {[llength $changes] - $undone_here}]
      incr taken_back [llength $undone]
    }
    set seconds [expr {([clock milliseconds] - $step_start) / 1000.0}]
    lappend steps [list "$threshold ps" "[dict get $flavour_names $from] to [dict get $flavour_names $to]" \
      $tried $batches $kept $taken_back $seconds]
    vt_progress [format "threshold %d ps, %s to %s done, %d kept, %d taken back, %.0f s" \
      $threshold [dict get $flavour_names $from] [dict get $flavour_names $to] $kept $taken_back \
      $seconds]
  }
}

# Check every endpoint once more on fresh timing
set final_start [clock milliseconds]
vt_retime
set swaps [dict create]
dict for {name master} $original {
  if {[[lindex [dict get $candidates $name] 0] getMaster] ne $master} {
    dict set swaps $name $master
  }
}
set undone [vt_repair $reference $swaps]
if {[llength $undone]} {
  vt_retime
}
lappend steps [list final check [dict size $swaps] 1 [expr {[dict size $swaps] - [llength $undone]}] \
  [llength $undone] [expr {([clock milliseconds] - $final_start) / 1000.0}]]
vt_progress "final check, [llength $undone] cells taken back"

# Measure the design after recovery
set counts_after [vt_count]
set timing_after [vt_timing]
set electrical_after [vt_electrical]
set misses_after [vt_miss_counts $electrical_after]
set minutes [expr {([clock seconds] - $start) / 60.0}]

# Judge the timing
set figure_names {setup_wns "setup WNS" setup_tns "setup TNS" hold_wns "hold WNS" hold_tns "hold TNS"}
set failures {}
foreach corner $corners {
  dict for {figure label} $figure_names {
    set before [dict get $timing_before $corner $figure]
    set after [dict get $timing_after $corner $figure]
    if {$after < $before - 0.1 && $after < 0} {
      lappend failures [format "%s at %s went from %.1f to %.1f ps" $label $corner $before $after]
    }
  }
}

# Judge the slew and capacitance checks
foreach corner $corners {
  foreach check {slew capacitance} {
    set before [dict get $misses_before $corner $check]
    set after [dict get $misses_after $corner $check]
    if {$after > $before} {
      lappend failures "$check misses at $corner went from $before to $after"
    }
  }
}
set worse [dict size [vt_worse_misses $electrical_after]]
if {$worse} {
  lappend failures "$worse slew or capacitance misses are new or worse than at the start"
}

# Write the report
set lines {}
lappend lines "Vt recovery of [$block getName]" ""
lappend lines "Input: $input" "Constraints: $sdc_file" "Parasitics: $parasitics"
lappend lines "Setup margin: $margin ps"
lappend lines [format "Runtime: %.1f minutes" $minutes] ""
lappend lines "Cells by flavour. All cells are every netlist cell with the ties, without taps,"
lappend lines "fillers and decaps. Logic cells leave out the clock network and the ties." ""
lappend lines [format "%-12s %-8s %9s %7s %9s %7s" group flavour before share after share]
foreach group {all logic} {
  set total_before [tcl::mathop::+ {*}[dict values [dict get $counts_before $group]]]
  set total_after [tcl::mathop::+ {*}[dict values [dict get $counts_after $group]]]
  foreach flavour {SLVT LVT RVT} {
    set before [dict get $counts_before $group $flavour]
    set after [dict get $counts_after $group $flavour]
    lappend lines [format "%-12s %-8s %9d %6.1f%% %9d %6.1f%%" "$group cells" $flavour \
      $before [expr {100.0 * $before / max(1, $total_before)}] \
      $after [expr {100.0 * $after / max(1, $total_after)}]]
  }
  lappend lines [format "%-12s %-8s %9d %7s %9d" "$group cells" total $total_before "" $total_after]
}
lappend lines "" "Timing in ps and leakage in uW, before and after." ""
lappend lines [format "%-8s %-10s %12s %12s" corner figure before after]
foreach corner $corners {
  dict for {figure label} $figure_names {
    lappend lines [format "%-8s %-10s %12.1f %12.1f" $corner $label \
      [dict get $timing_before $corner $figure] [dict get $timing_after $corner $figure]]
  }
}
lappend lines [format "%-8s %-10s %12.1f %12.1f" slow leakage \
  [expr {1e6 * [dict get $timing_before slow leakage]}] \
  [expr {1e6 * [dict get $timing_after slow leakage]}]]
lappend lines "" "Pins past their slew or capacitance limit, before and after." ""
lappend lines [format "%-8s %-12s %10s %10s" corner check before after]
foreach corner $corners {
  foreach check {slew capacitance} {
    lappend lines [format "%-8s %-12s %10d %10d" $corner $check \
      [dict get $misses_before $corner $check] [dict get $misses_after $corner $check]]
  }
}
lappend lines "" "Passes. A cell is swapped when its worst setup slack exceeds the threshold." ""
lappend lines [format "%-9s %-14s %10s %8s %8s %11s %8s" threshold swap candidates batches kept \
  "taken back" seconds]
foreach step $steps {
  lappend lines [format "%-9s %-14s %10d %8d %8d %11d %8.1f" {*}$step]
}
if {$out_of_time} {
  lappend lines "" "The time budget ran out before the passes had finished."
}
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
if {![llength $failures]} {
  lappend lines "PASS no setup or hold figure at either corner is worse than before and negative,\
    and no slew or capacitance miss is new or worse"
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Stop the stage on worse timing or limits
if {[llength $failures]} {
  error "Vt recovery: timing or limits worse than before, see $report_file"
}

# Save the recovered design
write_db $output
vt_progress "wrote $output"
