set results $::env(RESULTS_DIR)
read_db $results/2_pdn.odb
source $::env(FLOW_DIR)/top/libraries.tcl
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
source $::env(FLOW_DIR)/top/parasitics.tcl

# SCAN PORTS
# The RTL wires the lanes' chains to their own scan ports. The top's own chains take the
# low scan ports, those that reach no lane. They are counted ahead of placement, which
# may buffer the ports' nets.
set block [ord::get_db_block]
set scan_chain_count 0
foreach port [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set to_lane 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ixr_lane"} {
        set to_lane 1
      }
    }
  }
  if {!$to_lane} {
    incr scan_chain_count
  }
}

# LANE 3'S LINK REGISTERS
# The hub's cells on lane 3's ports are held under lane 1, 300 to 700 um east of its west
# side. Placed freely they stood at the corridor's mouth with lane 2's, and the buses of
# both turned into the corridor there, one or more tracks over in each of its gcells
# (runs P4 to P6).
set lane1_box [[$block findInst u_lane1] getBBox]
set dbu [$block getDbUnitsPerMicron]
set link_region [odb::dbRegion_create $block lane3_links]
$link_region setRegionType INCLUSIVE
odb::dbBox_create $link_region [expr {[$lane1_box xMin] + 300 * $dbu}] [expr {[$lane1_box yMin] - 150 * $dbu}] \
  [expr {[$lane1_box xMin] + 700 * $dbu}] [$lane1_box yMin]
set link_group [odb::dbGroup_create $link_region lane3_links]
set link_cells [dict create]
foreach iterm [[$block findInst u_lane3] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(clk|rst_n|test_mode|scan_|VDD|VSS)} $pin] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[$inst getName] ne "u_lane3" && [[$inst getMaster] isCore]} {
      dict set link_cells [$inst getName] $inst
    }
  }
}
dict for {name inst} $link_cells {
  $link_group addInst $inst
}
puts "lane 3 link cells held under lane 1: [dict size $link_cells]"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# SCAN CHAINS
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -incremental -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/3_gpl.odb
write_def $results/3_gpl.def
