# Guard: every clock pin keeps the clock branch that it had before the tree step's edits
# A branch root is the net above a clock pin's buffers: a clock port's net, a clock gate's or an
# inverter's output. Balancing moves groups of clock pins up and down the buffers of their own
# branch, so no pin may change its root; run p9's trunk fed a lane register from the decoder's
# gate, which the sign-off's equivalence found only after layout.

# Find the driver of a net
proc sidelink_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Find the net that feeds a buffer, or nothing for any other cell
proc sidelink_buffer_feed {inst} {
  if {$inst eq {} || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    return {}
  }
  return [[$inst findITerm A] getNet]
}

# Find the root of a leaf's branch, above its buffers
# A clock gate or an inverter ends the walk, so two leaves share a root only when they are
# clocked by the same gate.
proc sidelink_branch_root {net} {
  while {1} {
    set feed [sidelink_buffer_feed [sidelink_net_driver $net]]
    if {$feed eq {} || $feed eq "NULL"} {
      return [$net getName]
    }
    set net $feed
  }
}

# Name a clock pin's branch root, without the escapes that some steps add to bus-like names
proc sidelink_root_name {net} {
  string map {\\ {}} [sidelink_branch_root $net]
}

# Map each register's and macro's clock pin to the root of its branch
proc sidelink_clock_roots {} {
  set roots [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq {} || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set roots [get_full_name $pin] [sidelink_root_name [$iterm getNet]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net ne "NULL" && [$iterm isInputSignal] && [regexp -nocase {clk} $pin]} {
        dict set roots "[$inst getName]/$pin" [sidelink_root_name $net]
      }
    }
  }
  return $roots
}

# Write the roots to a file, one pin and its root a line, with a tab between them
proc sidelink_write_clock_roots {roots file_name} {
  set file [open $file_name w]
  dict for {pin root} $roots {
    puts $file "$pin\t$root"
  }
  close $file
}

# Read roots written by sidelink_write_clock_roots
proc sidelink_read_clock_roots {file_name} {
  set roots [dict create]
  set file [open $file_name]
  foreach line [split [read -nonewline $file] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || [lindex $fields 0] eq {} || [lindex $fields 1] eq {}} {
      close $file
      error "Clock roots: unparsed line in $file_name: $line"
    }
    dict set roots {*}$fields
  }
  close $file
  return $roots
}

# Stop when a clock pin changed its branch root or went missing, or when there are no pins
proc sidelink_check_clock_roots {before after label} {
  if {[dict size $before] == 0 || [dict size $after] == 0} {
    error "Clock roots: no clock pins found ($label)"
  }
  set changed {}
  dict for {pin root} $before {
    if {![dict exists $after $pin]} {
      lappend changed "$pin: $root to nothing"
    } elseif {[dict get $after $pin] ne $root} {
      lappend changed "$pin: $root to [dict get $after $pin]"
    }
  }
  foreach line [lrange $changed 0 19] {
    puts "Clock roots: $line"
  }
  if {[llength $changed]} {
    error "Clock roots: [llength $changed] of [dict size $before] clock pins changed branch ($label)"
  }
  puts "Clock roots: all [dict size $before] clock pins keep their branch ($label)"
}
