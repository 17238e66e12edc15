# Own check: every clock pin of a database is clocked by the branch it had after placement
# Writes the roots of CLOCK_ROOTS_ODB to CLOCK_ROOTS_OUT; with CLOCK_ROOTS_REFERENCE, compares
# them with the roots written from the placed database, and fails on any change.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ROOTS_ODB)
source [file join [file dirname [info script]] .. flow scripts clock_roots.tcl]
set roots [sidelink_clock_roots]
sidelink_write_clock_roots $roots $::env(CLOCK_ROOTS_OUT)
puts "Clock roots: [dict size $roots] clock pins of [file tail $::env(CLOCK_ROOTS_ODB)]"
if {[info exists ::env(CLOCK_ROOTS_REFERENCE)] && $::env(CLOCK_ROOTS_REFERENCE) ne {}} {
  sidelink_check_clock_roots [sidelink_read_clock_roots $::env(CLOCK_ROOTS_REFERENCE)] $roots \
    "[file tail $::env(CLOCK_ROOTS_ODB)] against placement"
}
