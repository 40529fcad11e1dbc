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

# PORT REGISTERS
# The floorplan's port regions take the dispatcher's rx registers and the collector's output
# stage with its skid entry and gate, and the logic between their ports and those registers.
# Without that logic the placer left rx_ready's input cone in the hub, and the routed path
# from rx_valid ran down to the hub and back, 1.08 ns short at sign-off. The groups are made
# here, because the floorplan's scan swap replaces the flops.
proc hold_by_pins {name ports patterns} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "port registers: the floorplan has no region $name"
  }
  set group [odb::dbGroup_create $region $name]
  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {![llength $registers]} {
    error "port registers: no cell matches $patterns"
  }

  # Cells reached from the ports without passing a register
  set reached [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    foreach port $ports {
      if {[string match $port [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
        break
      }
    }
  }
  if {![llength $queue]} {
    error "port registers: no port matches $ports"
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL" || [dict exists $reached [$inst getName]]} continue
      dict set reached [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  # Of those, the cells that reach the registers' data and enable pins
  set cone [dict create]
  set queue {}
  foreach inst $registers {
    foreach pin {D GATE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![dict exists $reached [$inst getName]] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }

  foreach inst [concat $registers [dict values $cone]] {
    $group addInst $inst
  }
  puts "port registers: [llength $registers] registers and [dict size $cone] cells of their input logic held in $name"
}
hold_by_pins sample_registers {rx_valid rx_sof rx_data\[*\]} \
  {u_dispatch.rx_data_q* u_dispatch.rx_sof_q* u_dispatch.rx_taken_q* u_dispatch.rx_ready*}
hold_by_pins video_registers {vid_ready} \
  {u_collect.vid_* u_collect.skid_* u_collect.sweep_sent* u_collect.u_skid_gate*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# SCAN CHAINS
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -incremental -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/3_gpl.odb
write_def $results/3_gpl.def
