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
