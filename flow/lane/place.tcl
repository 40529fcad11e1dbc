set results $::env(RESULTS_DIR)
read_db $results/3_gpl.odb
source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports -buffer_cell sg13g2_buf_2

# ANTENNA DIODES
# The top's wires reach the input pins on higher layers than this block
# sees, so each input gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set diode [odb::dbInst_create $block $diode_master "[$bterm getName]__diode"]
  [$diode findITerm A] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "antenna diodes: $diodes"
global_connect

# RESET TREE
source $::env(FLOW_DIR)/common/reset_tree.tcl
set reset_net [reset_root_net u_reset_sync]
build_reset_tree $reset_net 8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
detailed_placement
# Setup is repaired to 0.4 ns here on ideal clocks. The SRAM reads miss by about 0.45 ns
# until the tree stage leads the SRAMs' clocks, so this stage's figure is not held against
# flat timing, and its margin stays as in release 2.1.
estimate_parasitics -placement
keep_test_tree 1
repair_timing -setup -setup_margin 0.4
keep_test_tree 0
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement -verbose

write_db $results/4_place.odb
write_def $results/placed.def
write_verilog $results/placed.v

# REPORTS
estimate_parasitics -placement
report_design_area > $results/place_area.rpt
report_worst_slack -max > $results/place_timing.rpt
report_tns >> $results/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format summary >> $results/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $results/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_electrical.rpt

# CONGESTION
global_route -verbose -congestion_report_file $results/place_congestion.rpt -allow_congestion
report_worst_slack -max
