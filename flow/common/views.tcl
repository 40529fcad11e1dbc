# BLOCK VIEWS
# One corner a session, because a session with several corners writes the
# slow clock-to-output into every view. The SDC is read without its driving
# cells, which the model would otherwise count into every arc.
# scan_en and test_mode are left free, unlike the stages, so that the views carry the
# arcs of both modes for the top's shift timing.
set ::env(SDC_NO_DRIVING_CELL) 1
set results $::env(RESULTS_DIR)
read_db $results/4_place.odb
source $::env(FLOW_DIR)/common/libraries.tcl
set level $::env(LEVEL)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
# ABSTRACT
# Metal1 to Metal5 are closed over the whole block. TopMetal1 stays open but
# for the supply straps, which are pins, so that the top can route over the
# block in the band that has no straps.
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
