set results $::env(RESULTS_DIR)
read_db $results/7_grt.odb
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/margins.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
add_shift_mode $::env(SDC_FILE)
source $::env(FLOW_DIR)/top/parasitics.tcl
source $::env(FLOW_DIR)/top/lane_latency.tcl
read_lane_ports $results
file delete $results/lane_latency_routed.rpt

# GLOBAL ROUTE OF THE REPAIRED NETLIST
# The repairs' incremental route leaves the old routes' usage in the grid, so the
# repaired netlist is routed again in full here, in a session of its own, and the
# detailed router follows these guides. Its table is the one judged.
source $::env(FLOW_DIR)/top/routing.tcl
source $::env(FLOW_DIR)/top/gcells.tcl
file delete -force $results/grt_congestion_final.rpt
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $results/grt_congestion_final.rpt
write_gcells $results/grt_gcells_final.csv
write_guides $results/8_route.guide

# DETAILED ROUTE
# Signals stop at TopMetal1, which leaves TopMetal2 to the supply straps.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $results/route_drc_first.rpt -droute_time_limit 2400 -verbose 1

# ANTENNAS
# Long hub nets on Metal5 and TopMetal1 break the cumulative ratio at their buffers'
# inputs once routed. They get diodes, and a second call routes these and goes on from
# the wires of the first, where it also clears what the first left over lane 1.
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect

# Shorts among the TopMetal1 wires over lane 1 can outlast a call. Each further call
# starts from the wires left, up to three times.
proc router_violations {report} {
  set input [open $report]
  set count [regexp -all -line {^violation type} [read $input]]
  close $input
  return $count
}
set calls 0
while {$calls == 0 || ([router_violations $results/route_drc.rpt] > 0 && $calls < 4)} {
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $results/route_drc.rpt -droute_time_limit 1200 -verbose 1
  incr calls
}

# ROUTED HOLD REPAIR
# Hold into the dispatcher's sample registers fell by about 0.1 ns once routed, which the
# global routes do not show, and a history SRAM's output pin drove 73 fF against its limit
# of 64. Capacitance and hold are repaired once more on the extracted wires, each corner
# with its own scaling, and the nets that the repair touched are routed again. The hold
# buffers that take over the long sample wires are held to the limits by a second pass.
# Extraction refuses a layout with shorts, so this waits for a clean route.
source $::env(FLOW_DIR)/common/corner_spef.tcl
source $::env(FLOW_DIR)/common/loads.tcl


# The tool settings name a script that selects the router's extraction engine, because
# the default one reads the kit's rules otherwise than sign-off's extractor (run C2).
source $::env(EXTRACTION_SETUP)
set violations [router_violations $results/route_drc.rpt]
if {$violations > 0} {
  set skipped "lane latency not sized and hold not repaired on extracted wires:\
    $violations router violations left after $calls calls"
  puts $skipped
  set output [open $results/lane_latency_routed.rpt a]
  puts $output $skipped
  close $output
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/route_hold.spef
  foreach corner {slow fast} {
    write_corner_spef $results/route_hold.spef $corner $results/route_hold_$corner.spef
    read_spef -corner $corner $results/route_hold_$corner.spef
    read_spef -corner shift_$corner $results/route_hold_$corner.spef
  }
  read_mode_sdcs_again $::env(SDC_FILE)
  global_route -start_incremental

  # LANE LATENCY ON EXTRACTED WIRES
  # The tree stage sized the buffers at the lanes' clk pins on estimates, and the repairs
  # and routes after it moved the hub's link registers. Each buffer is sized again here on
  # the extracted wires at both corners, or removed. The target at the slow corner is a
  # lead of 0.01 ns. On the routed 2.0 top, sign-off's extraction read the leads 0.002 to
  # 0.019 ns lower than this one at slow (0.011 ns on average) and the same within 0.01 ns
  # at fast, since it gives the trunks and a few long clock nets of the hub less
  # capacitance (run C2).
  set output [open $results/lane_latency_routed.rpt a]
  puts $output "Lane latency buffers sized on the extracted wires of the routed top"
  resize_lane_latency [ord::get_db_block] {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    {0.01 0.0} $output
  close $output

  # The route stage's extraction reads hold within 0.01 ns of flat timing, so the margin
  # is the target of +0.03 ns with a little in hand.
  repair_design -cap_margin 10
  repair_timing -hold -hold_margin 0.05
  repair_design -cap_margin 10
  drop_loadless_buffers
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $results/route_drc.rpt -droute_time_limit 600 -verbose 1
  incr calls
}

# CAPACITANCE AND SLEW ON THE ROUTED WIRES
# The repair above sizes its buffers on the incremental global route. One of them, a
# buf_1 on a 460 um net in the corridor, met its 300 fF limit there and missed it by 3% on
# the detailed wires (run R8). The routed wires are extracted once more, and a pin over its
# capacitance or slew limit gets another repair and routing call.
if {[router_violations $results/route_drc.rpt] > 0} {
  puts "routed wires not checked for capacitance and slew: the route has violations"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/route_check.spef
  foreach corner {slow fast} {
    write_corner_spef $results/route_check.spef $corner $results/route_check_$corner.spef
    read_spef -corner $corner $results/route_check_$corner.spef
    read_spef -corner shift_$corner $results/route_check_$corner.spef
  }
  set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
  puts "pins over their capacitance or slew limit on the routed wires: $electrical"
  if {$electrical > 0} {
    global_route -start_incremental
    repair_design -cap_margin 10
    drop_loadless_buffers
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
      -output_drc $results/route_drc.rpt -droute_time_limit 600 -verbose 1
    incr calls
  }
}

# Later calls reroute nets after the antenna repair, so a net can break a ratio again, as
# net7346 on Metal5 did. Such nets get their diodes and one more call.
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $results/route_drc.rpt -droute_time_limit 600 -verbose 1
  incr calls
}

puts "router calls after the antenna repair: $calls,\
  violations left: [router_violations $results/route_drc.rpt]"

# FILL
# Plain fill cells only, because the decap cells break rule M1.b.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the router's
# patches.
write_db $results/8_route.odb
write_def $results/final.def
write_verilog $results/final.v

# CHECKS
check_antennas -verbose

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {slow fast} {
  write_corner_spef $results/final.spef $corner $results/final_$corner.spef
  read_spef -corner $corner $results/final_$corner.spef
  read_spef -corner shift_$corner $results/final_$corner.spef
}
set output [open $results/lane_latency_routed.rpt a]
puts $output "\nLeads on the final extraction"
report_lane_leads $output
close $output
set timing_report $results/route_timing.rpt
source $::env(FLOW_DIR)/top/report.tcl
report_shift_hold $timing_report
source $::env(FLOW_DIR)/top/trunks.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_electrical.rpt
report_design_area > $results/route_area.rpt
