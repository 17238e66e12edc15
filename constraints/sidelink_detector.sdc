# Sidelink detector constraints

# Pick the mode
# Sign-off names the mode in SIGNOFF_MODE. The flow sets SDC_MODE to "flow", which times the
# functional clocks with scan_en and test_mode left free, so that shift paths get hold repair
# in the same run.
if {[info exists ::SIGNOFF_MODE]} {
  set ::sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set ::sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set ::sdc_mode $::env(SDC_MODE)
} else {
  set ::sdc_mode func
}
if {$::sdc_mode ni {func shift flow}} {
  error "sidelink_detector.sdc: unknown mode $::sdc_mode"
}
set ::sdc_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock periods in ps
set clk_period 1000
set ring_period 4000
if {$::sdc_mode eq "shift"} {
  set clk_period 10000
  set ring_period 10000
}
set ::sdc_clk_period $clk_period
set ::sdc_ring_period $ring_period

# Core clock
create_clock -name clk -period $::sdc_clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $::sdc_ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate the built tree
if {$::sdc_tree_built} {
  set_propagated_clock [all_clocks]
}

# Bound the crossings between the clocks
# clk and ring_clk are asynchronous. Every crossing is a two-flop synchronizer or data that
# one qualifies, so each path keeps a 1 ns bound from launch to capture and has no hold check.
# Clock groups would remove the bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the asynchronous resets
# rst_n and ring_rst_n are asserted at any time and released through their reset
# synchronizers, so they get a 1 ns bound to the synchronizers' clear pins and no removal check.
# In test mode the same bound covers the bypass into the reset trees.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Leave the resets' paths to the handshake outputs untimed
# The handshake outputs drop as soon as their domain's reset asserts, without a clock. Through
# the test-mode bypass that is a pin-to-pin path, which no neighbor samples against our clock.
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]

# Hold the test controls by mode
# Functional mode runs with scan shift and the reset bypass off.
if {$::sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# The flow keeps the reset bypass off, because test_mode is static in every mode and its paths
# through the bypass are timed in the shift mode.
if {$::sdc_mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}
# Scan shift runs with every scan flop in shift and the resets under scan control.
if {$::sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Derate every cell and net by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the typical-only macros by 10%
# The SRAM macros have a typical view only, so their delays carry a wider derate at every corner.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Time ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set ::sdc_core [at_mean_arrival clk]
set ::sdc_ring [at_mean_arrival ring_clk]

# Set a port group's delays from 0 to its budget
proc sidelink_port_delay {reference budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# Collect the port groups
set ::sdc_west_in [get_ports {s_axis_re_tdata[*] s_axis_re_tuser[*] s_axis_re_tvalid s_axis_re_tlast}]
set ::sdc_west_out [get_ports s_axis_re_tready]
set ::sdc_pst_in [get_ports {pst_in_data[*]}]
set ::sdc_pst_out [get_ports {pst_out_data[*]}]
set ::sdc_north_in [get_ports m_axis_sl_tready]
set ::sdc_north_out [get_ports {m_axis_sl_tdata[*] m_axis_sl_tuser m_axis_sl_tvalid m_axis_sl_tlast}]
set ::sdc_ring_in [get_ports {ring_in_data[*] ring_in_strobe ring_node_id[*]}]
set ::sdc_ring_out [get_ports {ring_out_data[*] ring_out_strobe}]

# Collect the test ports
# Chains 0 to 14 shift on clk and chain 15 on ring_clk, so each end is timed on its chain's clock.
set ::sdc_test_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14] scan_en test_mode}]
set ::sdc_test_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set ::sdc_test_ring_in [get_ports {scan_in[15]}]
set ::sdc_test_ring_out [get_ports {scan_out[15]}]

# Functional port budgets
if {$::sdc_mode ne "shift"} {
  sidelink_port_delay $::sdc_core 400 $::sdc_west_in $::sdc_west_out
  sidelink_port_delay $::sdc_core 450 $::sdc_pst_in $::sdc_pst_out
  sidelink_port_delay $::sdc_core 550 $::sdc_north_in $::sdc_north_out
  sidelink_port_delay $::sdc_ring 1600 $::sdc_ring_in $::sdc_ring_out
  sidelink_port_delay $::sdc_core [expr {0.3 * $::sdc_clk_period}] \
    $::sdc_test_core_in $::sdc_test_core_out
  sidelink_port_delay $::sdc_ring [expr {0.3 * $::sdc_ring_period}] \
    $::sdc_test_ring_in $::sdc_test_ring_out
}

# Shift port budgets at 30% of the shift period
if {$::sdc_mode eq "shift"} {
  set shift_budget [expr {0.3 * $::sdc_clk_period}]
  sidelink_port_delay $::sdc_core $shift_budget \
    [concat $::sdc_west_in $::sdc_pst_in $::sdc_north_in $::sdc_test_core_in] \
    [concat $::sdc_west_out $::sdc_pst_out $::sdc_north_out $::sdc_test_core_out]
  sidelink_port_delay $::sdc_ring $shift_budget \
    [concat $::sdc_ring_in $::sdc_test_ring_in] \
    [concat $::sdc_ring_out $::sdc_test_ring_out]
}

# Leave scan_en's setup untimed in the flow
# scan_en is static in each mode (0 in functional mode, 1 in shift), so no mode has a setup path
# from it. The flow leaves it free only so that the shift paths get hold repair. Its hold check
# stays, since with both checks off the scan-enable pins are unconstrained endpoints.
if {$::sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
