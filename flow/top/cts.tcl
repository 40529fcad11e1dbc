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
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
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
  set input [open $table]
  set lane_port($corner) {}
  foreach line [split [string trim [read $input]] \n] {
    lassign $line name slew arrival
    lappend lane_port($corner) $slew $arrival
  }
  close $input
}

# Port registers' arrival after the clk pin at the given slew there, linear between the
# table's points and beyond its last.
proc lane_port_arrival {corner slew} {
  global lane_port
  set points $lane_port($corner)
  for {set index 2} {$index < [llength $points] - 2} {incr index 2} {
    if {$slew <= [lindex $points $index]} {
      break
    }
  }
  lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] low low_arrival high high_arrival
  expr {$low_arrival + ($high_arrival - $low_arrival) * ($slew - $low) / ($high - $low)}
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Hub registers that launch into the lane's link inputs or capture from its outputs.
proc link_registers {lane} {
  set pins {}
  foreach pin [get_pins $lane/*] {
    if {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)} [get_property $pin name]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend pins {*}[get_fanin -to $pin -startpoints_only]
    } else {
      lappend pins {*}[get_fanout -from $pin -endpoints_only]
    }
  }
  set found [dict create]
  foreach pin $pins {
    set instance [get_property $pin instance]
    if {$instance eq "" || [string match "u_lane*" [get_full_name $instance]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# Time by which the lane's port registers come before the hub's link registers. The
# slower edge of the pin is that of the slow corner, the sharper that of the fast one.
proc lane_lead {lane links corner} {
  set hub [expr {[tcl::mathop::+ {*}[lmap pin $links { clock_arrival $pin $corner }]] / [llength $links]}]
  set pin [get_pins $lane/clk]
  set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
  expr {$hub - [clock_arrival $pin $corner] - [lane_port_arrival $corner $slew]}
}

# LANE LATENCY
# Each lane whose port registers lead by more than 0.03 ns at either corner gets buffers
# at its clk pin, one at a time, each of the size that leaves the smallest lead at the
# worse corner, as long as that shrinks. Buffers scale with the corner about as the lane's
# own tree does, where delay cells would not.
set delay_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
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
    if {$lead_error <= 0.03} {
      break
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
