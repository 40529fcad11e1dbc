set results $::env(RESULTS_DIR)
read_db $results/2_pdn.odb
source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties every scan output low until the chains are stitched. Those tie-offs are
# removed ahead of the timing-driven placement. Its repair found one tie driving the nine
# ports' buffers, one over the fanout limit of 8, and put two of them behind a buffer of
# its own (rebuffer1). The stitch drops only each port's own driver, so that buffer was
# left driving a net with no load.
foreach port [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$port getName]]} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  $port disconnect
  set unloaded [list $net]
  while {[llength $unloaded]} {
    set unloaded [lassign $unloaded net]
    if {[llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} continue
    foreach inst $drivers {
      if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} {
        error "[$port getName] is driven through [$inst getName], which is no tie-off"
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && $input ne $net && $input ni $unloaded && [$input getSigType] eq "SIGNAL"} {
          lappend unloaded $input
        }
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# SCAN CHAINS
# One chain for each scan_in port of the lane.
set scan_chain_count [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in\[*\]}]]
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -incremental -density 0.62 -pad_left 1 -pad_right 1

# CHECKS
# Every endpoint must be constrained and every register clocked.
check_setup -verbose -unconstrained_endpoints -no_clock > $results/gpl_check_setup.rpt
set input [open $results/gpl_check_setup.rpt]
set findings [string trim [read $input]]
close $input
if {$findings ne ""} {
  puts $findings
  error "constraints leave endpoints or registers untimed"
}

# Macros must lie inside the core, on the manufacturing grid, apart.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/3_gpl.odb
write_def $results/3_gpl.def
write_verilog $results/3_gpl.v

# The equivalence checker compares functional behaviour, so its copy of the
# netlist has no scan outputs.
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $results/3_gpl_functional.v
