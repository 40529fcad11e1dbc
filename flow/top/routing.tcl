# ROUTING CAPACITY
# The layer adjustments allow for pin access and rails, which only the hub's cells take.
# The corridor, the channels and the margins carry wires alone. Run T8's detailed route,
# clean, laid 78 to 81 Metal2 wires across the corridor beside lane 2 where the global
# router had allowed 75 of the 83 tracks, so Metal2 keeps all its tracks outside the hub and
# Metal3 loses 0.1. A region adjustment scales what the layer adjustment left, so the hub's
# southeast box is cut by 0.65 and by a further 0.44, to 0.65 and 0.5 in all, and the strip
# under lane 0 keeps 0.56 of its Metal3.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ixr_lane"} {
    regexp {u_lane(\d)} [$inst getName] -> index
    set lane_box($index) [$inst getBBox]
  }
}

# A region adjustment takes every 7.2 um gcell that it touches. The southeast box starts at
# the first gcell edge east of lane 1's side, or the corridor's last column, 0.48 um of
# which lies in the hub, loses half its Metal3.
set gcell [expr {round(7.2 * $dbu)}]
set hub_west [expr {([$lane_box(1) xMin] + $gcell - 1) / $gcell * $gcell}]
# The strip's box ends at the last gcell edge below lane 0's halo, since the row of gcells
# along lane 0's edge holds no cell row and kept too few Metal3 tracks for the wires to
# lane 0's south pins (run P6).
set strip_top [expr {([$lane_box(0) yMin] - 10 * $dbu) / $gcell * $gcell}]
set hub_boxes [list \
  [list $hub_west [$die yMin] [$die xMax] [$lane_box(1) yMin]] \
  [list [$die xMin] [$die yMin] [$lane_box(1) xMin] $strip_top]]

set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.1
# Run T10's detailed route, clean, laid up to 181 Metal3 wires across the 136 um strip under
# lane 0, where the global router had allowed half of its 323 tracks.
set hub_metal3 [list 0.44 0.38]
foreach box $hub_boxes adjustment $hub_metal3 {
  set region [lmap value $box {expr {double($value) / $dbu}}]
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.65
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment $adjustment
}

# Metal4 keeps all its tracks. Run T8's detailed route, clean, laid 89 to 93 Metal4 wires
# across the corridor beside lane 2, where the global router had allowed 70 of the 83
# tracks. No cell of the top has a pin on Metal4, and a region adjustment cannot give
# tracks back.
set_global_routing_layer_adjustment Metal4 0.0

# Metal5 keeps all its tracks too. No cell of the top has a pin on it, and the SRAM straps
# and the rail stacks already count as obstructions. At 0.15 the strip under lane 0 ran out
# of Metal5 where the links climb to TopMetal1, and the links to lanes 2 and 3 were pushed
# over lane 1 instead (run T15).
set_global_routing_layer_adjustment Metal5 0.0
