set results $::env(RESULTS_DIR)
set stage $::env(STAGE)
set level_dir [dict get {ixr_lane lane ixr top} $::env(LEVEL)]
set synchronizer [dict get {ixr_lane u_reset_sync ixr u_core_reset} $::env(LEVEL)]
read_db $results/[dict get {place 4_place.odb route 8_route.odb} $stage]
source $::env(FLOW_DIR)/$level_dir/corners.tcl
source $::env(FLOW_DIR)/common/modes.tcl
if {$stage eq "route"} {
  set ::clock_tree_built 1
}
read_mode_sdc func $::env(SDC_FILE)
source $::env(FLOW_DIR)/[dict get {ixr_lane common ixr top} $::env(LEVEL)]/parasitics.tcl
source $::env(FLOW_DIR)/common/reset_tree.tcl

# PARASITICS
# Placement takes the flow's estimates. The routed level takes the corner files that its
# views stage wrote from the extracted wires.
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $results/final_$corner.spef
  }
}

# REPORT
report_reset_tree [reset_root_net $synchronizer] $results/${stage}_reset.rpt {slow fast}
