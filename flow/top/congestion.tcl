set results $::env(RESULTS_DIR)
read_db $results/4_place.odb
source $::env(FLOW_DIR)/top/libraries.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/top/parasitics.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE ESTIMATE
source $::env(FLOW_DIR)/top/routing.tcl
file delete -force $results/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt
write_guides $results/place.guide

# CUTS
# Horizontal cut lines over the lanes' east bands and the corner of the L. Guides on the
# vertical layers that cross a line are counted per layer against that layer's tracks
# along it.
set band [expr {400 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ixr_lane"} {
    regexp {u_lane(\d)} [$inst getName] -> index
    set lane($index) [$inst getBBox]
  }
}
proc middle {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set cuts [list \
  "lane 0 east band" [middle $lane(0)] [expr {[$lane(0) xMax] - $band}] [$lane(0) xMax] \
  "lane 2 east band" [middle $lane(2)] [expr {[$lane(2) xMax] - $band}] [$lane(2) xMax] \
  "lane 3 east band" [middle $lane(3)] [expr {[$lane(3) xMax] - $band}] [$lane(3) xMax] \
  "lane 1 east band" [middle $lane(1)] [expr {[$lane(1) xMax] - $band}] [$lane(1) xMax] \
  "corner, lanes 0/2 channel" [expr {([$lane(0) yMax] + [$lane(2) yMin]) / 2}] \
    [expr {[$lane(0) xMax] - $band}] [expr {[$lane(1) xMin] + $band}] \
  "corner, under the notch" [expr {[$lane(1) yMax] - 1}] \
    [expr {[$lane(2) xMax] - $band}] $notch_x \
  "channel beside lane 0" [middle $lane(0)] [$lane(0) xMax] [$lane(1) xMin] \
  "channel beside lane 2" [middle $lane(2)] [$lane(2) xMax] $notch_x]

set vertical_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"
      && [$layer getRoutingLevel] >= 2 && [$layer getName] ne "TopMetal2"} {
    lappend vertical_layers [$layer getName]
  }
}

# Read the guides once: for each net, the boxes on vertical layers.
set guides [open $results/place.guide]
set net ""
set boxes {}
while {[gets $guides line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $words] == 5 && [lindex $words 4] in $vertical_layers} {
    lappend boxes [list $net {*}$words]
  }
}
close $guides

set report [open $results/place_congestion_cuts.rpt w]
puts $report [format "%-30s %-10s %6s %6s %6s" cut layer nets tracks usage]
foreach {name y x_low x_high} $cuts {
  foreach layer_name $vertical_layers {
    # TopMetal1's spacing rule makes its real pitch wider than the LEF's PITCH.
    set tech_layer [$tech findLayer $layer_name]
    set pitch [expr {max([$tech_layer getPitch], [$tech_layer getWidth] + [$tech_layer getSpacing])}]
    set tracks [expr {($x_high - $x_low) / $pitch}]
    set crossing [dict create]
    foreach box $boxes {
      lassign $box net x1 y1 x2 y2 layer
      if {$layer eq $layer_name && $y1 < $y && $y2 > $y && $x2 > $x_low && $x1 < $x_high} {
        dict set crossing $net 1
      }
    }
    set nets [dict size $crossing]
    puts $report [format "%-30s %-10s %6d %6d %5.0f%%" $name $layer_name $nets $tracks \
      [expr {100.0 * $nets / $tracks}]]
  }
}
close $report

# OVERFLOW BY REGION
# The router lists each congested tile with its box and overflow.
set regions [list \
  "lane 0 east band" [expr {[$lane(0) xMax] - $band}] [$lane(0) yMin] [$lane(0) xMax] [$lane(0) yMax] \
  "lane 2 east band" [expr {[$lane(2) xMax] - $band}] [$lane(2) yMin] [$lane(2) xMax] [$lane(2) yMax] \
  "lane 3 east band" [expr {[$lane(3) xMax] - $band}] [$lane(3) yMin] [$lane(3) xMax] [$lane(3) yMax] \
  "lane 1 east band" [expr {[$lane(1) xMax] - $band}] [$lane(1) yMin] [$lane(1) xMax] [$lane(1) yMax] \
  "corner of the L" [expr {[$lane(0) xMax] - $band}] [expr {[$lane(1) yMin] - 40 * $dbu}] \
    [expr {[$lane(1) xMin] + $band}] [expr {([$die yMin] + [$die yMax]) / 2}] \
  "whole die" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set tiles [dict create]
set overflow [dict create]
set report [open $results/place_congestion_cuts.rpt a]
puts $report ""
# The router writes no report when no gcell is over capacity.
if {[file exists $results/place_congestion.rpt]} {
  set input [open $results/place_congestion.rpt]
} else {
  puts $report "the router wrote no congestion report: no gcell over capacity"
  set input [open /dev/null]
}
set excess 0
while {[gets $input line] >= 0} {
  regexp {congestion:(\d+)} $line -> excess
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    set x [expr {($x1 + $x2) / 2 * $dbu}]
    set y [expr {($y1 + $y2) / 2 * $dbu}]
    foreach {name low_x low_y high_x high_y} $regions {
      if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
        dict incr tiles $name
        dict incr overflow $name $excess
      }
    }
  }
}
close $input
puts $report [format "%-30s %8s %9s" region tiles overflow]
foreach {name low_x low_y high_x high_y} $regions {
  set count [expr {[dict exists $tiles $name] ? [dict get $tiles $name] : 0}]
  set excess [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]
  puts $report [format "%-30s %8d %9d" $name $count $excess]
}
close $report
