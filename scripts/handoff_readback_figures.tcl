# Hand-off figures for the integration notes

set out $::env(READBACK_OUT)
set view $::env(READBACK_VIEW)
set corners $::env(READBACK_CORNERS)
set corner_names {slow SS fast FF}

# Read a file of Tcl lists, or nothing when it is missing
proc read_lines {path} {
  if {![file isfile $path]} {
    puts "Read-back figures: $path is missing"
    return {}
  }
  set channel [open $path r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# Read a session's run time and peak memory
proc session_cost {path} {
  set line [lindex [read_lines $path] 0]
  if {[llength $line] != 2} {
    return {- -}
  }
  lassign $line seconds kilobytes
  return [list [format %.0f $seconds] [format %.1f [expr {$kilobytes / 1048576.0}]]]
}

# Format a list table
proc table {header rows} {
  set lines [list ".. list-table::" "   :header-rows: 1" ""]
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  return [concat $lines [list ""]]
}

set text [list "Hand-off figures" "================" "" \
  "From ``$::env(READBACK_SOURCE)``, read back from ``$view``." ""]

# List the views with their cost
set rows {}
foreach suffix [list .gds .lef {*}[lmap corner $corners {string cat _ $corner .lib}] .v _power.v \
    {*}[lmap corner $corners {string cat _ $corner .spef}] _func.sdc _shift.sdc] {
  set file $view$suffix
  set size missing
  if {[file isfile $file]} {
    set size [format %.2f [expr {[file size $file] / 1048576.0}]]
  }
  lassign [session_cost $::env(READBACK_LOGS)/handoff_[file tail $file].time] seconds memory
  lappend rows [list "``[file tail $file]``" $size $seconds $memory]
}
lappend text "Views" "-----" "" {*}[table {View {Size (MB)} {Build (s)} {Peak memory (GB)}} $rows]

# List the read-back steps
set results [read_lines $out/results.txt]
set rows {}
foreach step $::env(READBACK_STEPS) {
  set passed [llength [lsearch -all -regexp $results "^PASS $step: "]]
  set failed [llength [lsearch -all -regexp $results "^FAIL $step: "]]
  lassign [session_cost $out/logs/$step.time] seconds memory
  lappend rows [list $step $passed $failed $seconds $memory]
}
lappend text "Read-back" "---------" "" {*}[table {Step Passed Failed {Run (s)} {Peak memory (GB)}} $rows]

# List the pin map
set rows {}
foreach line [lsort -index 0 [read_lines $out/pin_map.txt]] {
  lassign $line group bits edge layer from to order
  set span $from
  if {$from ne $to} {
    set span "$from to $to"
  }
  lappend rows [list "``$group``" $bits $edge $layer $span $order]
}
lappend text "Pins" "----" "" \
  "Positions run along the edge, from the south end of the west and east edges and from the west end of the north and south edges. The order is that of rising bit number." "" \
  {*}[table {Port Bits Edge Layer {Position (um)} Order} $rows]

# List the clock insertion delays
set rows {}
foreach corner $corners {
  foreach line [read_lines $::env(READBACK_BLOCK)/block_$corner.txt] {
    if {[lindex $line 0] ne "clock"} {
      continue
    }
    set values [lrange $line 2 end]
    lappend rows [list [dict get $corner_names $corner] "``[lindex $line 1]``" [dict get $values registers] \
      [dict get $values min] [dict get $values mean] [dict get $values max] [dict get $values reference]]
  }
}
lappend text "Clock insertion delay" "---------------------" "" \
  "Latency from an ideal edge at the pin to each register, midway between early and late arrival, with the constraints' derates." "" \
  {*}[table {Corner Clock Registers {Min (ps)} {Mean (ps)} {Max (ps)} {Port reference (ps)}} $rows]

# List the port slacks of the model beside the block's
proc offset {offsets kind} {
  return [expr {[dict exists $offsets $kind] ? [join [dict get $offsets $kind] {, }] : "-"}]
}
set macro_ends {}
set offsets {}
foreach corner $corners {
  foreach line [read_lines $::env(READBACK_BLOCK)/block_$corner.txt] {
    if {[lindex $line 0] eq "macro_ends"} {
      lappend macro_ends "[lindex $line 1] at [dict get $corner_names $corner]"
    }
  }
}
set rows {}
foreach corner $corners {
  foreach line [read_lines $out/liberty_$corner.txt] {
    if {[lindex $line 0] in {output_hold_optimism input_setup_optimism output_setup_pessimism}} {
      dict lappend offsets [lindex $line 0] "[lindex $line 1] ps at [dict get $corner_names $corner]"
      continue
    }
    lassign $line group clock direction ports model_setup model_hold setup hold nominal_setup nominal_hold
    lappend rows [list [dict get $corner_names $corner] $group "``$clock``" $direction $ports \
      $model_setup $setup $nominal_setup $model_hold $hold $nominal_hold]
  }
}
set note [join [list \
  "Worst slack of each port group." \
  "The model is timed in a top with the budgets counted from the block's port reference." \
  "The block figures come from the final database with the hand-off SPEF and SDC," \
  "with the constraints' derates and without them." \
  "Macros that end or start a port path: [join $macro_ends {, }]." \
  "Against the block without derates, the model's slack is optimistic by up to" \
  "[offset $offsets input_setup_optimism] for input setup and by up to" \
  "[offset $offsets output_hold_optimism] for output hold, and pessimistic by up to" \
  "[offset $offsets output_setup_pessimism] for output setup."] " "]
lappend text "Port slack" "----------" "" $note "" \
  {*}[table {Corner Group Clock Direction Ports {Model setup} {Block setup} {Block setup, no derate} \
    {Model hold} {Block hold} {Block hold, no derate}} $rows]

set channel [open $out/figures.rst w]
puts $channel [join $text "\n"]
close $channel
