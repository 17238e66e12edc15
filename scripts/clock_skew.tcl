# Clock insertion delay and macro skew

set database $::env(SIDELINK_DB)
set mode [expr {[info exists ::env(SIDELINK_MODE)] ? $::env(SIDELINK_MODE) : "func"}]

# Stop with the verdict
proc skew_fail {message} {
  puts "FAIL clock skew: $message"
  exit 1
}

# Load the design at both corners
if {![file exists $database]} {
  skew_fail "no database $database"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set corners $::env(CORNERS)

# Stop before a database without a tree, where every latency would be a bare wire
set root_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$root_loads > 50} {
  skew_fail "clk drives $root_loads pins straight from its port, so [file tail $database] has no clock tree"
}

# Take the extracted parasitics when the flow wrote them, else estimate them from global routes
# The placement estimate read the port registers at most 46.7 ps from the mean on run p6's tree,
# and routing gave 97.3 ps, because it misses the router's detours and layers. Global routes of
# the same tree gave 93.0 ps. A database without routes is routed here, which takes about as
# long as the flow's global route.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the database's global routes"
} else {
  set route_start [clock seconds]
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes made here in [expr {[clock seconds] - $route_start}] s"
}

# Read the constraints on the built tree
# The flow exports SDC_MODE=flow, so the mode is named the way sign-off names it.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SIDELINK_SDC)
puts "Clock skew: [file tail $database], mode $mode, corners $corners, parasitics $parasitics"

# Find the clock latency of a sink at each corner, midway between its early and late arrival
proc sink_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock]
          || $path_clock ne $clock} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$side eq "min"} {
        dict set early $corner [expr {[dict exists $early $corner] ? min($arrival, [dict get $early $corner]) : $arrival}]
      } else {
        dict set late $corner [expr {[dict exists $late $corner] ? max($arrival, [dict get $late $corner]) : $arrival}]
      }
    }
    $paths finish
  }
  set latency {}
  dict for {corner time} $early {
    if {[dict exists $late $corner]} {
      dict set latency $corner [expr {($time + [dict get $late $corner]) / 2}]
    }
  }
  return $latency
}

# Name the macros
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macro_masters [[$inst getMaster] getName]
  }
}
set macro_count [tcl::mathop::+ {*}[dict values $macro_masters]]
if {!$macro_count} {
  skew_fail "no macros in [file tail $database]"
}

# Collect the registers on port paths
# These capture from an input or launch to an output that has a port budget. The clocks,
# resets and static test controls have none.
set budget_inputs [get_ports -quiet {s_axis_re_* pst_in_data* m_axis_sl_tready ring_in_* ring_node_id* scan_in*}]
set budget_outputs [get_ports -quiet {s_axis_re_tready pst_out_data* m_axis_sl_t* ring_out_* scan_out*}]
set port_cells {}
foreach cell [concat \
    [get_fanout -from $budget_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $budget_outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}

# Measure every sink of each clock
# A macro pin is a clock sink when the clock's own paths reach it.
report_worst_slack -max -digits 1
set latencies {}
set periods {}
set timed_macros {}
set unmeasured {}
set macro_cells [concat {*}[lmap master [dict keys $macro_masters] {
  get_cells -hierarchical -filter "ref_name == $master"
}]]
foreach clock {clk ring_clk} {
  dict set periods $clock [get_property [get_clocks $clock] period]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_property $cell ref_name]
    if {[string match ICG* $cell_name] || [dict exists $macro_masters $cell_name]} continue
    set group [expr {[dict exists $port_cells [get_full_name $cell]] ? "ports" : "other"}]
    set latency_by_corner [sink_latency $pin $clock]
    if {[dict size $latency_by_corner] != [llength $corners]} {
      lappend unmeasured [get_full_name $pin]
    }
    dict for {corner latency} $latency_by_corner {
      dict lappend latencies [list $clock $corner $group] [list [get_full_name $pin] $latency]
    }
  }
  foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      dict for {corner latency} [sink_latency $pin $clock] {
        dict lappend latencies [list $clock $corner macros] [list [get_full_name $pin] $latency]
        dict set timed_macros [list $corner [get_full_name $cell]] 1
      }
    }
  }
}

# Print the insertion delay by clock and group
# A sink's latency lies midway between its early and late arrival, as for the port budgets.
if {[llength $unmeasured]} {
  skew_fail "[llength $unmeasured] register clock pins without a rising clock arrival at every corner, such as [lindex $unmeasured 0]"
}
puts [format "%-6s %-9s %-24s %6s %8s %8s %8s %8s %9s" corner clock group sinks "min ps" "mean ps" \
  "max ps" "skew ps" "off mean"]
set failures {}
set summary {}
set port_lines {}
foreach corner $corners {
  foreach clock {clk ring_clk} {
    set groups {}
    foreach group {ports other macros} {
      if {[dict exists $latencies [list $clock $corner $group]]} {
        dict set groups $group [dict get $latencies [list $clock $corner $group]]
      }
    }
    set register_times {}
    foreach group {ports other} {
      if {[dict exists $groups $group]} {
        lappend register_times {*}[lmap entry [dict get $groups $group] {lindex $entry 1}]
      }
    }
    if {![llength $register_times]} {
      skew_fail "no registers on $clock at the $corner corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set limit [expr {max(0.05 * [dict get $periods $clock], 30.0)}]
    foreach {group label} {ports "registers on port paths" other "other registers" macros "macro clock pins"} {
      if {![dict exists $groups $group]} {
        if {$group ne "other"} {
          puts [format "%-6s %-9s %-24s %6d" $corner $clock $label 0]
        }
        continue
      }
      set times [lmap entry [dict get $groups $group] {lindex $entry 1}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set off [expr {max($high - $mean, $mean - $low)}]
      puts [format "%-6s %-9s %-24s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $corner $clock $label \
        [llength $times] $low $average $high [expr {$high - $low}] $off]
    }
    puts [format "%-6s %-9s %-24s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock "all registers" \
      [llength $register_times] [tcl::mathfunc::min {*}$register_times] $mean \
      [tcl::mathfunc::max {*}$register_times] \
      [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]

    # Name the port register furthest from the mean
    if {[dict exists $groups ports]} {
      set over 0
      set worst {}
      foreach entry [dict get $groups ports] {
        lassign $entry pin latency
        set off [expr {$latency - $mean}]
        incr over [expr {abs($off) > $limit}]
        if {$worst eq {} || abs($off) > abs([lindex $worst 1])} {
          set worst [list $pin $off]
        }
      }
      lappend port_lines [format "Clock skew: %s port registers at %s up to %+.1f ps off the mean (%s), %d of %d over %.1f ps" \
        $clock $corner [lindex $worst 1] [lindex $worst 0] $over [llength [dict get $groups ports]] $limit]
    }

    # Hold each macro's clock pin near the registers' mean arrival
    if {[dict exists $groups macros]} {
      foreach entry [lsort -index 0 [dict get $groups macros]] {
        lassign $entry pin latency
        set off [expr {$latency - $mean}]
        puts [format "%-6s %-9s %-50s %8.1f ps, %+7.1f ps off the mean (limit %.1f)" $corner $clock \
          $pin $latency $off $limit]
        if {abs($off) > $limit} {
          lappend failures [format "%s at %s %+.1f ps" $pin $corner $off]
        }
        lappend summary [expr {abs($off)}]
      }
    }
  }
}

puts [join $port_lines "\n"]

# Judge the macros against the port skew limit
foreach corner $corners {
  set timed [llength [lsearch -all -index 0 [dict keys $timed_macros] $corner]]
  if {$timed != $macro_count} {
    skew_fail "$timed of $macro_count macros have a timed clock pin at the $corner corner"
  }
}
if {[llength $failures]} {
  skew_fail "[llength $failures] macro clock pins off the registers' mean by more than 5% of the period or 30 ps: [join [lrange $failures 0 4] ", "]"
}
puts [format "PASS clock skew: the clock pins of %d macros within 5%% of the period or 30 ps of their clock's mean at %s, worst %.1f ps" \
  $macro_count [join $corners " and "] [tcl::mathfunc::max {*}$summary]]
