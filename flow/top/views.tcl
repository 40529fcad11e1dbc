# The SDC is read without its driving cells, which the timing model would otherwise
# count into every arc, and each corner is written in a session of its own, with the
# lanes' views of that corner.
set ::env(SDC_NO_DRIVING_CELL) 1
set results $::env(RESULTS_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
read_db $results/8_route.odb
source $::env(FLOW_DIR)/top/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/top/parasitics.tcl

# TIMING VIEW
source $::env(FLOW_DIR)/common/corner_spef.tcl
write_corner_spef $results/final.spef $corner $results/final_$corner.spef
read_spef $results/final_$corner.spef
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# The rest is written once, in the slow corner's session.
if {$corner ne "slow"} {
  exit
}

# NETLIST WITH SUPPLIES
write_verilog -include_pwr_gnd $results/final_pg.v

# NOTCH
# The floorplan obstructs the northeast quarter on every routing and cut layer.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  error "views: no obstruction in the die's northeast corner"
}
lassign $notch notch_x notch_y die_x die_y

# Every pin must stand on an edge of the L: the die's own, or one of the notch's, from
# which the floorplan keeps its pins one minimum spacing clear. Supply straps are pins too
# and stand on the grid.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      set gap [[$box getTechLayer] getSpacing]
      set on_die [expr {$x0 == [$die xMin] || $y0 == [$die yMin] || $x1 == $die_x || $y1 == $die_y}]
      set on_notch [expr {($x1 <= $notch_x && $x1 >= $notch_x - $gap && $y0 >= $notch_y)
        || ($y1 <= $notch_y && $y1 >= $notch_y - $gap && $x0 >= $notch_x)}]
      set inside [expr {$x1 <= $notch_x || $y1 <= $notch_y}]
      if {!($on_die || $on_notch) || !$inside} {
        error "views: pin [$bterm getName] at ($x0 $y0 $x1 $y1) is not on an edge of the L"
      }
    }
  }
}

# ABSTRACT
# The abstract closes every layer that the top uses over the die. The notch is added as
# an obstruction on every routing and cut layer, and the L itself on the OVERLAP layer.
write_abstract_lef -bloat_occupied_layers $results/$level.lef
set dbu [$block getDbUnitsPerMicron]
proc microns {values} {
  global dbu
  join [lmap value $values { format %.3f [expr {double($value) / $dbu}] }] " "
}
set extra {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend extra "    LAYER [$layer getName] ;" "      RECT [microns $notch] ;"
  }
}
lappend extra "    LAYER OVERLAP ;" \
  "      RECT [microns [list [$die xMin] [$die yMin] $die_x $notch_y]] ;" \
  "      RECT [microns [list [$die xMin] $notch_y $notch_x $die_y]] ;"

set input [open $results/$level.lef]
set lines [split [read $input] \n]
close $input
set at [lsearch -exact [lmap line $lines { string trim $line }] OBS]
if {$at < 0} {
  error "views: the abstract of $level has no OBS section"
}
set lines [linsert $lines [expr {$at + 1}] {*}$extra]
set output [open $results/$level.lef w]
puts -nonewline $output [join $lines \n]
close $output
