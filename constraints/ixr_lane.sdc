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
} else {
  set clk_period 7.143
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views are written with SDC_NO_DRIVING_CELL=1, because the model
# would otherwise count the port driver into every arc.
set_load 0.010 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVING_CELL)] || !$::env(SDC_NO_DRIVING_CELL)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESETS
# rst_n is released through the lane's own ixr_reset_sync.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n release is resynchronized, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# INPUTS AND OUTPUTS
# Every lane port is registered inside the lane and again in the hub. The split
# follows the flat link paths at 7.143 ns: the hub's side took up to 4.04 ns into a
# lane and 4.58 ns out of it, the lane's side 1.46 and 1.37 ns, and the rest is
# shared between the two.
set input_budget 4.6
set output_budget 4.9

# Down stream
set down_in [get_ports {down_data[*] down_valid down_sof down_kind down_last}]
set down_out [get_ports down_ready]
set_input_delay {*}$outside -max $input_budget $down_in
set_input_delay {*}$outside -min 0.0 $down_in
set_output_delay {*}$outside -max $output_budget $down_out
set_output_delay {*}$outside -min 0.0 $down_out

# Up stream
set up_in [get_ports up_ready]
set up_out [get_ports {up_data[*] up_valid up_sof up_kind up_last}]
set_input_delay {*}$outside -max $input_budget $up_in
set_input_delay {*}$outside -min 0.0 $up_in
set_output_delay {*}$outside -max $output_budget $up_out
set_output_delay {*}$outside -min 0.0 $up_out

# Status and BIST
set control_in [get_ports bist_start]
set control_out [get_ports {status[*] bist_done bist_fail[*]}]
set_input_delay {*}$outside -max $input_budget $control_in
set_input_delay {*}$outside -min 0.0 $control_in
set_output_delay {*}$outside -max $output_budget $control_out
set_output_delay {*}$outside -min 0.0 $control_out

# TEST
# Scan ports take a quarter of the period: 10 ns at the 40 ns shift clock.
set scan_budget [expr {0.25 * $clk_period}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in

# scan_en crosses the top from its port to every lane, so the top takes three quarters of
# the period and the lane builds its scan_en tree in the rest.
set_input_delay {*}$outside -max [expr {0.75 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_output_delay {*}$outside -max $scan_budget $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out

if {!$mode_held} {
  # test_mode is static and only selects the reset source, so it takes the
  # bound of rst_n where the flow leaves it free.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports test_mode]
  # test_mode does not change while clk runs.
  set_false_path -hold -from [get_ports test_mode]
}

# EXCEPTIONS
set bist_enable_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {
  lappend bist_enable_pins [get_pins [get_full_name $sram]/A_BIST_EN]
}
if {[llength $bist_enable_pins]} {
  # A_BIST_EN has no timing arc in the SRAM model, so it is bounded to one
  # clk period. The rule of no access in the cycle before and after a change
  # is held by an assertion in the SRAM wrapper.
  set_max_delay $clk_period -to $bist_enable_pins
}
