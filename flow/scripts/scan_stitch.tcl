# Scan chain stitching by location

set block [ord::get_db_block]

# Tell each register's clock domain
set domains {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domains [sta::sta_to_db_inst $cell] $clock
  }
}

# Find the registers in a net's fan-in, a few cells deep
proc sidelink_fanin {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[sidelink_fanin [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Find the flops whose D a net reaches, a few cells deep
proc sidelink_fanout {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sidelink_fanout [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Collect the scan flops of each domain and their places
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {[dict get $domains $inst] eq "ring_clk"} {
    lappend ring_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# Find each synchronizer's first stage
# A first stage takes its D from the other domain (through its reset gating) and feeds only the
# next flop's D. It is stitched right ahead of its second stage, so that its output feeds nothing
# but that flop and no chain ends on it.
set first_stage {}
foreach entry [concat $core_flops $ring_flops] {
  set inst [lindex $entry 0]
  set domain [dict get $domains $inst]
  set foreign 0
  foreach source [sidelink_fanin [[$inst findITerm D] getNet] 2] {
    if {[dict exists $domains $source] && [dict get $domains $source] ne $domain} {
      set foreign 1
    }
  }
  if {!$foreign || [[$inst findITerm QN] getNet] eq "NULL"} continue
  set loads [sidelink_fanout [[$inst findITerm QN] getNet] 2]
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [dict exists $domains $load] && [dict get $domains $load] eq $domain} {
    dict set first_stage $load $inst
  }
}

# Order a group of flops as a U: up the west half, down the east half
# Both ends then lie at the south edge, next to the scan pins.
proc sidelink_u_order {entries} {
  set sorted [lsort -integer -index 1 $entries]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Group the core flops by clock branch, each branch from west to east
# A chain then changes branch at most a few times, so that its shift paths see the skew inside
# a branch and not the skew between the free clock and the gated ones.
set branches [dict create]
foreach entry $core_flops {
  set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
  dict lappend branches [$clock_net getName] $entry
}
set sorted {}
foreach branch [lsort [dict keys $branches]] {
  set members [dict get $branches $branch]
  puts "Scan chains: [llength $members] core flops on $branch"
  lappend sorted {*}[lsort -integer -index 1 $members]
}

# Split the core flops into 15 stripes of equal count
set chains {}
set stripes 15
set count [llength $sorted]
for {set chain 0} {$chain < $stripes} {incr chain} {
  set first [expr {$chain * $count / $stripes}]
  set last [expr {($chain + 1) * $count / $stripes - 1}]
  lappend chains [sidelink_u_order [lrange $sorted $first $last]]
}
lappend chains [sidelink_u_order $ring_flops]

# Move each first stage ahead of its second stage
set placed_first [dict values $first_stage]
set chains [lmap order $chains {
  set stitched {}
  foreach inst $order {
    if {$inst in $placed_first} continue
    if {[dict exists $first_stage $inst]} {
      lappend stitched [dict get $first_stage $inst]
    }
    lappend stitched $inst
  }
  set stitched
}]

# Find a flop's output net, creating one if the output is open
proc sidelink_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set index 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [sidelink_output_net $block $inst]
  }

  # Move scan_out off its tie cell
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0 && [$tie_net getITermCount] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set domain [dict get $domains [lindex $order 0]]
  puts "Scan chain $index: [llength $order] flops on $domain, [[lindex $order 0] getName] first"
  incr index
}
puts "Scan chains: [dict size $first_stage] synchronizer first stages stitched ahead of their second"
