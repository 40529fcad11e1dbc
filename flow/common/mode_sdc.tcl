# SDC OF ONE MODE
# The constraints are read as sign-off reads them, driving cells included, on the routed
# block with the slow corner's parasitics, so that every budget's reference pin is
# resolved, and written back as plain SDC.
set results $::env(RESULTS_DIR)
set level $::env(LEVEL)
set corner slow
read_db $results/8_route.odb
if {$level eq "ixr"} {
  source $::env(FLOW_DIR)/top/libraries.tcl
} else {
  source $::env(FLOW_DIR)/common/libraries.tcl
}
read_spef $results/final_slow.spef

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $results/${level}_$::env(MODE).sdc
