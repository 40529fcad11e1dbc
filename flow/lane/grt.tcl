set results $::env(RESULTS_DIR)
read_db $results/6_cts.odb
source $::env(FLOW_DIR)/lane/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl

# GLOBAL ROUTE
global_route -congestion_report_file $results/grt_congestion.rpt -verbose

# TIMING REPAIR
# The margins cover the target of flat timing (setup +0.10 ns, hold +0.03 ns)
# and what the figures of this stage gain on the way to flat timing: setup
# 0.026 ns, hold 0.056 ns, the extraction of the detailed routes taking 0.072 ns
# off the hold into the SRAMs' data pins at fast. A second hold round restores
# the margin where the rerouted wires moved a slew.
estimate_parasitics -global_routing
read_mode_sdcs_again $::env(SDC_FILE)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
keep_test_tree 1
repair_timing -setup -setup_margin 0.15
keep_test_tree 0
detailed_placement
global_route -end_incremental

add_shift_mode $::env(SDC_FILE)
estimate_parasitics -global_routing
read_mode_sdcs_again $::env(SDC_FILE)
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
read_mode_sdcs_again $::env(SDC_FILE)
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# Diodes are added where the global routes already break a ratio, with a
# margin for the detours of detailed routing.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
read_mode_sdcs_again $::env(SDC_FILE)
set timing_report $results/grt_timing.rpt
source $::env(FLOW_DIR)/lane/report.tcl
report_shift_hold $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/grt_electrical.rpt

write_db $results/7_grt.odb
write_guides $results/7_grt.guide
