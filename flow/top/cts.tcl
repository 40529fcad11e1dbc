set results $::env(RESULTS_DIR)
read_db $results/4_place.odb
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/margins.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/top/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT BUFFER
# The root stands at the hub's west end, just inside the core above the clk pin.
set clk_box [[$block findBTerm clk] getBBox]
set root_x [expr {double([$clk_box xMin] + [$clk_box xMax]) / 2 / $dbu}]
set root [insert_buffer -buffer_cell sg13g2_buf_16 -net clk -location [list $root_x 10.0] \
  -buffer_name clk_root -net_name clk_root]
set root_net [[$root findITerm X] getNet]
detailed_placement

# CLOCK TREE
# The tree takes the lanes' clk pins as sinks with the insertion delay that their
# Liberty views give, so the hub's registers and the history SRAMs are balanced against
# the lanes' own registers. The Liberty fanout limit of 8 binds clock nets too. The
# nets behind the clock gates get a tree only when they are listed with the root's, and
# so do hclk and tck.
# CTS_ARGS, when given, replaces the arguments after the nets as a whole.
set clock_nets [list [$root_net getName]]
foreach port {hclk tck} {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set cts_args {-sink_clustering_size 8 -apply_ndr none}
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
  set cts_args $::env(CTS_ARGS)
}
# The antenna diodes beside the lanes' clk pins would count as sinks, and the tree builder
# gave them leaves of their own that drove nothing else, away from the pins they guard.
# They leave the clock nets for the tree and join the net of their lane's clk pin after it.
set clock_diodes {}
foreach net_name $clock_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set nearest {}
    set best {}
    foreach lane [$block getInsts] {
      if {[[$lane getMaster] getName] ne "ixr_lane"} continue
      set pin [[$lane findITerm clk] getBBox]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set nearest $lane
      }
    }
    if {$nearest eq {}} {
      error "clock tree: no lane for the diode [$inst getName] on $net_name"
    }
    lappend clock_diodes $iterm $nearest
    $iterm disconnect
  }
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets $clock_nets {*}$cts_args
foreach {iterm lane} $clock_diodes {
  $iterm connect [[$lane findITerm clk] getNet]
}
puts "clock tree: [expr {[llength $clock_diodes] / 2}] diodes joined to their lanes' clk nets"

# TRUNKS
# Every net on the way from the root to a lane's clk pin is a trunk and gets twice the
# minimum width and spacing, for RMS heating at 125 C.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks [dict create]
foreach index {0 1 2 3} {
  set net [[[$block findInst u_lane$index] findITerm clk] getNet]
  while {$net ne "NULL" && ![dict exists $trunks [$net getName]]} {
    dict set trunks [$net getName] $index
    if {$net eq $root_net} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}
dict for {name index} $trunks {
  assign_ndr -ndr clock_trunk -net $name
}
puts "clock trunk nets: [dict size $trunks]"

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
# Hold into the SRAMs' pins at the fast corner leaves little once routed, so hold is
# padded to 0.1 ns, with delay cells alone. With small buffers among them the global route
# stage added another 439 hold cells, against 290 without (run T15).
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
set buffers [get_lib_cells {*/sg13g2_buf_*}]
set_dont_use $buffers
repair_timing -hold -hold_margin 0.1
unset_dont_use $buffers
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing_report $results/cts_timing.rpt
source $::env(FLOW_DIR)/top/report.tcl
source $::env(FLOW_DIR)/top/trunks.tcl
report_design_area > $results/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_electrical.rpt

write_db $results/6_cts.odb
