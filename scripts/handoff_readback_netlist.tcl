# Netlist read-back

source [file join [file dirname [info script]] handoff_readback_common.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(READBACK_DESIGN)
set power_pins $::env(READBACK_POWER_PINS)
set step [expr {$power_pins ? "netlist_power" : "netlist"}]
set netlist $::env(READBACK_VIEW)[expr {$power_pins ? "_power" : ""}].v
set lef $::env(READBACK_VIEW).lef
if {![handoff_readback_file $step $netlist]} {
  exit 1
}

# Count the instances and their names in the text
set channel [open $netlist r]
set text [read $channel]
close $channel
set written 0
set names {}
foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(} $text] {
  if {$master ne "module"} {
    incr written
    dict set names $name 1
  }
}

# Read and link the netlist on the kit's and macros' abstracts
# No Liberty is read, because the macros' timing views have no supply pins and their supply
# connections would then be dropped.
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
set linked [expr {![catch {
  read_verilog $netlist
  link_design $design
} message]}]
handoff_readback_check $step $linked "OpenROAD links module $design[expr {$linked ? "" : ": $message"}]"
if {!$linked} {
  exit 1
}
set block [ord::get_db_block]
set instances [$block getInsts]
handoff_readback_check $step [expr {$written > 0 && [llength $instances] == $written
  && [dict size $names] == $written}] \
  "[llength $instances] instances linked of $written in the text, with [dict size $names] names"

# Compare the ports with the abstract's pins
set pins {}
if {[handoff_readback_file $step $lef]} {
  set channel [open $lef r]
  set pins [lsort [regexp -all -inline -line {^\s*PIN\s+\S+} [read $channel]]]
  close $channel
  set pins [lsort [lmap pin $pins {lindex $pin 1}]]
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {!$power_pins} {
  set ports [lsort [concat $ports VDD VSS]]
}
set missing [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
set extra [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
handoff_readback_check $step [expr {[llength $pins] && ![llength $missing] && ![llength $extra]}] \
  "[llength $ports] ports for [llength $pins] abstract pins[expr {[llength $missing] ? ", no port for [lrange $missing 0 2]" : ""}][expr {[llength $extra] ? ", not in the abstract [lrange $extra 0 2]" : ""}]"

# Count the macros and the cells without a function
set masters {}
set physical_only [find_physical_only_masters]
set physical 0
foreach instance $instances {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    dict incr masters [$master getName]
  }
  if {[$master getName] in $physical_only} {
    incr physical
  }
}
set expected {fakeram_256x64 4 fakeregfile_128x64 2 fakeregfile_64x64 4}
handoff_readback_check $step [expr {[lsort -stride 2 $masters] eq [lsort -stride 2 $expected]}] \
  "macros [lsort -stride 2 $masters]"
puts "Read-back: [expr {[llength $instances] - $physical}] cells with a function, $physical without"

# Check the supplies
# The plain netlist has no cell without a function. In the other one every cell's supply pins
# are connected to the block's supply ports.
if {!$power_pins} {
  handoff_readback_check $step [expr {$physical == 0}] "$physical cells without a function"
} else {
  set floating {}
  set supply_pins 0
  foreach instance $instances {
    foreach iterm [$instance getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend floating "[$instance getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  handoff_readback_check $step [expr {$supply_pins > 0 && ![llength $floating]}] \
    "$supply_pins supply pins, [llength $floating] not on VDD or VSS[expr {[llength $floating] ? ", such as [lindex $floating 0]" : ""}]"
}
exit [expr {$::handoff_readback_failures > 0}]
