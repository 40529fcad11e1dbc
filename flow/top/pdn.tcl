set results $::env(RESULTS_DIR)
read_db $results/1_floorplan.odb
source $::env(FLOW_DIR)/top/libraries.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set notch_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# SUPPLY NETS
# The SRAMs' VDD!, VDDARRAY! and VSS! join the supply nets of the cells and lanes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 carries only supply: horizontal straps over the whole L, run out to the die
# edge, where the chip's rings feed them from the west. TopMetal1 verticals drop to the
# cell rails in the hub, channels and margins and reach the south edge. The core grid
# leaves every lane outline free on TopMetal1 and below, so that the lanes' east bands
# keep their tracks for the far lanes' buses.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 60.0 -offset 20.0 \
  -extend_to_boundary
# The grid builder ends each arm's strap pattern with a squeezed 2 to 5 um strap at the
# region's edge. At most offsets that strap lies under 5 um from a full strap, which breaks
# the wide-metal spacing rule (TM2.bR, seen at offset 10 under the notch). At 34.44 both
# arms' edge straps keep 5 um or more from their neighbours.
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 60.0 -offset 34.44 \
  -extend_to_boundary
# A rail carries at most 0.113 mA to a stack from either side at the checked load (0.257
# of 1 mA/um on 0.44 um), which three cuts of 0.103 mA carry. Longer arrays took 12 of the
# 83 vertical tracks of a 40 um channel under each strap.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# LANES
# A lane's supply pins are its own TopMetal1 straps: join them to the TopMetal2 straps
# above and draw nothing else over the lane.
define_pdn_grid -name lanes -macro -cells ixr_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# HISTORY SRAMS
# Their supply pins run upright on Metal4; Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name history -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -halo 5.0
add_pdn_stripe -grid history -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid history -layers {Metal4 Metal5}
add_pdn_connect -grid history -layers {Metal5 TopMetal1}

# The grid builder cuts core straps only around a macro's obstructions, and a lane's east band
# has none on TopMetal1. Block TopMetal1 over every lane while the grid is built and free it
# again afterwards for the signal router. The blocks stop 2 um inside the lanes' sides, or
# the VDD strap at x 1,717.28 um, 0.04 um from lane 1, is cut out of the corridor beside
# lane 1 and its rows have no VDD feed. The lanes' own TopMetal1 lies 20 um or more in.
set top_metal1 [$tech findLayer TopMetal1]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
set lane_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ixr_lane"} {
    set box [$inst getBBox]
    lappend lane_blocks [odb::dbObstruction_create $block $top_metal1 \
      [expr {[$box xMin] + $inset}] [$box yMin] [expr {[$box xMax] - $inset}] [$box yMax]]
  }
}

# The sample wires drop onto TopMetal1 in the margin above lane 1 and run down its west
# band. Straps of the top in that margin would cut the tracks where the wires enter the
# lane, so the margin over the band and one strap pitch east of it is blocked too, all but
# the band's first 20 um. There one strap pair feeds the rows that hold the sample ports'
# buffers, 24 buffers on 1.1 mm wires, whose current had reached 94.6% of the EM bar on
# a rail fed only from the corridor. The other rows take their supply along the rails from
# the straps on either side.
source $::env(FLOW_DIR)/lane/bands.tcl
set lane1 [[$block findInst u_lane1] getBBox]
set notch_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
lappend lane_blocks [odb::dbObstruction_create $block $top_metal1 \
  [expr {[$lane1 xMin] + round(([lindex $band_west 0] + 20.0) * [$block getDbUnitsPerMicron])}] [$lane1 yMax] \
  [expr {[$lane1 xMin] + round(([lindex $band_west 1] + 60.0) * [$block getDbUnitsPerMicron])}] $notch_y]

pdngen

foreach obstruction $lane_blocks {
  odb::dbObstruction_destroy $obstruction
}


# SUPPLY TAPS
# The chip's rings meet the TopMetal2 straps on the west edge beside lanes 0, 2 and 3 and on
# the south edge under the hub. Each tap is one VDD and one VSS point 1 um inside the edge,
# written for the sign-off's power sources.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal2 [$tech findLayer TopMetal2]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_metal2} {
        lappend straps [list $net_name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

proc nearest_strap {straps net_name x y} {
  set best {}
  set best_distance {}
  foreach strap $straps {
    lassign $strap name x_low y_low x_high y_high
    if {$name ne $net_name || $x < $x_low || $x > $x_high} {
      continue
    }
    set distance [expr {abs(($y_low + $y_high) / 2 - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $strap
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no $net_name strap on TopMetal2 at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  return $best
}

set west_taps {}
set edge_x [expr {[$die xMin] + $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ixr_lane" && [[$inst getBBox] xMin] < $notch_x} {
    set box [$inst getBBox]
    lappend west_taps [expr {([$box yMin] + [$box yMax]) / 2}]
    set lane_west [expr {[$box xMin] + 50 * $dbu}]
  }
}

# WEST TAPS
# A west tap feeds its whole share into one strap, 33 mA at the measured peak against the
# 32.9 mA that 10 um may carry. Those straps are drawn 20 um wide from the edge across the
# lane's first strap pair, grown away from the other net's strap that lies 10 um off.
set output [open $results/power_sources.txt w]
foreach y $west_taps {
  foreach net_name {VDD VSS} {
    lassign [nearest_strap $straps $net_name $edge_x $y] name x_low y_low x_high y_high
    puts $output [format "%s TopMetal2 %.3f %.3f" $net_name \
      [expr {double($edge_x) / $dbu}] [expr {($y_low + $y_high) / 2.0 / $dbu}]]
    set width [expr {$y_high - $y_low}]
    if {$net_name eq "VDD"} {
      set box [list [$die xMin] $y_low $lane_west [expr {$y_high + $width}]]
    } else {
      set box [list [$die xMin] [expr {$y_low - $width}] $lane_west $y_high]
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $top_metal2 {*}$box STRIPE
  }
}

# SOUTH TAPS
# No strap reaches the south edge, so each south tap is a pair of TopMetal2 stubs from the
# edge to the first strap of each net, with pins at the edge. The stub to the farther strap
# crosses the nearer one, which is cut 5 um clear of it (the wide-metal spacing). That stub
# stands halfway between two via stacks of the nearer strap, so that the cut takes no via,
# and the other stub meets the cut end. A south tap carried at most 13.8 mA at peak in run
# R12, which needs 4.2 um at the west taps' 3.29 mA/um. The stubs are as wide as the straps.
set stub_width [expr {10 * $dbu}]
set stub_gap [expr {5 * $dbu}]
set pin_depth [expr {2 * $dbu}]
set hub_width [expr {[$die xMax] - $notch_x}]
foreach share {1 2} {
  set x [expr {$notch_x + $share * $hub_width / 3}]
  set vdd_strap [nearest_strap $straps VDD $x [$die yMin]]
  set vss_strap [nearest_strap $straps VSS $x [$die yMin]]
  if {[lindex $vdd_strap 2] < [lindex $vss_strap 2]} {
    lassign [list $vdd_strap $vss_strap] near_strap far_strap
  } else {
    lassign [list $vss_strap $vdd_strap] near_strap far_strap
  }
  lassign $near_strap near_net near_x_low near_y_low near_x_high near_y_high
  lassign $far_strap far_net far_x_low far_y_low far_x_high far_y_high

  set via_centres {}
  foreach swire [[$block findNet $near_net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire yMin] < $near_y_low || [$wire yMax] > $near_y_high} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[$via getTopLayer] eq $top_metal2} {
        lappend via_centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set west {}
  set east {}
  foreach centre [lsort -integer $via_centres] {
    if {$centre <= $x} {
      set west $centre
    } elseif {$east eq {}} {
      set east $centre
    }
  }
  if {$west eq {} || $east eq {}} {
    error "no $near_net via stacks on both sides of the south tap at [format %.2f [expr {double($x) / $dbu}]] um"
  }
  set far_low [expr {($west + $east) / 2 - $stub_width / 2}]
  set far_high [expr {$far_low + $stub_width}]
  set cut_low [expr {$far_low - $stub_gap}]
  set cut_high [expr {$far_high + $stub_gap}]
  set near_low [expr {$cut_low - $stub_width}]
  foreach centre $via_centres {
    if {abs($centre - ($cut_low + $cut_high) / 2) < ($cut_high - $cut_low) / 2 + 3 * $dbu} {
      error "the cut at [format %.2f [expr {double($cut_low) / $dbu}]] um of the $near_net strap would take a via"
    }
  }

  # Cut the nearer strap
  set near_swire {}
  foreach swire [[$block findNet $near_net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_metal2 && [$wire yMin] == $near_y_low
          && [$wire xMin] < $cut_low && [$wire xMax] > $cut_high} {
        set pieces [list [$wire xMin] $cut_low $cut_high [$wire xMax]]
        odb::dbSBox_destroy $wire
        set near_swire $swire
        break
      }
    }
  }
  if {$near_swire eq {}} {
    error "no $near_net strap across the south tap at [format %.2f [expr {double($x) / $dbu}]] um"
  }
  lassign $pieces west_low west_high east_low east_high
  odb::dbSBox_create $near_swire $top_metal2 $west_low $near_y_low $west_high $near_y_high STRIPE
  odb::dbSBox_create $near_swire $top_metal2 $east_low $near_y_low $east_high $near_y_high STRIPE

  # The strap is also a pin over its whole length, and the stream draws pin shapes as
  # metal, so the pin is cut the same way.
  foreach pin [[$block findBTerm $near_net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2 && [$box yMin] < $near_y_high && [$box yMax] > $near_y_low
          && [$box xMin] < $cut_high && [$box xMax] > $cut_low} {
        set pieces [list [$box xMin] [$box yMin] $cut_low [$box yMax] $cut_high [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
        foreach {low bottom high top} $pieces {
          if {$high > $low} {
            odb::dbBox_create $pin $top_metal2 $low $bottom $high $top
          }
        }
      }
    }
  }

  # Stubs and their pins
  foreach net_name [list $near_net $far_net] low [list $near_low $far_low] reach [list $near_y_high $far_y_high] {
    set net [$block findNet $net_name]
    set high [expr {$low + $stub_width}]
    odb::dbSBox_create [lindex [$net getSWires] 0] $top_metal2 $low [$die yMin] $high $reach STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $top_metal2 $low [$die yMin] $high [expr {[$die yMin] + $pin_depth}]
    $pin setPlacementStatus FIRM
    puts $output [format "%s TopMetal2 %.3f %.3f" $net_name \
      [expr {($low + $high) / 2.0 / $dbu}] [expr {double([$die yMin] + $dbu) / $dbu}]]
  }

  # No wire or pin of the nearer net may come within the gap of the crossing stub.
  set shapes {}
  foreach swire [[$block findNet $near_net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_metal2} {
        lappend shapes $wire
      }
    }
  }
  foreach pin [[$block findBTerm $near_net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} {
        lappend shapes $box
      }
    }
  }
  foreach shape $shapes {
    if {[$shape xMin] < $far_high + $stub_gap && [$shape xMax] > $far_low - $stub_gap
        && [$shape yMin] < $far_y_high + $stub_gap} {
      set microns [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $stub_gap $far_low] {
        expr {double($value) / $dbu}
      }]
      error [format "%s TopMetal2 from (%.2f, %.2f) to (%.2f, %.2f) um lies within %.1f um of the %s stub at %.2f um" \
        $near_net {*}[lrange $microns 0 4] $far_net [lindex $microns 5]]
    }
  }
}
close $output

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
