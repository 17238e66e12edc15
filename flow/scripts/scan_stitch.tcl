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

# Find the clock branch of a net
# A branch is named by the net that its clock gate or the clock port drives. The search steps up
# through tree buffers and inverters, so that the flops group alike before and after the tree.
proc sidelink_branch {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# Collect the scan flops of each domain with their places and branches
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set branch [[sidelink_branch [[$inst findITerm CLK] getNet]] getName]
  set entry [list $inst $x $y $branch]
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

# Order a group of flops as a snake over columns of equal count
# A hop between two leaves of the clock tree is a path with no logic that sees their skew, so the
# columns are about as wide as the step along them and neighbours in a chain mostly share a leaf.
# On run p6's tree this gave a third fewer hops between leaves than the U order of the same
# flops. An even count of columns puts both ends at the south edge, next to the scan pins.
proc sidelink_snake_order {entries} {
  set count [llength $entries]
  if {$count < 4} {
    return [lmap entry [lsort -integer -index 1 $entries] {lindex $entry 0}]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column_width [expr {sqrt(3.0 * $width * $height / $count)}]
  set columns [expr {2 * max(1, min($count / 4, round($width / $column_width / 2.0)))}]

  set sorted [lsort -integer -index 1 $entries]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 2 [lrange $sorted $first $last]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Group the core flops by clock branch, each branch from west to east
# A chain changes branch only where its stripe ends one branch and starts the next, so that its
# shift paths see the skew inside a branch and not the skew between the free clock and the
# gated ones.
set branches [dict create]
foreach entry $core_flops {
  dict lappend branches [lindex $entry 3] $entry
}
set sorted {}
foreach branch [lsort [dict keys $branches]] {
  set members [dict get $branches $branch]
  puts "Scan chains: [llength $members] core flops on $branch"
  lappend sorted {*}[lsort -integer -index 1 $members]
}

# Split the core flops into 15 stripes of equal count
# Each branch's part of a stripe is ordered on its own, so that the chain crosses each branch
# boundary once.
set chains {}
set stripes 15
set count [llength $sorted]
for {set chain 0} {$chain < $stripes} {incr chain} {
  set first [expr {$chain * $count / $stripes}]
  set last [expr {($chain + 1) * $count / $stripes - 1}]
  set parts [dict create]
  foreach entry [lrange $sorted $first $last] {
    dict lappend parts [lindex $entry 3] $entry
  }
  set order {}
  dict for {branch members} $parts {
    lappend order {*}[sidelink_snake_order $members]
  }
  lappend chains $order
}
lappend chains [sidelink_snake_order $ring_flops]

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
