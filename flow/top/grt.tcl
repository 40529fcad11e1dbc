set results $::env(RESULTS_DIR)
read_db $results/6_cts.odb
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/margins.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
source $::env(FLOW_DIR)/top/parasitics.tcl

# GLOBAL ROUTE
source $::env(FLOW_DIR)/top/routing.tcl
file delete -force $results/grt_congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $results/grt_congestion.rpt
source $::env(FLOW_DIR)/top/gcells.tcl
write_gcells $results/grt_gcells.csv

# TIMING REPAIR
# Detours of the detailed route took one buffer 9% over its 600 fF limit, so loads are
# repaired with a fifth of each limit in hand. Setup is repaired in func, hold in func and
# shift. The buffers that the timing repair adds are held to the same limits by a second
# pass.
estimate_parasitics -global_routing
read_mode_sdcs_again $::env(SDC_FILE)
global_route -start_incremental
repair_design -cap_margin 20
keep_test_tree 1
repair_timing -setup -setup_margin 0.2
keep_test_tree 0
detailed_placement
global_route -end_incremental

add_shift_mode $::env(SDC_FILE)
estimate_parasitics -global_routing
read_mode_sdcs_again $::env(SDC_FILE)
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
repair_design -cap_margin 20
source $::env(FLOW_DIR)/common/loads.tcl
drop_loadless_buffers
detailed_placement
global_route -end_incremental

# ANTENNAS
# The lanes' pins already have their diodes from placement. The rest are added where the
# global routes break a ratio, with a margin for the detours of detailed routing.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
read_mode_sdcs_again $::env(SDC_FILE)
set timing_report $results/grt_timing.rpt
source $::env(FLOW_DIR)/top/report.tcl
report_shift_hold $timing_report
source $::env(FLOW_DIR)/top/trunks.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/grt_electrical.rpt

write_db $results/7_grt.odb
write_guides $results/7_grt.guide
