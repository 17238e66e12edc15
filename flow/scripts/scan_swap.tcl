# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "Scan swap: the port scan_en has no net."
}

# Replace every DFFHQN with the SDFH of the same drive and flavour
# ASAP7's SDFH has only QN, like DFFHQN, so the D, CLK and QN nets move across unchanged. The
# reset synchronizers' flops have an asynchronous clear and no scan twin, so they stay as
# they are. SI is left open until the chains are stitched after global placement.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      lappend skipped "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  # Collect the flop's nets
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # Put the scan flop in its place under the same name
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Report the swap
puts "Scan swap: $swapped flops replaced by SDFH"
foreach flop $skipped {
  puts "Scan swap: left unscanned $flop"
}
