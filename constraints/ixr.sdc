# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set mode_held [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

# Sign-off and the back end of the flow time func and shift apart, each with
# scan_en and test_mode held. Read without a mode, as placement and the timing
# views read it, both stay free, so shift paths are timed beside func ones.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode_held} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 40.0
  set hclk_period 40.0
  set tck_period 40.0
} else {
  set clk_period 7.143
  set hclk_period 20.0
  set tck_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views of a block are written without the driving cell, because the
# model would otherwise count the port driver into every arc.
set port_load 0.010
set_load $port_load [all_outputs]
if {![info exists ::env(SDC_NO_DRIVING_CELL)] || !$::env(SDC_NO_DRIVING_CELL)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl

# RESETS
# rst_n is asserted asynchronously and released through ixr_reset_sync in
# the hub and in every lane. Its wire to the far lanes crosses the die and
# then fans out through the lane's own test-mode bypass, so it is bounded to
# two clk periods. A lane released a cycle late only holds its ready low a
# cycle longer. Hold is dropped, since the release is resynchronized.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
# rst_n release is resynchronized, so there is no hold relation to a clock.
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP directly and is released with TMS high, so the TAP
# stays in Test-Logic-Reset whatever edge sees the release first.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no hold relation to tck, see the bound above.
set_false_path -hold -from [get_ports trst_n]

# INPUTS AND OUTPUTS
# The flow's back end sets ::input_hold_margin to keep more hold in hand at every input
# than sign-off asks, which leaves it unset.
set input_min 0.0
if {[info exists ::input_hold_margin]} {
  set input_min [expr {-$::input_hold_margin}]
}

# Samples from the adjacent front end
set samples_in [get_ports {rx_data[*] rx_valid rx_sof}]
set samples_out [get_ports rx_ready]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.5 $samples_in
set_input_delay {*}$outside -min $input_min $samples_in
set_output_delay {*}$outside -max 3.5 $samples_out
set_output_delay {*}$outside -min 0.0 $samples_out

# Video processor
set video_in [get_ports vid_ready]
set video_out [get_ports {vid_data[*] vid_valid vid_sof}]
set_input_delay {*}$outside -max 4.3 $video_in
set_input_delay {*}$outside -min $input_min $video_in
set_output_delay {*}$outside -max 4.3 $video_out
set_output_delay {*}$outside -min 0.0 $video_out

# AHB-Lite, with hresetn released synchronously by the system
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp irq}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 9.0 $ahb_in
set_input_delay {*}$outside -min $input_min $ahb_in
set_output_delay {*}$outside -max 9.0 $ahb_out
set_output_delay {*}$outside -min 0.0 $ahb_out

# JTAG
# tdo is launched on the falling edge of tck and captured by the test
# controller on the next rising edge.
set jtag_in [get_ports {tdi tms}]
set jtag_out [get_ports tdo]
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10.0 $jtag_in
set_input_delay {*}$outside -min $input_min $jtag_in
set_output_delay {*}$outside -max 10.0 $jtag_out
set_output_delay {*}$outside -min 0.0 $jtag_out

# TEST
# Each scan port is timed against the clock of its chain. The flow stitches
# the top's own chains by domain size: scan_in[6:0] carry clk, scan_in[7]
# hclk, scan_in[8] the rising and scan_in[9] the falling edge of tck. The
# lanes' chains and scan_en go with clk; scan_en reaches the other domains
# through the crossing bounds below. Budgets are a quarter of the period,
# 10 ns at the 40 ns shift clock.
set scan_count [llength [get_ports {scan_in[*]}]]
foreach clock {clk hclk tck} {
  set scan_budget($clock) [expr {0.25 * [get_property [get_clocks $clock] period]}]
  set scan_outside($clock) [at_mean_arrival $clock]
}
for {set index 0} {$index < $scan_count} {incr index} {
  set clock clk
  if {$index == 7} {
    set clock hclk
  } elseif {$index == 8 || $index == 9} {
    set clock tck
  }
  set_input_delay {*}$scan_outside($clock) -max $scan_budget($clock) [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$scan_outside($clock) -min $input_min [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$scan_outside($clock) -max $scan_budget($clock) [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$scan_outside($clock) -min 0.0 [get_ports "scan_out\[$index\]"]
}
set_input_delay {*}$scan_outside(clk) -max $scan_budget(clk) [get_ports scan_en]
# scan_en is held in every sign-off mode, so it keeps the plain budget.
set_input_delay {*}$scan_outside(clk) -min 0.0 [get_ports scan_en]

# test_mode is static in every mode. Where the flow leaves it free it only
# selects the reset source, so it gets the same bound as rst_n.
if {!$mode_held} {
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports test_mode]
  # test_mode does not change while a clock runs.
  set_false_path -hold -from [get_ports test_mode]
}

# CROSSINGS
# Every crossing ends in a two-flop synchronizer or in held data that a
# synchronized request qualifies. Bound each to one destination period, so
# held data settles before the request arrives, and drop hold, which has no
# meaning between asynchronous clocks.
set clocks {clk hclk tck}
foreach source $clocks {
  foreach destination $clocks {
    if {$source eq $destination} continue
    set bound [get_property [get_clocks $destination] period]
    # Asynchronous crossing, bounded to one destination period.
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $source] -to [get_clocks $destination]
    # No hold relation between asynchronous clocks.
    set_false_path -hold -from [get_clocks $source] -to [get_clocks $destination]
  }
}

# EXCEPTIONS
# A_BIST_EN has no timing arc in the SRAM model, so the timer would leave it
# unconstrained. Bound it to one clk period. The macro rule that no access
# is made in the cycle before and after a change is checked by an assertion
# in the SRAM wrapper.
set bist_enable_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {
  lappend bist_enable_pins [get_pins [get_full_name $sram]/A_BIST_EN]
}
if {[llength $bist_enable_pins]} {
  # A_BIST_EN has no timing arc; its macro rule is held by an assertion.
  set_max_delay $clk_period -to $bist_enable_pins
}
