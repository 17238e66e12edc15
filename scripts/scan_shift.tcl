# Scan shift simulation

set root [file normalize [file dirname [info script]]/..]
set build [file normalize $::env(SIDELINK_BUILD)]
set cells $::env(PLATFORM_DIR)/verilog/stdcell

# Stop with the verdict
proc scan_fail {message} {
  puts "FAIL scan shift: $message"
  exit 1
}

# Check the tools and inputs
foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    scan_fail "$tool not found"
  }
}
if {![regexp {version (\d+)\.} [exec iverilog -V 2>@1] -> version] || $version < 13} {
  scan_fail "Icarus 13 needed, because older versions leave the cell models' delayed clocks undriven"
}
set cell_files [glob -nocomplain $cells/asap7sc7p5t_*_RVT_*.v]
if {[llength $cell_files] != 5 || ![file exists $cells/empty.v]} {
  scan_fail "cell models missing in $cells"
}
set macro_models [glob -nocomplain $root/rtl/macros/*.sv]
if {[llength $macro_models] != 3} {
  scan_fail "SRAM models missing in $root/rtl/macros"
}
if {![file exists $::env(SIDELINK_DB)]} {
  scan_fail "no database $::env(SIDELINK_DB)"
}
file mkdir $build

# Load the design
read_db $::env(SIDELINK_DB)
set block [ord::get_db_block]
puts "Scan shift: [file tail $::env(SIDELINK_DB)], [llength [$block getInsts]] instances"

# Find the next scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst 0]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} continue
      set inverting [expr {$kind in {INV CKINV}}]
      foreach load [scan_loads [$output getNet]] {
        lassign $load type object inversions
        lappend found [list $type $object [expr {$inversions + $inverting}]]
      }
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
# Every SDFH shifts through QN, so a chain inverts once per flop and once per inverter.
set table {}
set seen {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    scan_fail "no port scan_in\[$chain\]"
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[llength $flops] > 1} {
      scan_fail "chain $chain forks to [llength $flops] scan inputs after $length flops"
    }
    if {![llength $flops]} {
      set ends [lsort -unique [lmap load $loads {
        if {[lrange $load 0 1] ne [list port "scan_out\[$chain\]"]} continue
        lindex $load 2
      }]]
      if {[llength $ends] != 1} {
        scan_fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
      }
      incr inversions [lindex $ends 0]
      break
    }
    lassign [lindex $flops 0] type flop inverters
    if {[dict exists $seen $flop]} {
      scan_fail "[$flop getName] is in chain $chain and chain [dict get $seen $flop]"
    }
    dict set seen $flop $chain
    incr length
    incr inversions [expr {$inverters + 1}]
    set net [[$flop findITerm QN] getNet]
  }
  set inverted [expr {$inversions % 2}]
  lappend table "$chain $length $inverted"
  puts "Scan shift: chain $chain has $length flops, [expr {$inverted ? "inverting" : "not inverting"}]"
}
set table_file $build/chains.txt
set channel [open $table_file w]
puts $channel [join $table \n]
close $channel

# Write the netlist, or take the one given
if {[info exists ::env(SIDELINK_NETLIST)] && $::env(SIDELINK_NETLIST) ne ""} {
  set netlist [file normalize $::env(SIDELINK_NETLIST)]
  if {![file exists $netlist]} {
    scan_fail "no netlist $netlist"
  }
} else {
  set netlist $build/netlist.v
  write_verilog $netlist
}
puts "Scan shift: simulating $netlist"

# Build the cell models of every threshold voltage
# The kit's Verilog names only the RVT cells, so the LVT and SLVT cells get renamed copies. Every
# flop output is delayed by 10 ps, so that no flop takes its neighbour's new value in the same
# edge when its own clock passes more zero-delay buffers or a clock gate.
set models {}
foreach file [lsort $cell_files] {
  set channel [open $file]
  append models [read $channel] \n
  close $channel
}
set channel [open $cells/empty.v]
append models [read $channel] \n
close $channel
regsub -all {buf \((QN?), } $models {buf #0.01 (\1, } models
regsub -all {primitive .*?endprimitive} $models {} cells_only
set model_file $build/cells.v
set channel [open $model_file w]
puts $channel $models
foreach flavour {L SL} {
  regsub -all {(module \w+)_ASAP7_75t_R\M} $cells_only "\\1_ASAP7_75t_$flavour" renamed
  puts $channel $renamed
}
close $channel

# Compile the netlist with the cell and SRAM models
puts "Scan shift: compiling with Icarus"
set simulation $build/scan_shift.vvp
if {[catch {exec iverilog -g2012 -o $simulation -s scan_shift_tb $root/scripts/scan_shift_tb.sv \
    $netlist $model_file {*}$macro_models >& $build/compile.log}]} {
  scan_fail "compile failed, see $build/compile.log"
}

# Shift every chain and read the verdict
set channel [open "|vvp -n $simulation +chains=$table_file 2>@1"]
set log [open $build/run.log w]
set summary ""
while {[gets $channel line] >= 0} {
  puts $line
  puts $log $line
  if {[regexp {^Scan shift: (\d+) passed, (\d+) failed$} $line -> passed failed]} {
    set summary [list $passed $failed]
  }
}
close $log
if {[catch {close $channel} message]} {
  scan_fail "simulation ended with an error: $message"
}
if {$summary eq ""} {
  scan_fail "no result line in $build/run.log"
}
lassign $summary passed failed
if {$passed != 16 || $failed != 0} {
  scan_fail "$passed of 16 chains shift their full length"
}
puts "PASS scan shift: 16 chains shift their full length, [llength [dict keys $seen]] flops"
