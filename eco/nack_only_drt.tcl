# NACK-only resources ECO detailed route

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set eco_start [clock seconds]

# Read the globally routed ECO
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_GLOBAL)
set block [ord::get_db_block]

# Read the nets to route
proc eco_read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  return $lines
}
set reroute [eco_read_lines $::env(ECO_REROUTED)]

# Check that every net to route has its guides
set unguided {}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name to route is not in the design"
  }
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
      && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "ECO: [llength $unguided] nets to route have no guides, such as [lrange $unguided 0 4]"
}
puts "ECO: [llength $reroute] nets to route, each with its guides"

# Set the detailed router's arguments as the flow does
set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_arguments -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_drc.rpt

# Route in detail, each attempt in a session of its own
# Where old wires stay, the router can stop with DRT-1231 on a pin of a net that it ripped up
# (run e2 met it in iteration 2 on a start flop's D pin). A second detailed_route in the same
# session starts from the first one's partial result, and run e2's went from 935 violations to
# 42,679, so each attempt starts again from this session's database. After DRT-1231 the signal
# nets of the pin's cell lose their wires too, and the router runs again, at most five times.
set attempt_db [file rootname $::env(ECO_OUTPUT)]-attempt.odb
for {set attempt 1} {1} {incr attempt} {
  log_cmd write_db $attempt_db
  set commands [join [list \
    [list read_db $attempt_db] \
    [list detailed_route {*}$route_arguments] \
    {if {[drt::detailed_route_num_drvs] > 0} {error "detailed routing ended with violations"}} \
    [list write_db $::env(ECO_OUTPUT)]] "\n"]
  set route_log [file rootname $::env(ECO_OUTPUT)]-attempt$attempt.log
  puts "ECO: detailed routing attempt $attempt, log in $route_log"
  set failed [catch {exec [info nameofexecutable] -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) /dev/stdin << $commands > $route_log 2>@1} message]
  set file [open $route_log]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {Number of violations|optimization iteration|ERROR} $line]} {
      puts $line
    }
  }
  if {!$failed} {
    break
  }
  set found [regexp {DRT-1231\]\s+Pin\s+(\S+)} $text -> pin_name]
  if {!$found || $attempt == 5} {
    error "ECO: detailed routing attempt $attempt failed: $message"
  }
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: DRT-1231 on $pin_name, whose cell is not found"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend reroute [$net getName]
  }
  puts "ECO: DRT-1231 on $pin_name, routing again without the wires of [$inst getName]'s signal nets"
}
file delete $attempt_db

set nets_rerouted [llength [lsort -unique $reroute]]
puts "ECO: $nets_rerouted nets routed again"

puts "ECO: done in [expr {[clock seconds] - $eco_start}] s"
