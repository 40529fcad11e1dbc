set results $::env(RESULTS_DIR)
read_db $results/4_place.odb
source $::env(FLOW_DIR)/lane/corners.tcl
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl

# DIODE NAMES
# The diodes at the input pins carry their port's name with bare brackets,
# which the timer cannot match with the same name read back from a SPEF file,
# so the brackets are replaced (down_data_0__diode).
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match {*__diode} $name] && [string first {[} $name] >= 0} {
    $inst rename [string map {[ _ ] {}} $name]
  }
}

# CLOCK TREE
# The nets behind the clock gates get their trees first, so that each gate is a sink with
# the delay of its own tree when the root's tree is built, as at the top. The Liberty
# fanout limit of 8 holds on clock nets too, so leaf clusters stop at 8 sinks. The SRAMs'
# clock pins sit on leaves of the register tree.
# CTS_ARGS, when given, replaces the arguments after the nets as a whole.
set cts_args {-sink_clustering_size 8}
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
  set cts_args $::env(CTS_ARGS)
}
source $::env(FLOW_DIR)/common/clock_gates.tcl
set gated_nets [gated_clock_nets]
set root_net [[[ord::get_db_block] findBTerm clk] getNet]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_args
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$root_net getName]] {*}$cts_args

# Port budgets count from the mean clock arrival, which only exists now.
set ::clock_tree_built 1
read_mode_sdc func $::env(SDC_FILE)

# SRAM CLOCK LEAD
# The reads of the three SRAMs missed setup by up to 0.45 ns at 140 MHz with the SRAMs on
# leaves of the tree. Their clocks are fed from higher up, before timing repair, so that hold
# repair sees the new clocking.
source $::env(FLOW_DIR)/common/sram_lead.tcl
lead_sram_clocks 0.65 0.55 0.15 $results/sram_lead.rpt

# TIMING REPAIR
# The SRAMs' hold times at the fast corner (0.29 ns) leave little room once
# routed, so hold is padded to 0.1 ns, in func and shift.
estimate_parasitics -placement
read_mode_sdcs_again $::env(SDC_FILE)
repair_design -slew_margin 20 -cap_margin 10
keep_test_tree 1
repair_timing -setup -setup_margin 0.1
keep_test_tree 0

add_shift_mode $::env(SDC_FILE)
estimate_parasitics -placement
read_mode_sdcs_again $::env(SDC_FILE)
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing_report $results/cts_timing.rpt
source $::env(FLOW_DIR)/lane/report.tcl
report_shift_hold $timing_report
report_design_area > $results/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_electrical.rpt

write_db $results/6_cts.odb
