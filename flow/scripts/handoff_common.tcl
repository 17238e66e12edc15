# Hand-off view helpers

# Read the standard-cell and macro libraries of one corner
proc handoff_read_corner {corner} {
  set key "[string toupper $corner]_LIB_FILES"
  if {![info exists ::env($key)] || ![llength $::env($key)]} {
    error "no libraries for corner $corner: $key is empty"
  }
  foreach file $::env($key) {
    read_liberty $file
  }
}

# Read the final database
proc handoff_read_db {} {
  set odb $::env(HANDOFF_ODB)
  if {![file isfile $odb] || [file size $odb] == 0} {
    error "no database at '$odb'"
  }
  puts "Hand-off: reading $odb"
  read_db $odb
  return [ord::get_db_block]
}

# Report one check, and remove the view and stop when it fails
proc handoff_check {view passed detail} {
  if {$passed} {
    puts "PASS [file tail $view]: $detail"
    return
  }
  puts "FAIL [file tail $view]: $detail"
  file delete $view
  error "[file tail $view] failed its check"
}

# Read a written view
proc handoff_text {view} {
  handoff_check $view [expr {[file isfile $view] && [file size $view] > 0}] \
    "[expr {[file isfile $view] ? [file size $view] : 0}] bytes"
  set channel [open $view r]
  set text [read $channel]
  close $channel
  return $text
}

# Name the clock of a port
# Chain 15 of the scan ports shifts on the ring clock, as the ring ports do.
proc handoff_port_clock {port} {
  if {[string match ring_* $port] || $port in {scan_in[15] scan_out[15]}} {
    return ring_clk
  }
  return clk
}

# List the arcs that the functional model gives a port
# The clock pins carry their insertion delay. A reset has only the 1 ns bound of its release,
# as a setup arc, because its assertion is asynchronous. scan_en and test_mode are held
# constant in every mode, so they have no arc.
proc handoff_port_arcs {port direction} {
  switch -- $port {
    clk - ring_clk {
      return [list [list "" min_clock_tree_path] [list "" max_clock_tree_path]]
    }
    rst_n - ring_rst_n {
      return [list [list [handoff_port_clock $port] setup_rising]]
    }
    scan_en - test_mode {
      return {}
    }
  }
  set clock [handoff_port_clock $port]
  if {$direction eq "output"} {
    return [list [list $clock rising_edge]]
  }
  return [list [list $clock hold_rising] [list $clock setup_rising]]
}
