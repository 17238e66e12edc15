# Timing repair after the clock tree

# Read the constraints again on the built tree
# Port delays now count from the registers' mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $::env(SIDELINK_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose

# Legalize the repair buffers
detailed_placement
check_placement -verbose
