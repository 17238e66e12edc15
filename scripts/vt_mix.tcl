# Threshold voltage mix

# Stop with the verdict
proc vt_fail {message} {
  puts "FAIL vt mix: $message"
  exit 1
}

# Read a setting that must be given
proc vt_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    vt_fail "$name is not set"
  }
  return $::env($name)
}

# Measure one database
# Cells are counted over the netlist, tie cells included. Taps, fillers and decaps carry no
# signal, stay out of the netlist and are counted apart, because the fillers alone would shift
# the shares after routing. Timing and limits are read on the given SPEF at both corners.
proc vt_measure {database spef} {
  foreach file [list $database $spef $::env(SIDELINK_SDC)] {
    if {![file readable $file]} {
      vt_fail "cannot read $file"
    }
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
  set block [ord::get_db_block]
  puts "Vt mix: measuring [file tail $database]"

  # Count the placed standard cells by flavour
  set flavours {SL SLVT L LVT R RVT}
  set figures [dict create netlist {SLVT 0 LVT 0 RVT 0} physical {SLVT 0 LVT 0 RVT 0}]
  set unparsed {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
      lappend unparsed [$master getName]
      continue
    }
    set group physical
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set group netlist
      }
    }
    set flavour [dict get $flavours $suffix]
    dict set figures $group $flavour [expr {[dict get $figures $group $flavour] + 1}]
  }
  if {[llength $unparsed]} {
    vt_fail "[llength $unparsed] cells of no known flavour in [file tail $database],\
      such as [lindex [lsort -unique $unparsed] 0]"
  }
  if {$unplaced} {
    vt_fail "$unplaced standard cells are not placed in [file tail $database]"
  }

  # Read the parasitics, then the constraints of the built tree
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SIDELINK_SDC)

  # Count the misses at each corner
  foreach corner {slow fast} {
    foreach check {setup hold} delay {max min} {
      set count 0
      foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end slack] < 0} {
          incr count
        }
      }
      dict set figures $corner $check $count
      dict set figures $corner ${check}_wns [sta::worst_slack -$delay -corner $corner]
    }
    tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators \
      -max_count 1000000 -no_line_splits -corner $corner]
    dict set figures $corner slew 0
    dict set figures $corner capacitance 0
    set check ""
    foreach line [split $text "\n"] {
      if {[regexp {^max (slew|capacitance)$} $line -> heading]} {
        set check $heading
      } elseif {[regexp {\(VIOLATED\)$} $line]} {
        if {$check eq ""} {
          vt_fail "cannot read the limit check, at \"$line\""
        }
        dict set figures $corner $check [expr {[dict get $figures $corner $check] + 1}]
      }
    }
  }

  # Measure leakage at the slow corner
  dict set figures leakage [expr {1e6 * [lindex [sta::design_power [sta::find_scene slow]] 2]}]
  return $figures
}

# Measure the database before recovery in a session of its own
# The figures come back through a file, and the child stops with the parent's verdict on an error.
if {[info exists ::env(VT_MIX_FIGURES)]} {
  set figures [vt_measure $::env(VT_MIX_DB) $::env(VT_MIX_SPEF)]
  set channel [open $::env(VT_MIX_FIGURES) w]
  puts $channel $figures
  close $channel
  exit
}

set label [expr {[info exists ::env(SIDELINK_LABEL)] ? $::env(SIDELINK_LABEL) : ""}]
set after_db [vt_setting SIDELINK_DB]
set after_spef [vt_setting SIDELINK_SPEF]
set before_db [vt_setting SIDELINK_BEFORE_DB]
set before_spef [vt_setting SIDELINK_BEFORE_SPEF]
vt_setting SIDELINK_SDC
set build [vt_setting SIDELINK_BUILD]
file mkdir $build
set figures_file $build/vt_mix_before.txt
file delete $figures_file
set ::env(VT_MIX_FIGURES) $figures_file
set ::env(VT_MIX_DB) $before_db
set ::env(VT_MIX_SPEF) $before_spef
puts "Vt mix: before recovery [file tail $before_db], after [file tail $after_db]\
  [expr {$label ne "" ? "($label)" : ""}]"
if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads [ord::thread_count] \
    [info script] >@ stdout 2>@ stderr}]} {
  exit 1
}
unset ::env(VT_MIX_FIGURES)
set channel [open $figures_file]
set before [read $channel]
close $channel
set after [vt_measure $after_db $after_spef]

# Print the table
puts "Vt mix: counted over the netlist's cells with the tie cells, without taps, fillers and decaps"
puts [format "%-8s %10s %8s %10s %8s %16s" flavour before share after share "taps and fill"]
set shares [dict create]
foreach side {before after} {
  dict set totals $side [tcl::mathop::+ {*}[dict values [dict get [set $side] netlist]]]
  if {![dict get $totals $side]} {
    vt_fail "no standard cells in the database $side recovery"
  }
}
foreach flavour {SLVT LVT RVT} {
  set row [list $flavour]
  foreach side {before after} {
    set count [dict get [set $side] netlist $flavour]
    dict set shares $side $flavour [expr {100.0 * $count / [dict get $totals $side]}]
    lappend row $count [dict get $shares $side $flavour]
  }
  puts [format "%-8s %10d %7.1f%% %10d %7.1f%% %16d" {*}$row [dict get $after physical $flavour]]
}
puts [format "%-8s %10d %8s %10d %8s %16d" total [dict get $totals before] "" \
  [dict get $totals after] "" [tcl::mathop::+ {*}[dict values [dict get $after physical]]]]
puts ""
puts [format "%-8s %-22s %10s %10s" corner figure before after]
puts [format "%-8s %-22s %10.1f %10.1f" SS "leakage (uW)" [dict get $before leakage] \
  [dict get $after leakage]]
set added {}
foreach corner {slow fast} name {SS FF} {
  foreach check {setup hold} {
    puts [format "%-8s %-22s %10.1f %10.1f" $name "$check WNS (ps)" \
      [dict get $before $corner ${check}_wns] [dict get $after $corner ${check}_wns]]
  }
  foreach check {setup hold slew capacitance} {
    set old [dict get $before $corner $check]
    set new [dict get $after $corner $check]
    puts [format "%-8s %-22s %10d %10d" $name "$check misses" $old $new]
    if {$new > $old} {
      lappend added "$check misses at $name $old to $new"
    }
  }
}

# Judge against the specification's limits
# The recovery may not add a miss of any kind at either corner.
set slvt [dict get $shares after SLVT]
set rvt [dict get $shares after RVT]
set summary [format "SLVT %.1f%% (at most 28%%), RVT %.1f%% (at least 35%%) of %d cells, leakage at\
  SS %.0f to %.0f uW%s" $slvt $rvt [dict get $totals after] [dict get $before leakage] \
  [dict get $after leakage] [expr {$label ne "" ? ", $label" : ""}]]
if {$slvt > 28.0 || $rvt < 35.0} {
  vt_fail "$summary[expr {[llength $added] ? ", [join $added {, }]" : ""}]"
}
if {[llength $added]} {
  vt_fail "$summary, [join $added {, }]"
}
puts "PASS vt mix: $summary, no miss added at SS or FF"
