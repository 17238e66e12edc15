# Start cells swapped after the ECO

# Read both designs
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_BASE_ODB)
set start [[$start_db getChip] getBlock]
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(ECO_SWAPPED_ODB)
set final [[$final_db getChip] getBlock]

# Read the ECO's own list
set listed [dict create]
set file [open $::env(ECO_EXCEPT)]
foreach line [split [read -nonewline $file] "\n"] {
  dict set listed [lindex [split $line "\t"] 1] 1
}
close $file

# Add every start cell whose master differs and that the list lacks
set added 0
set file [open $::env(ECO_EXCEPT) a]
foreach inst [$start getInsts] {
  set other [$final findInst [$inst getName]]
  if {$other eq "NULL" || [dict exists $listed [$inst getName]]} continue
  if {[[$other getMaster] getName] ne [[$inst getMaster] getName]} {
    puts $file "resized\t[$inst getName]"
    incr added
  }
}
close $file
puts "Swapped cells: $added start cells of another master added to $::env(ECO_EXCEPT)"
