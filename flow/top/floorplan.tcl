source $::env(FLOW_DIR)/top/libraries.tcl
set results $::env(RESULTS_DIR)
read_verilog $::env(NETLIST)
link_design ixr
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# DIE AND ROWS
# The die is the bounding box of the L, frozen at 3,440.48 x 3,421.04 um. The west arm
# stacks three lanes with two channels and a margin all round. Its width, one lane with a
# margin and the channel to the southeast arm, is half the die, and so is the height of
# the southeast arm, because the front end takes the northeast quarter. The hub takes the
# southeast arm under lane 1 and the south strip under the west arm, sized at freeze to
# hold the SRAMs and the synthesized cells grown by 1.3 at 60%.
set lane_master [$db findMaster ixr_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set channel 40.0
set margin 30.0
set die_width 3440.48
set die_height 3421.04
set stack_height [expr {2 * $margin + 3 * $lane_height + 2 * $channel}]
set south_strip [expr {$die_height - $stack_height}]
if {abs($die_width - 2 * ($margin + $lane_width + $channel)) > 0.005 || $south_strip < 0} {
  error [format "the lane's outline %.2f x %.2f um no longer fits the frozen die" $lane_width $lane_height]
}

set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "ixr_lane"} {
    continue
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "die %.2f x %.2f um: SRAMs %.0f um2, cells %.0f um2, south strip %.2f um" \
  $die_width $die_height $sram_area $cell_area $south_strip]
set core_margin 5.0
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/top/parasitics.tcl

# NOTCH
# The front end takes the northeast quarter of the bounding box.
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]

odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# The row cutter sees only instances, so rows reaching into the notch are shortened here.
# Rows stop 5 um short of its south edge too, because the grid's vias keep clear of the
# notch obstruction and could not reach a rail that touches it.
set notch_gap [expr {5 * [$block getDbUnitsPerMicron]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y - $notch_gap || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($notch_x - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
      $orientation HORIZONTAL $sites $site_width
  }
}

# LANES
# The west arm stacks lanes 0, 2 and 3 one channel short of the notch. Lane 1 sits in the
# southeast arm under the notch with the same margin above it, and the hub below it.
set west_x [expr {[um $notch_x] - $channel - $lane_width}]
set stack_y [expr {$margin + $south_strip}]
set row_step [expr {$lane_height + $channel}]
set lane_place(0) [list $west_x $stack_y R0]
set lane_place(2) [list $west_x [expr {$stack_y + $row_step}] R0]
set lane_place(3) [list $west_x [expr {$stack_y + 2 * $row_step}] R0]
# Lane 1 stays upright. Its stream pins sit low on its east edge, so mirrored it would
# face them into the corridor beside lane 0, which the far lanes' buses already fill.
# Upright they reach the hub down the east margin.
set lane_place(1) [list [um $notch_x] [expr {[um $notch_y] - $margin - $lane_height}] R0]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ixr_lane"} {
    continue
  }
  regexp {u_lane(\d)} [$inst getName] -> index
  lassign $lane_place($index) x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set lane_inst($index) $inst
}
if {[array size lane_inst] != 4} {
  error "found [array size lane_inst] lanes, expected 4"
}

# WEST ARM CHANNELS
# The channels and margins of the west arm carry the far lanes' buses, the sample bus and
# the clock trunks. Their rows between the lanes have no strap of their own, because the
# TopMetal2 pitch does not line up with the lane pitch, so they are blocked for cells. The
# upright corridor beside the lanes keeps a soft blockage, so that repair buffers and the
# lanes' antenna diodes may stand there. Global placement does not keep to it. The south
# margin stays open for the video bus.
set lane_east [[$lane_inst(0) getBBox] xMax]
odb::dbBlockage_create $block [$die xMin] [[$lane_inst(0) getBBox] yMin] $lane_east [$die yMax]
set arm_blockage [odb::dbBlockage_create $block $lane_east [[$lane_inst(0) getBBox] yMin] \
  [[$lane_inst(1) getBBox] xMin] [$die yMax]]
$arm_blockage setSoft

# The margin between lane 1 and the notch is held for wires in the same way. Without it the
# placer put the dispatcher's lane registers there, next to the sample pins. Lane 3's
# streams run along it to their columns over lane 1, with one buffer each in its rows.
set strip_blockage [odb::dbBlockage_create $block $notch_x [[$lane_inst(1) getBBox] yMax] \
  [$die xMax] $notch_y]
$strip_blockage setSoft

# The channels between two lanes get no rows at all, corridor included, so that no rail
# is left there without a strap to feed it.
foreach {lower upper} {0 2 2 3} {
  set channel_low [[$lane_inst($lower) getBBox] yMax]
  set channel_high [[$lane_inst($upper) getBBox] yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $channel_low && [$box yMin] < $channel_high} {
      odb::dbRow_destroy $row
    }
  }
}

# HISTORY SRAMS
# Two rows of two at the hub's east end, pins facing the detector between the rows:
# the lower row mirrored (pins up), the upper row upright (pins down).
set sram_master [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set hub_top [expr {[um [[$lane_inst(1) getBBox] yMin]] - $channel}]
set sram_east [expr {[um [$die xMax]] - $channel}]
set sram_column(0) [expr {$sram_east - 2 * $sram_width - $channel}]
set sram_column(1) [expr {$sram_east - $sram_width}]
set sram_place(0) [list $sram_column(0) $channel MX]
set sram_place(1) [list $sram_column(1) $channel MX]
set sram_place(2) [list $sram_column(0) [expr {$hub_top - $sram_height}] R0]
set sram_place(3) [list $sram_column(1) [expr {$hub_top - $sram_height}] R0]
set srams_placed 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    continue
  }
  regexp {u_history(\d)} [$inst getName] -> index
  lassign $sram_place($index) x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr srams_placed
}
if {$srams_placed != 4} {
  error "found $srams_placed history SRAMs, expected 4"
}

cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20

# CORRIDOR BESIDE LANE 1
# The two lanes' halos leave 19.8 um of the corridor beside lane 1, under the rows' least
# width. Lane 2's stream pins face that stretch, so its port diodes and repair buffers were
# legalized 300 um up, above lane 1, and its stream nets ran up the corridor past their pins
# and back. That stretch gets rows 2 um from each lane, copied from the rows in lane 1's
# east margin.
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lane1_box [$lane_inst(1) getBBox]
set corridor_low [expr {([[$lane_inst(0) getBBox] xMax] + 2 * $dbu + $site_width - 1) / $site_width * $site_width}]
set corridor_high [expr {([$lane1_box xMin] - 2 * $dbu) / $site_width * $site_width}]
set corridor_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$lane1_box xMax] || [$box yMin] < [$lane1_box yMin] || [$box yMax] > [$lane1_box yMax]} {
    continue
  }
  odb::dbRow_create $block "CORRIDOR_ROW_$corridor_rows" [$row getSite] $corridor_low [$box yMin] \
    [$row getOrient] HORIZONTAL [expr {($corridor_high - $corridor_low) / $site_width}] $site_width
  incr corridor_rows
}
puts "corridor rows beside lane 1: $corridor_rows"

# The corridor's mouth below lane 1 is kept free of rows over the hub's top 60 um, where the
# far lanes' buses turn from the hub into the corridor. The hub's rows there start at lane 1.
set mouth_low [expr {[$lane1_box yMin] - 60 * $dbu}]
set mouth_east [expr {([$lane1_box xMin] + $site_width - 1) / $site_width * $site_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $mouth_low || [$box yMax] > [$lane1_box yMin] || [$box xMin] >= $mouth_east
      || [$box xMax] <= [[$lane_inst(0) getBBox] xMax]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set sites [expr {([$box xMax] - $mouth_east) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $mouth_east [$box yMin] $orientation HORIZONTAL $sites $site_width
  }
}

# PINS
set pin_gap 10.0

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Places ports in a row from {x y} in steps of {dx dy}, on the die edge unless a pin size
# is given; returns the point after the last one.
proc place_pin_row {names layer x y dx dy {size {}}} {
  foreach name $names {
    if {$size eq {}} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    }
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  return [list $x $y]
}

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Sample input on the notch's two inner edges. The upright edge faces the corridor, which
# lane 3's bus fills, so it takes one field only (rx_valid, rx_sof, rx_ready and the low
# byte), 90 um above the inner corner where the first route found the corridor least
# crowded. The level edge takes the other three bytes east of the corner. The pins lie
# inside the bounding box, so they are drawn by hand and kept one minimum spacing (0.21)
# clear of the notch obstruction.
set upright_ports {}
set level_ports {}
foreach name [ports_of {rx_*}] {
  if {[regexp {^rx_data\[(\d+)\]$} $name -> bit] && $bit > 7} {
    lappend level_ports $name
  } else {
    lappend upright_ports $name
  }
}
set corner_x [um $notch_x]
set corner_y [um $notch_y]
place_pin_row $upright_ports Metal3 [expr {$corner_x - 0.71}] \
  [on_track [expr {$corner_y + 90.0}] 0.42] 0 3.36 {1.0 0.2}
place_pin_row $level_ports Metal2 [on_track [expr {$corner_x + $pin_gap}] 0.48] \
  [expr {$corner_y - 0.71}] 1.92 0 {0.2 1.0}

# Video output on the west edge, in the south margin that the video bus runs along
set vid_ports [ports_of {vid_*}]
set vid_span [expr {[llength $vid_ports] * 1.68}]
set vid_y [expr {max($pin_gap, ($stack_y - $vid_span) / 2)}]
place_pin_row $vid_ports Metal3 0 [on_track $vid_y 0.42] 0 1.68

# Scan on the south edge under lane 0's port corner, ending at the channel
set scan_ports [ports_of {scan_en test_mode scan_in* scan_out*}]
set scan_pitch 3.84
set scan_x [on_track [expr {$west_x + $lane_width - [llength $scan_ports] * $scan_pitch}] 0.48]
place_pin_row $scan_ports Metal2 $scan_x 0 $scan_pitch 0

# Core clock, reset and TAP at the hub's west end, where the clock root stands
set next [place_pin_row [ports_of {clk rst_n tck trst_n tms tdi tdo}] Metal2 \
  [on_track [expr {[um $notch_x] + 2 * $pin_gap}] 0.48] 0 7.68 0]

# AHB-Lite under the hub's logic, west of the history SRAMs
set ahb_ports [ports_of {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock
  hready hwdata* hrdata* hreadyout hresp irq}]
place_pin_row $ahb_ports Metal2 [on_track [expr {[lindex $next 0] + 2 * $pin_gap}] 0.48] 0 3.84 0

# Every port must have been placed by one of the groups above.
foreach port [$block getBTerms] {
  set placed 0
  foreach pin [$port getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$port getName] has no place on any edge"
  }
}

# Pins per side, for the record
set sides [dict create]
foreach port [$block getBTerms] {
  set box [$port getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] >= $notch_y} {
    set side "notch, upright"
  } else {
    set side "notch, level"
  }
  dict lappend sides $side [$port getName]
}
set report [open $results/pins.rpt w]
dict for {side names} $sides {
  puts $report [format "%-18s %4d  %s" $side [llength $names] [lsort -dictionary $names]]
}
close $report

# SCAN FLOPS
source $::env(FLOW_DIR)/common/scan_swap.tcl

# TIES
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
