# The SDC is read without its driving cells, which the timing model would
# otherwise count into every arc, and each corner is written in a session of
# its own, because with several corners loaded every view gets the slow
# clock-to-output.
set ::env(SDC_NO_DRIVING_CELL) 1
set results $::env(RESULTS_DIR)
set level $::env(LEVEL)
read_db $results/8_route.odb
source $::env(FLOW_DIR)/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl

# TIMING VIEW
source $::env(FLOW_DIR)/common/corner_spef.tcl
write_corner_spef $results/final.spef $corner $results/final_$corner.spef
read_spef $results/final_$corner.spef
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# NETLIST WITH SUPPLIES
if {$corner eq "slow"} {
  write_verilog -include_pwr_gnd $results/final_pg.v
}

# ABSTRACT
# Metal1 to Metal5 are closed over the whole block. The TopMetal1 obstruction
# is taken out, so that only the supply straps, which are pins, block that
# layer and the top can route over the east band, where the block has none.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
  set input [open $results/$level.lef]
  set lines [split [read $input] \n]
  close $input
  set kept {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "TopMetal1"}]
    }
    if {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
      set skip 0
    }
    if {!$skip} { lappend kept $line }
  }
  set output [open $results/$level.lef w]
  puts -nonewline $output [join $kept \n]
  close $output
}
