set results $::env(RESULTS_DIR)
read_db $results/4_place.odb
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/margins.tcl
source $::env(FLOW_DIR)/common/modes.tcl
read_mode_sdc func $::env(SDC_FILE)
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

# CLOCK TREES
# The nets behind the clock gates get their trees in a call of their own, ahead of the
# root's. Built in one call with the root's, each gate was taken as a plain sink level with
# the registers, so its branch came late by the gate and its own tree (0.3 ns at the fast
# corner). Built first, they are sinks with that delay. The lanes' clk pins are sinks with
# the insertion delay of their views, which the lane latency below corrects. hclk and tck
# get a tree only when they are listed with the root. The Liberty fanout limit of 8 binds
# clock nets too.
# CTS_ARGS, when given, replaces the arguments after the nets as a whole.
set clock_nets [list [$root_net getName]]
foreach port {hclk tck} {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
source $::env(FLOW_DIR)/common/clock_gates.tcl
set gated_nets [gated_clock_nets]
set cts_args {-sink_clustering_size 8 -apply_ndr none}
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
  set cts_args $::env(CTS_ARGS)
}
# The antenna diodes beside the lanes' clk pins would count as sinks, and the tree builder
# gave them leaves of their own that drove nothing else, away from the pins they guard.
# They leave the clock nets for the trees and join the net of their lane's clk pin after.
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
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_args
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $clock_nets {*}$cts_args

# LANE PORT REGISTERS
# The tree balances each lane's clk pin against the latest register of the lane's view,
# while the port registers behind the links are clocked earlier. Their mean arrival is
# taken in the routed lane, in a session for each corner, since the top sees the lane
# only through its view.
set lane_sdc [file join [file dirname $::env(SDC_FILE)] ixr_lane.sdc]
foreach corner {slow fast} {
  set table $results/lane_ports_$corner.txt
  file delete $table
  exec env CORNER=$corner LANE_SDC_FILE=$lane_sdc OUTPUT_FILE=$table \
    [info nameofexecutable] -threads [thread_count] -no_splash -exit \
    -log $results/lane_ports_$corner.log $::env(FLOW_DIR)/top/lane_ports.tcl > /dev/null
}
source $::env(FLOW_DIR)/top/lane_latency.tcl
read_lane_ports $results

# LANE LATENCY
# Every lane gets a buffer at its clk pin, of the size that leaves the smallest lead at
# the worse corner, and more, one at a time, while the lead is over 0.03 ns and shrinks.
# Buffers scale with the corner about as the lane's own tree does, where delay cells would
# not. The first buffer stands even where the lane needs none here, so that the route
# stage, which sizes the buffers again on extracted wires, has one to size in every lane.
# The platform's wire values gave the routed 2.0 top's clock nets the capacitance that the
# slow corner's extraction gives them, at both corners, which put the hub's link registers
# 0.16 ns late at the fast corner and the lanes' buffers 0.1 ns too long there. For this
# step the fast corner's wires are given the ratio of the corners' capacitance scaling of
# extraction (0.88 / 1.12). The place-and-route tool's estimates take wire values set for
# one corner at both corners (run P7), so the step's estimates are lighter at both. The
# route stage sizes the buffers again on extracted wires, which decides.
set delay_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc scale_wire_capacitance {corner scale} {
  global platform_dir
  rename ::set_wire_rc ::set_wire_rc_platform
  proc ::set_wire_rc {args} [format {
    set index [lsearch -exact $args -capacitance]
    if {$index < 0} {
      error "lane latency: the platform's wire values have no capacitance"
    }
    lset args [incr index] [expr {[lindex $args $index] * %s}]
    set_wire_rc_platform {*}$args -corner %s
  } $scale $corner]
  source $platform_dir/setRC.tcl
  rename ::set_wire_rc {}
  rename ::set_wire_rc_platform ::set_wire_rc
}
scale_wire_capacitance fast [expr {0.88 / 1.12}]
set output [open $results/lane_latency.rpt w]
puts $output [format "lane port registers after the lane's clk pin at a sharp edge: slow %.3f ns, fast %.3f ns" \
  [lane_port_arrival slow 0.0] [lane_port_arrival fast 0.0]]
puts $output [format "%-8s %-18s %-18s %s" lane "lead before (ns)" "lead after (ns)" "buffers"]
estimate_parasitics -placement
foreach index {0 1 2 3} {
  set lane u_lane$index
  set links [link_registers $lane]
  if {![llength $links]} {
    error "no link registers found for $lane"
  }
  set lead [list [lane_lead $lane $links slow] [lane_lead $lane $links fast]]
  set before $lead
  set added {}
  while {[llength $added] < 3} {
    set lead_error [tcl::mathfunc::max {*}[lmap value $lead { expr {abs($value)} }]]
    if {[llength $added] && $lead_error <= 0.03} {
      break
    }
    if {![llength $added]} {
      set lead_error Inf
    }
    set clock_pin [[$block findInst $lane] findITerm clk]
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $lane/clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${lane}_clk_delay -net_name ${lane}_clk_delay]
    set name [$buffer getName]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set best ""
    set best_error $lead_error
    foreach cell $delay_cells {
      replace_cell $name $cell
      estimate_parasitics -placement
      set trial [list [lane_lead $lane $links slow] [lane_lead $lane $links fast]]
      set error [tcl::mathfunc::max {*}[lmap value $trial { expr {abs($value)} }]]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
        set best_lead $trial
      }
    }
    if {$best eq ""} {
      remove_buffers $name
      estimate_parasitics -placement
      break
    }
    replace_cell $name $best
    set_dont_touch $name
    lappend added $best
    set lead $best_lead
  }
  puts $output [format "%-8s %+6.3f / %+6.3f    %+6.3f / %+6.3f    %s" $lane {*}$before {*}$lead \
    [expr {[llength $added] ? [join $added] : "none"}]]
}
close $output

source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/common/vias.tcl

# The diodes join their lanes' clk nets once the lane latency buffers stand.
foreach {iterm lane} $clock_diodes {
  $iterm connect [[$lane findITerm clk] getNet]
}
puts "clock tree: [expr {[llength $clock_diodes] / 2}] diodes joined to their lanes' clk nets"
detailed_placement
estimate_parasitics -placement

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
read_mode_sdc func $::env(SDC_FILE)

# SRAM CLOCK LEAD
# The history reads of the detector missed setup by 0.34 ns at 140 MHz with the four SRAMs
# on leaves of the tree. Their clocks are fed from higher up, before timing repair, so that
# hold repair sees the new clocking.
source $::env(FLOW_DIR)/common/sram_lead.tcl
lead_sram_clocks 0.65 0.55 0.15 $results/sram_lead.rpt

# TIMING REPAIR
# Hold into the SRAMs' pins at the fast corner leaves little once routed, so hold is
# padded to 0.1 ns in func and shift, with delay cells alone. With small buffers among
# them the global route stage added another 439 hold cells, against 290 without (run T15).
estimate_parasitics -placement
read_mode_sdcs_again $::env(SDC_FILE)
repair_design
keep_test_tree 1
repair_timing -setup -setup_margin 0.1
keep_test_tree 0

add_shift_mode $::env(SDC_FILE)
estimate_parasitics -placement
read_mode_sdcs_again $::env(SDC_FILE)
set buffers [get_lib_cells {*/sg13g2_buf_*}]
set_dont_use $buffers
repair_timing -hold -hold_margin 0.1
unset_dont_use $buffers
source $::env(FLOW_DIR)/common/loads.tcl
drop_loadless_buffers
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing_report $results/cts_timing.rpt
source $::env(FLOW_DIR)/top/report.tcl
report_shift_hold $timing_report
source $::env(FLOW_DIR)/top/trunks.tcl
report_design_area > $results/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_electrical.rpt

write_db $results/6_cts.odb
