set results $::env(RESULTS_DIR)
read_db $results/7_grt.odb
source $::env(FLOW_DIR)/lane/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
add_shift_mode $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $results/route_drc.rpt -verbose 1

# FILL
# Plain fill cells only, because the decap cells break rule M1.b.
filler_placement sg13g2_fill_*
global_connect
check_placement -verbose

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $results/8_route.odb
write_def $results/final.def
write_verilog $results/final.v

# CHECKS
check_antennas -verbose

# REPORTS
source $::env(EXTRACTION_SETUP)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
set timing_report $results/route_timing.rpt
source $::env(FLOW_DIR)/lane/report.tcl
report_shift_hold $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_electrical.rpt
report_design_area > $results/route_area.rpt
