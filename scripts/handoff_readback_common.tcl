# Hand-off read-back helpers

source $::env(READBACK_SCRIPTS)/handoff_common.tcl

# Report one read-back check and count its failures
proc handoff_readback_check {step passed detail} {
  if {$passed} {
    puts "PASS $step: $detail"
  } else {
    puts "FAIL $step: $detail"
    incr ::handoff_readback_failures
  }
  return $passed
}
set ::handoff_readback_failures 0

# Read a view for a read-back check, or fail the check when it is missing
proc handoff_readback_file {step path} {
  set found [expr {[file isfile $path] && [file size $path] > 0}]
  handoff_readback_check $step $found \
    "[file tail $path] [expr {$found ? "has [file size $path] bytes" : "is missing or empty"}]"
  return $found
}

# Name the interface of a port
proc handoff_port_group {port} {
  foreach {pattern group} {clk clock ring_clk clock s_axis_re_* west pst_in_* pass-through
      pst_out_* pass-through m_axis_sl_* north ring_*rst_n reset rst_n reset ring_* ring
      scan_* scan test_mode scan} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return other
}
