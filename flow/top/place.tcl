set results $::env(RESULTS_DIR)
read_db $results/3_gpl.odb
source $::env(FLOW_DIR)/top/libraries.tcl
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
source $::env(FLOW_DIR)/top/parasitics.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# PORT BUFFERS
# Repair may rebuffer a port's net and later take the buffers out again, which left nine
# hwdata ports wired straight to logic. Each port's own buffer is kept. The clock ports
# are left to the tree builder.
buffer_ports -buffer_cell sg13g2_buf_2
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in {clk hclk tck} || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set_dont_touch [$inst getName]
    incr port_buffers
  }
}
puts "port buffers kept: $port_buffers"

# RESET TREE
source $::env(FLOW_DIR)/common/reset_tree.tcl
set reset_net [reset_root_net u_core_reset]
build_reset_tree $reset_net 8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
detailed_placement

# SAMPLE BUS
# The sample wires run from the notch's pins down over lane 1's west band to the hub's west
# end, 1.1 mm with no place for a repeater on the way. The first repair cut each at its
# middle, and the repeaters were legalized into the corridor beside lane 0, which drew the
# wires into it on Metal2 and Metal4. The port nets are held through the first repair, so
# that each runs whole from its pin to its cell in the hub, as the plan has it.
set sample_nets {}
foreach port [$block getBTerms] {
  if {[regexp {^rx_(data\[\d+\]|valid|sof|ready)$} [$port getName]]} {
    lappend sample_nets [[$port getNet] getName]
  }
}
puts "sample nets held through the first repair: [llength $sample_nets]"
foreach name $sample_nets {
  set_dont_touch [get_nets $name]
}

# REPAIR
# The fanout limit of 8 also gives scan_en its buffer tree.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
detailed_placement
estimate_parasitics -placement
keep_test_tree 1
repair_timing -setup -setup_margin 0.05
keep_test_tree 0
detailed_placement
foreach name $sample_nets {
  unset_dont_touch [get_nets $name]
}

# ANTENNA DIODES
# The lane abstracts carry no antenna values, so the checker cannot see the gates behind a
# lane's input pins, nor the lane's drivers behind its output pins. Put a diode beside every
# lane input pin and beside every top-level gate that a lane output drives.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ixr_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master "diode_$diodes"]
      [$diode findITerm A] connect $net
      set box [$target getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "antenna diodes: $diodes"
global_connect

# DETAILED PLACEMENT
detailed_placement
improve_placement
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_place.odb
write_def $results/placed.def
write_verilog $results/placed.v

# REPORTS
estimate_parasitics -placement
report_design_area > $results/place_area.rpt
report_worst_slack -max > $results/place_timing.rpt
report_tns >> $results/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $results/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $results/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_electrical.rpt

# HUB UTILIZATION
# The hub is the southeast arm below lane 1's channel together with the south margin under
# lane 0: cells and SRAMs over the area of the two boxes.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ixr_lane"} {
    regexp {u_lane(\d)} [$inst getName] -> index
    set lane($index) [$inst getBBox]
  }
}
set hub_boxes [list \
  "southeast arm" [$lane(1) xMin] [$die yMin] [$die xMax] [expr {[$lane(1) yMin] - 40 * $dbu}] \
  "south margin" [$die xMin] [$die yMin] [$lane(1) xMin] [$lane(0) yMin]]
set report [open $results/place_hub.rpt w]
set total_area 0.0
set total_used 0.0
foreach {name x_low y_low x_high y_high} $hub_boxes {
  set box_area [expr {double($x_high - $x_low) * ($y_high - $y_low) / $dbu / $dbu}]
  set cell_area 0.0
  set sram_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts $report [format "%-14s %8.0f um2: cells %7.0f um2, SRAMs %7.0f um2, utilization %.1f%%" \
    $name $box_area $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $box_area}]]
  set total_area [expr {$total_area + $box_area}]
  set total_used [expr {$total_used + $cell_area + $sram_area}]
}
puts $report [format "%-14s %8.0f um2: utilization %.1f%%" hub $total_area \
  [expr {100.0 * $total_used / $total_area}]]
close $report
