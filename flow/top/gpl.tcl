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

# LANE 3 LINKS OVER LANE 1
# Lane 3's stream wires ran down the whole corridor beside lanes 2 and 0 to these cells, and
# with lane 2's they filled it. Each now turns east along the margin above lane 1 and goes
# straight down over lane 1 on TopMetal1, between a buffer in the margin and one above the
# link cells in the same column. The columns are spread over the link cells' box clear of
# lane 1's supply straps, and the net between the two buffers is held for the whole flow.
set lane1_inst [$block findInst u_lane1]
set lane1_origin [lindex [$lane1_inst getLocation] 0]
set strap_zones {}
foreach mpin [[$lane1_inst getMaster] getMTerms] {
  if {[$mpin getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin_port [$mpin getMPins] {
    foreach shape [$mpin_port getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
        lappend strap_zones [expr {$lane1_origin + [$shape xMin] - 2 * $dbu}] \
          [expr {$lane1_origin + [$shape xMax] + 2 * $dbu}]
      }
    }
  }
}

proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_low [expr {([$lane1_box xMin] + 305 * $dbu + $site_width - 1) / $site_width * $site_width}]
set column_high [expr {[$lane1_box xMin] + 695 * $dbu - [$buffer_master getWidth]}]
set free_columns {}
for {set x $column_low} {$x <= $column_high} {incr x $site_width} {
  set clear 1
  foreach {low high} $strap_zones {
    if {$x + [$buffer_master getWidth] > $low && $x < $high} {
      set clear 0
    }
  }
  if {$clear} {
    lappend free_columns $x
  }
}

set lane3_pins {}
foreach iterm [[$block findInst u_lane3] getITerms] {
  if {[regexp {^(up|down)_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend lane3_pins [list [[$iterm getBBox] yMin] $iterm]
  }
}
set lane3_pins [lsort -integer -decreasing -index 0 $lane3_pins]
set step [expr {double([llength $free_columns] - 1) / ([llength $lane3_pins] - 1)}]
set margin_y [expr {([$lane1_box yMax] + [[$block getDieArea] yMax] / 2) / 2}]
set link_y [expr {[$lane1_box yMin] - 12 * $dbu}]
set held_links {}
set link_buffers {}
set index 0
foreach entry $lane3_pins {
  set iterm [lindex $entry 1]
  set pin [[$iterm getMTerm] getName]
  set x [lindex $free_columns [expr {round($index * $step)}]]
  incr index
  set margin_row [row_at $block $x $margin_y]
  set link_row [row_at $block $x $link_y]
  if {[$iterm isOutputSignal]} {
    set hub_pins {}
    foreach other [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
      if {![string match u_lane3/* [get_full_name $other]]} {
        lappend hub_pins $other
      }
    }
    set near [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $hub_pins \
      -buffer_name lane3_link -net_name lane3_link]
    set far [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [get_full_name $near]/A] \
      -buffer_name lane3_margin -net_name lane3_over]
    set over [get_nets -of_objects [get_pins [get_full_name $far]/X]]
  } else {
    set far [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins u_lane3/$pin] \
      -buffer_name lane3_margin -net_name lane3_margin]
    set near [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [get_full_name $far]/A] \
      -buffer_name lane3_link -net_name lane3_over]
    set over [get_nets -of_objects [get_pins [get_full_name $near]/X]]
  }
  foreach buffer [list $far $near] row [list $margin_row $link_row] {
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend link_buffers $inst
  }
  set_dont_touch $over
  lappend held_links $over
}
puts "lane 3 links held over lane 1: [llength $held_links]"

# GLOBAL PLACEMENT
# A target density of 0.65 keeps more of the hub east of lane 0. Every wire from a cell in
# the south strip leaves it at lane 0's southeast corner, where only the strip's height of
# Metal3 and Metal5 tracks crosses, and at 0.6 that cut was full.
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# SCAN CHAINS
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -incremental -density 0.65 -pad_left 1 -pad_right 1
foreach inst $link_buffers {
  $inst setPlacementStatus PLACED
}

# SAMPLE REGISTERS
# Global placement keeps to neither lane 1's outline nor the corridor's soft blockage, and
# the notch's pins draw some cells on the sample ports up over lane 1. Legalizing then put
# them in the corridor, up to 670 um above the hub, and the clock followed them with a
# branch of its own. They are moved down into the hub below lane 1 before legalizing.
set sample_east [expr {[$lane1_box xMin] + 5 * $dbu}]
set sample_top [expr {[$lane1_box yMin] - 15 * $dbu}]
set sample_moved 0
foreach port [$block getBTerms] {
  if {![regexp {^rx_(data\[\d+\]|valid|sof|ready)$} [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if {$y + $height > $sample_top} {
      $inst setLocation [expr {max($x, $sample_east)}] [expr {min($y, $sample_top - $height)}]
      incr sample_moved
    }
  }
}
puts "sample cells moved into the hub: $sample_moved"

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/3_gpl.odb
write_def $results/3_gpl.def
