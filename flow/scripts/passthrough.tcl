# Pass-through pins, flops and fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Find each bit's flop of a pass-through stage from its port
# Stage one takes its D from pst_in_data and stage two drives pst_out_data, each directly or
# through the one inverter or buffer that synthesis leaves beside an ASAP7 flop.
proc sidelink_stage_flops {block port flop_pin} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match "${port}*" [$bterm getName]]} continue
    regexp {(\d+)\D*$} [$bterm getName] -> bit
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] && [llength [$inst getITerms]] == 4} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $flop_pin && [[[$iterm getInst] getMaster] isSequential]} {
          dict set flops $bit [$iterm getInst]
        }
      }
    }
  }
  return $flops
}
set west_flops [sidelink_stage_flops $block pst_in_data D]
set east_flops [sidelink_stage_flops $block pst_out_data QN]
set bits [dict size $west_flops]

# Center the bus on the lower half of the edges
# Bit k of pst_in_data and pst_out_data share one M4 track, three tracks apart.
set pitch 0.144
set core_height [expr {[$core dy] / double($dbu)}]
set middle [expr {[$core yMin] / double($dbu) + 0.29 * $core_height}]
set first_track [expr {round(($middle - $pitch * $bits / 2.0 - 0.012) / 0.048)}]
set first_y [expr {0.012 + 0.048 * $first_track}]
set last_y [expr {$first_y + $pitch * ($bits - 1)}]

# Size the fences
# Each fence is as wide as the 8 um strip, so both stages lie within 10 um of their edges, and
# spans the bus's pins with 2 um to spare. The full cycle between the stages crosses the die, so
# neither may drift inward.
set row [expr {round(0.270 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set fence_low [expr {[$core yMin] + $row * int(floor((($first_y - 2.0) * $dbu - [$core yMin]) / $row))}]
set fence_high [expr {[$core yMin] + $row * int(ceil((($last_y + 2.0) * $dbu - [$core yMin]) / $row))}]
set fence_width [expr {$site * round(8.0 * $dbu / $site)}]

# Create the fences
# They stay empty of groups until global placement is done, because the global placer counts
# every blockage of the die against a fence's own capacity. Until then the flops are fixed in
# place and a soft blockage keeps other cells out.
foreach {name x1} [list pst_west [$core xMin] pst_east [expr {[$core xMax] - $fence_width}]] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $fence_low [expr {$x1 + $fence_width}] $fence_high
  $region setRegionType EXCLUSIVE
  set blockage [odb::dbBlockage_create $block $x1 $fence_low [expr {$x1 + $fence_width}] $fence_high]
  $blockage setSoft
}

# Place both pins of each bit and its two flops
set die_width [expr {[$die xMax] / double($dbu)}]
set row_orient {}
foreach core_row [$block getRows] {
  dict set row_orient [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}
for {set bit 0} {$bit < $bits} {incr bit} {
  set y [expr {$first_y + $pitch * $bit}]
  place_pin -pin_name "pst_in_data\[$bit\]" -layer M4 -location [list 0 $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  place_pin -pin_name "pst_out_data\[$bit\]" -layer M4 -location [list $die_width $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary

  # Put both flops of the bit in the row of its pins, alternating between two columns
  set flop_row [expr {round(floor(($y * $dbu - [$core yMin]) / $row))}]
  set flop_y [expr {[$core yMin] + $flop_row * $row}]
  set column [expr {$bit % 2}]
  set west [dict get $west_flops $bit]
  set east [dict get $east_flops $bit]
  set flop_width [[$west getMaster] getWidth]
  $west setLocation [expr {[$core xMin] + 4 * $site + $column * ($flop_width + $site)}] $flop_y
  $east setLocation [expr {[$core xMax] - 4 * $site - ($column + 1) * ($flop_width + $site)}] $flop_y
  foreach flop [list $west $east] {
    $flop setOrient [dict get $row_orient $flop_y]
    $flop setPlacementStatus FIRM
  }
}
puts "Pass-through: $bits bits, pins and flops from y $first_y to $last_y um"
