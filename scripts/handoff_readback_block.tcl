# Block port timing from the final database

source [file join [file dirname [info script]] handoff_readback_common.tcl]
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set step block_$corner
set spef $::env(READBACK_VIEW)_$corner.spef
set sdc $::env(READBACK_VIEW)_$mode.sdc
set report $::env(READBACK_OUT)/block_$corner.rpt
set figures $::env(READBACK_OUT)/block_$corner.txt
set have_spef [handoff_readback_file $step $spef]
set have_sdc [handoff_readback_file $step $sdc]
if {!$have_spef || !$have_sdc} {
  exit 1
}

# Load the corner and the hand-off parasitics
handoff_read_corner $corner
set block [handoff_read_db]
read_spef $spef

# Check that every driver with a load has parasitics
# The tree's dummy loads and a few tie cells drive nets without a load, which have no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set reported [regexp {Found (\d+) unannotated drivers} $annotation -> count]
set loaded {}
set dangling 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  set net [expr {$iterm ne "NULL" ? [$iterm getNet] : "NULL"}]
  if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    incr dangling
  } else {
    lappend loaded $name
  }
}
handoff_readback_check $step [expr {$reported && ![llength $loaded]}] \
  "[file tail $spef] annotates every driver with a load, $dangling drivers without a load left out[expr {[llength $loaded] ? ", [llength $loaded] unannotated, such as [lindex $loaded 0]" : ""}]"

# Read the hand-off constraints with an ideal edge at the clock pins
# The top's own tree drives clk and ring_clk, so their driving cell is dropped, as in the
# timing model. Every other port keeps its driver.
rename ::set_driving_cell ::readback_set_driving_cell
proc ::set_driving_cell {args} {
  set ports [lindex $args end]
  set kept [lmap port $ports {expr {[get_full_name $port] in {clk ring_clk} ? [continue] : $port}}]
  if {[llength $kept]} {
    ::readback_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set sdc_read [expr {![catch {read_sdc $sdc} message]}]
rename ::set_driving_cell ""
rename ::readback_set_driving_cell ::set_driving_cell
handoff_readback_check $step $sdc_read "[file tail $sdc] reads[expr {$sdc_read ? "" : ": $message"}]"
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
handoff_readback_check $step [expr {$clocks eq {clk ring_clk}}] "[file tail $sdc] gives clocks $clocks"

# Name the inputs' driving cell and its library, so that the model's top drives them alike
set channel [open $sdc r]
set sdc_text [read $channel]
close $channel
set lines {}
if {[regexp {set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?} $sdc_text -> driver driver_pin]} {
  set library [[lindex [get_lib_cells */$driver] 0] liberty_library]
  lappend lines [list driver $driver $driver_pin [get_property $library filename]]
}

# Measure each clock's insertion delay
# A register's latency lies midway between its early and late arrival, and the mean over the
# registers is the reference of the port budgets.
source /opt/signoff/sdc.tcl
foreach clock {clk ring_clk} {
  set pins {}
  catch {lassign [::clock_arrival::measure $clock] name pins means}
  set latencies {}
  dict for {pin corners} $pins {
    dict set latencies [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set values [dict values $latencies]
  set pattern "-clock \\\[get_clocks \\{$clock\\}\\\]\[^\\\[\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}"
  set references [lsort -unique [lmap {match pin} [regexp -all -inline -- $pattern $sdc_text] {set pin}]]
  set reference [expr {[llength $references] == 1 ? [lindex $references 0] : ""}]
  set measured [expr {[llength $values] > 0 && [dict exists $latencies $reference]}]
  handoff_readback_check $step $measured \
    "$clock reaches [llength $values] registers, port reference [expr {$reference ne "" ? $reference : "not found"}]"
  if {!$measured} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [list clock $clock registers [llength $values] min [format %.1f [tcl::mathfunc::min {*}$values]] \
    mean [format %.1f $mean] max [format %.1f [tcl::mathfunc::max {*}$values]] \
    reference [format %.1f [dict get $latencies $reference]]]
  puts "Read-back: [lindex $lines end]"
}

# Report the worst path of each port group with the derates
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in {clk ring_clk}
      || ![llength [handoff_port_arcs $name $direction]]} {
    continue
  }
  dict lappend groups [list [handoff_port_group $name] [handoff_port_clock $name] $direction] $port
}
set channel [open $report w]
dict for {key ports} $groups {
  set side [expr {[lindex $key 2] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    if {[lindex $key 0] eq "reset" && $delay eq "min"} {
      continue
    }
    sta::redirect_string_begin
    report_checks $side $ports -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
    puts $channel "Port group $key, $delay\n[sta::redirect_string_end]"
  }
}
close $channel
puts "Read-back: worst path of each port group in $report"

# Count the macros that end or start a port path
# Only such paths would rest on the macros' typical-only timing view.
set macro_masters {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set macro_masters [[$instance getMaster] getName] 1
  }
}
set inputs {}
set outputs {}
dict for {key ports} $groups {
  if {[lindex $key 0] eq "reset"} {
    continue
  }
  if {[lindex $key 2] eq "input"} {
    lappend inputs {*}$ports
  } else {
    lappend outputs {*}$ports
  }
}
set macro_ends 0
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  if {[dict exists $macro_masters [get_property $cell ref_name]]} {
    incr macro_ends
  }
}
lappend lines [list macro_ends $macro_ends]
puts "Read-back: $macro_ends macros end or start a port path"

# Collect every port's slack with the constraints' derates and without them
# The timing model carries no derate, so its figures compare with the second set.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
set derated [port_slacks]
unset_timing_derate
set nominal [port_slacks]

# Check that every port with an arc is constrained
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
proc figure {value} {
  return [expr {[finite $value] ? [format %.1f $value] : "none"}]
}
set unconstrained {}
dict for {key ports} $groups {
  foreach port $ports {
    set name [get_full_name $port]
    lassign [dict get $derated $name] setup hold
    if {![finite $setup] || ([lindex $key 0] ne "reset" && ![finite $hold])} {
      lappend unconstrained $name
    }
    lappend lines [list port $name group [lindex $key 0] clock [lindex $key 1] direction [lindex $key 2] \
      setup [figure $setup] hold [figure $hold] \
      nominal_setup [figure [lindex [dict get $nominal $name] 0]] \
      nominal_hold [figure [lindex [dict get $nominal $name] 1]]]
  }
}
handoff_readback_check $step [expr {[dict size $groups] > 0 && ![llength $unconstrained]}] \
  "[llength [concat {*}[dict values $groups]]] ports with a budget, [llength $unconstrained] unconstrained[expr {[llength $unconstrained] ? ", such as [lindex $unconstrained 0]" : ""}]"

# Write the figures for the model's read-back
set channel [open $figures w]
puts $channel [join $lines "\n"]
close $channel
puts "Read-back: figures in $figures"
exit [expr {$::handoff_readback_failures > 0}]
