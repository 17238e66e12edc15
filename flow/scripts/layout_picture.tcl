# Layout picture

# Load the placed design
read_db $::env(RESULTS_DIR)/$::env(FLOW_CHECK_ODB)

# Save the cells, macros, fences and pins without the supply grid, 1000 pixels wide
save_image -width 1000 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  $::env(FLOW_PICTURE)
