# Timing model read-back

source [file join [file dirname [info script]] handoff_readback_common.tcl]
set design $::env(READBACK_DESIGN)
set corner $::env(READBACK_CORNER)
set step liberty_$corner
set library $::env(READBACK_VIEW)_$corner.lib
set block_figures $::env(READBACK_BLOCK)/block_$corner.txt
set top_file $::env(READBACK_OUT)/top_$corner.v
set comparison $::env(READBACK_OUT)/liberty_$corner.txt
if {![handoff_readback_file $step $library]} {
  exit 1
}

# Read the model
set read_ok [expr {![catch {read_liberty $library} message]}]
set cell [expr {$read_ok ? [get_lib_cells -quiet ${design}_$corner/$design] : ""}]
handoff_readback_check $step [expr {$cell ne ""}] \
  "OpenSTA reads library ${design}_$corner with cell $design[expr {$read_ok ? "" : ": $message"}]"
if {$cell eq ""} {
  exit 1
}

# Collect the model's ports, with the width of each bus
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_full_name $pin]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  } elseif {$name ni {VDD VSS}} {
    dict set directions $name [get_property $pin direction]
  }
}

# Write a top that instantiates the block and passes every port out
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set channel [open $top_file w]
puts $channel "module ${design}_top ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
set linked [expr {![catch {
  read_verilog $top_file
  link_design ${design}_top
} message]}]
handoff_readback_check $step $linked \
  "the model links in a top with [dict size $directions] ports[expr {$linked ? "" : ": $message"}]"
if {!$linked} {
  exit 1
}

# Read the block's own figures at this corner
set references {}
set block_slacks {}
set driver {}
if {[handoff_readback_file $step $block_figures]} {
  set channel [open $block_figures r]
  foreach line [split [string trim [read $channel]] "\n"] {
    switch -- [lindex $line 0] {
      clock {
        dict set references [lindex $line 1] [dict get [lrange $line 2 end] reference]
      }
      port {
        dict set block_slacks [lindex $line 1] [lrange $line 2 end]
      }
      driver {
        set driver [lrange $line 1 end]
      }
    }
  }
  close $channel
}
set found [expr {[lsort [dict keys $references]] eq {clk ring_clk}}]
handoff_readback_check $step $found "port reference latencies of the block: $references"
if {!$found} {
  exit 1
}

# Constrain the top as the chip would, in the functional mode
# Each budget counts from the block's port reference register, so the top adds that register's
# clock latency to an input delay and takes it from an output delay.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Propagate the clocks through the model
# With an ideal clock, OpenSTA takes the model's clock tree delay out of its setup, hold and
# output arcs, as if the top's tree balanced the block's registers.
set_propagated_clock [all_clocks]

# Delay each port by its budget from the port reference
set budgets {west 400 pass-through 450 north 550 ring 1600}
set timed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set group [handoff_port_group $name]
  set clock [handoff_port_clock $name]
  if {$direction ni {input output} || $group eq "clock"
      || ![llength [handoff_port_arcs $name $direction]]} {
    continue
  }
  set latency [dict get $references $clock]
  set period [get_property [get_clocks $clock] period]
  set budget [expr {[dict exists $budgets $group] ? [dict get $budgets $group] : 0.3 * $period}]
  if {$group eq "reset"} {
    set_input_delay 0 -clock $clock $port
  } elseif {$direction eq "input"} {
    set_input_delay -max [expr {$budget + $latency}] -clock $clock $port
    set_input_delay -min $latency -clock $clock $port
  } else {
    set_output_delay -max [expr {$budget - $latency}] -clock $clock $port
    set_output_delay -min [expr {-$latency}] -clock $clock $port
  }
  dict set timed $name [list $group $clock $direction]
}
set_load 10 [all_outputs]

# Drive the data inputs with the block's own driving cell
# The model's arcs start from an ideal edge at the pin, so the driver's delay into the pin's
# load comes from the top, as it does in the chip.
if {[llength $driver] == 3} {
  lassign $driver driver_cell driver_pin driver_library
  read_liberty $driver_library
  set inputs [lmap name [dict keys $timed] {
    expr {[lindex [dict get $timed $name] 2] eq "input" ? [get_ports $name] : [continue]}
  }]
  set_driving_cell -lib_cell $driver_cell -pin $driver_pin $inputs
}
handoff_readback_check $step [expr {[llength $driver] == 3}] \
  "inputs driven by [expr {[llength $driver] ? [lindex $driver 0] : "no cell"}]"

# Compare every port's slack with the block's, without derates on either side
# The model's input arcs assume an ideal edge at the pin, and its clock-to-output arcs read
# later than the block's own paths, so the two sides differ by up to about 45 ps at SS. A model
# of the other corner differs by 200 ps or more, which the 50 ps bound catches.
# The resets are left out, because the block bounds them from the pin with the clock latency
# ignored, which a setup arc cannot state. So are the outputs' hold slacks, because the model
# keeps only the latest clock-to-output delay.
set tolerance 50.0
set rows {}
set unconstrained {}
set worst_difference 0
set worst_port ""
set output_hold_optimism 0
set extremes {input_setup_optimism 0 output_setup_pessimism 0}
dict for {name key} $timed {
  lassign $key group clock direction
  set port [get_ports $name]
  set model [list [get_property $port slack_max] [get_property $port slack_min]]
  if {![string is double -strict [lindex $model 0]] || abs([lindex $model 0]) > 1e6} {
    lappend unconstrained $name
    continue
  }
  if {$group eq "reset" || ![dict exists $block_slacks $name]} {
    dict lappend rows [list $group $clock $direction] [list $name {*}$model {} {} {} {}]
    continue
  }
  set block [dict get $block_slacks $name]
  set row [list $name {*}$model [dict get $block setup] [dict get $block hold] \
    [dict get $block nominal_setup] [dict get $block nominal_hold]]
  dict lappend rows [list $group $clock $direction] $row
  foreach model_slack $model nominal [list [dict get $block nominal_setup] [dict get $block nominal_hold]] \
      check {setup hold} {
    if {![string is double -strict $nominal]} {
      continue
    }
    if {$direction eq "output" && $check eq "hold"} {
      set output_hold_optimism [expr {max($output_hold_optimism, $model_slack - $nominal)}]
      continue
    }
    if {$check eq "setup"} {
      set kind [expr {$direction eq "input" ? "input_setup_optimism" : "output_setup_pessimism"}]
      set offset [expr {$direction eq "input" ? $model_slack - $nominal : $nominal - $model_slack}]
      dict set extremes $kind [expr {max([dict get $extremes $kind], $offset)}]
    }
    set difference [expr {abs($model_slack - $nominal)}]
    if {$difference > $worst_difference} {
      set worst_difference $difference
      set worst_port $name
    }
  }
}
handoff_readback_check $step [expr {[dict size $timed] > 0 && ![llength $unconstrained]}] \
  "[dict size $timed] ports timed through the model[expr {[llength $unconstrained] ? ", [llength $unconstrained] without an arc, such as [lindex $unconstrained 0]" : ""}]"
set missing [lmap name [dict keys $timed] {expr {[dict exists $block_slacks $name] ? [continue] : $name}}]
handoff_readback_check $step [expr {[dict size $block_slacks] > 0 && ![llength $missing]}] \
  "block figures for [expr {[dict size $timed] - [llength $missing]}] of [dict size $timed] ports"
handoff_readback_check $step [expr {$worst_difference <= $tolerance && [dict size $block_slacks] > 0}] \
  [format "model slack within %.1f ps of the block's without derates, worst %.1f ps at %s" \
    $tolerance $worst_difference $worst_port]
puts [format "Read-back: the model's output hold slack is up to %.1f ps optimistic" $output_hold_optimism]
puts [format "Read-back: the model's input setup slack is up to %.1f ps optimistic" \
  [dict get $extremes input_setup_optimism]]
puts [format "Read-back: the model's output setup slack is up to %.1f ps pessimistic" \
  [dict get $extremes output_setup_pessimism]]

# Write the worst slack of each port group
# Columns: group, clock, direction, ports, then setup and hold slack of the model, of the block
# with the constraints' derates, and of the block without them.
proc worst {rows column} {
  set values [lmap row $rows {
    set value [lindex $row $column]
    expr {[string is double -strict $value] ? $value : [continue]}
  }]
  return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
}
set channel [open $comparison w]
puts $channel [list output_hold_optimism [format %.1f $output_hold_optimism]]
dict for {kind value} $extremes {
  puts $channel [list $kind [format %.1f $value]]
}
foreach key [lsort [dict keys $rows]] {
  set group_rows [dict get $rows $key]
  set line [list {*}$key [llength $group_rows]]
  foreach column {1 2 3 4 5 6} {
    lappend line [worst $group_rows $column]
  }
  puts $channel $line
  puts "Read-back: $line"
}
close $channel
puts "Read-back: port groups in $comparison"
exit [expr {$::handoff_readback_failures > 0}]
