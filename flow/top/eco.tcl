set results $::env(RESULTS_DIR)
read_db $::env(BASE_RESULTS)/8_route.odb
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/margins.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/top/parasitics.tcl
source $::env(FLOW_DIR)/top/routing.tcl
source $results/eco_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $results/eco.rpt w]

# Names in the database escape the brackets of bit-blasted names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net at the top of a buffer tree.
proc tree_root {net} {
  while {[set iterm [driver $net]] ne ""} {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# The clock tree has inverter pairs, and its root is a port or a clock gate's output.
proc clock_root {net} {
  while {[set iterm [driver $net]] ne ""} {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc loads {net} {
  return [expr {[llength [$net getITerms]] - ([driver $net] ne "" ? 1 : 0)}]
}

# REFERENCE REGISTER
# The dispatcher's own state register gives the clock, core reset and scan enable trees
# that the new registers join.
set reference [$block findInst [db_name {u_dispatch.state[0]$_DFFE_PP0P_}]]
if {$reference eq "NULL"} {
  error "eco: no dispatcher state register"
}
foreach {pin key} {RESET_B @reset SCE @scan} {
  set tree_root_of($key) [tree_root [[$reference findITerm $pin] getNet]]
}

# NEW CELLS
# The router follows every change to the netlist from here on.
global_route -start_incremental
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_cells {}
set new_registers {}
set touched_nets {}
foreach cell $eco_cells {
  lassign $cell name master connections
  if {[dict exists $scan_twins $master]} {
    set master [dict get $scan_twins $master]
    lappend new_registers $name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend new_cells $inst
  foreach {pin net_name} $connections {
    if {[string index $net_name 0] eq "@"} {
      continue
    }
    set net [$block findNet [db_name $net_name]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [db_name $net_name]]
    } else {
      dict set touched_nets [$net getName] $net
    }
    [$inst findITerm $pin] connect $net
  }
}

# JOIN TO THE RESTART NET
# The mark reaches the detector through the end-of-BIST restart net, so that no cell of
# the detector changes: every functional load of that register moves behind a new gate.
set bist_restart [[[$block findInst {u_mbist.history_restart$_DFF_PP0_}] findITerm Q] getNet]
set idle [odb::dbInst_create $block [$db findMaster sg13g2_nor2_1] eco_detect_idle]
set idle_net [odb::dbNet_create $block detect_idle]
[$idle findITerm A] connect [$block findNet [db_name {u_detect.state[0]}]]
[$idle findITerm B] connect [$block findNet [db_name {u_detect.state[1]}]]
[$idle findITerm Y] connect $idle_net
set join [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] eco_history_restart]
set restart_net [odb::dbNet_create $block history_restart]
foreach iterm [$bist_restart getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
    continue
  }
  $iterm disconnect
  $iterm connect $restart_net
  puts $report "restart load moved: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
[$join findITerm A1] connect [$block findNet u_dispatch.restart_mark]
[$join findITerm A2] connect $idle_net
[$join findITerm B1] connect $bist_restart
[$join findITerm X] connect $restart_net
lappend new_cells $idle $join
foreach net [list $bist_restart [$block findNet [db_name {u_detect.state[0]}]] [$block findNet [db_name {u_detect.state[1]}]]] {
  dict set touched_nets [$net getName] $net
}

# PLACEMENT TARGETS
# Each new cell starts at the mean of the 1.0 cells on its nets and of its new neighbours,
# which settles in a few rounds.
set start [center $reference]
foreach inst $new_cells {
  set target([$inst getName]) $start
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set point [expr {[info exists target([$other_inst getName])] ? $target([$other_inst getName]) : [center $other_inst]}]
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs] > 0} {
      set target([$inst getName]) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# CLOCK
# Every leaf of the tree already drives eight registers, the fanout limit of the kit's
# Liberty. The new registers get a leaf buffer of their own, of the reference leaf's kind,
# hung on the net above that leaf, so that they sit at the same depth of the tree.
set fanout_limit 8
set registers [lmap name $new_registers {$block findInst [db_name $name]}]
set reference_leaf [[driver [[$reference findITerm CLK] getNet]] getInst]
set clock_parent [[$reference_leaf findITerm A] getNet]
if {[loads $clock_parent] >= $fanout_limit} {
  error "eco: the clock net [$clock_parent getName] has no room for a leaf"
}
set clock_leaf [odb::dbInst_create $block [$reference_leaf getMaster] eco_clock_leaf]
set clock_net [odb::dbNet_create $block clknet_eco_leaf]
$clock_net setSigType CLOCK
[$clock_leaf findITerm A] connect $clock_parent
[$clock_leaf findITerm X] connect $clock_net
foreach register $registers {
  [$register findITerm CLK] connect $clock_net
}
set xs [lmap register $registers {lindex $target([$register getName]) 0}]
set ys [lmap register $registers {lindex $target([$register getName]) 1}]
set target(eco_clock_leaf) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
lappend new_cells $clock_leaf
dict set touched_nets [$clock_parent getName] $clock_parent
puts $report "clock: eco_clock_leaf ([[$reference_leaf getMaster] getName]) on [$clock_parent getName]"

# RESET AND SCAN ENABLE
# The new registers share the nearest net of each of the reference's trees that has room
# for both.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && [lsearch -exact $registers $inst] < 0} {
    lappend scan_flops $inst
  }
}
set point $target(eco_clock_leaf)
set nearest [lsort -integer -index 0 [lmap flop $scan_flops {list [distance [center $flop] $point] $flop}]]
foreach {pin key} {RESET_B @reset SCE @scan} {
  set chosen ""
  foreach pair $nearest {
    set net [[[lindex $pair 1] findITerm $pin] getNet]
    if {$net ne "NULL" && [loads $net] + [llength $registers] <= $fanout_limit && [tree_root $net] eq $tree_root_of($key)} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    error "eco: no $pin net with room for the new registers"
  }
  foreach register $registers {
    [$register findITerm $pin] connect $chosen
  }
  dict set touched_nets [$chosen getName] $chosen
  puts $report "$pin of the new registers: [$chosen getName] ([loads $chosen] loads)"
}

# SCAN CHAIN
# The new registers go at the end of the clk chain whose output buffer lies nearest the
# reference, between that buffer and the chain's last register.
set best ""
foreach port [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$port getName]]} {
    continue
  }
  set buffer [[driver [$port getNet]] getInst]
  set net [[$buffer findITerm A] getNet]
  set tail [[driver $net] getInst]
  while {![regexp {^sg13g2_sdf} [[$tail getMaster] getName]] && [$tail findITerm A] ne "NULL"} {
    set tail [[driver [[$tail findITerm A] getNet]] getInst]
  }
  if {[$tail findITerm CLK] eq "NULL" || [clock_root [[$tail findITerm CLK] getNet]] ne [clock_root [[$reference findITerm CLK] getNet]]} {
    continue
  }
  set length [distance [center $buffer] $start]
  if {$best eq "" || $length < [lindex $best 0]} {
    set best [list $length $port $buffer $net]
  }
}
lassign $best length port buffer feed
set held [$buffer isDoNotTouch]
$buffer setDoNotTouch 0
[$buffer findITerm A] disconnect
set previous $feed
foreach register $registers {
  [$register findITerm SCD] connect $previous
  set previous [[$register findITerm Q] getNet]
}
[$buffer findITerm A] connect $previous
$buffer setDoNotTouch $held
dict set touched_nets [$feed getName] $feed
puts $report "scan: [$port getName] ends on [join [lmap register $registers {$register getName}] {, }]"

# LEGALIZATION
# Fillers go only where new cells land. Every 1.0 cell is locked while the new ones are
# legalized, and gets its own status back afterwards.
set windows {}
foreach name [array names target] {
  lappend windows [list {*}$target($name) [expr {round(10 * $dbu)}] [expr {round(10 * $dbu)}]]
}
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center $inst] x y
  foreach window $windows {
    lassign $window window_x window_y reach_x reach_y
    if {abs($x - $window_x) < $reach_x && abs($y - $window_y) < $reach_y} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts $report "fillers removed: $removed"

set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  lassign $target([$inst getName]) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
foreach inst $new_cells {
  lassign [center $inst] x y
  lassign $target([$inst getName]) goal_x goal_y
  puts $report [format "%-44s %-16s at %8.2f %7.2f, %6.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $goal_x) + abs($y - $goal_y)) / $dbu}]]
}

set outline [open $results/eco_cells.txt w]
foreach inst $new_cells {
  set box [$inst getBBox]
  puts $outline [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $outline

# ROUTING
# Every net with a new pin loses its wires and is routed again from new guides.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets routed again: [dict size $touched_nets]"
global_route -end_incremental
source $::env(FLOW_DIR)/top/gcells.tcl
write_gcells $results/eco_gcells.csv

# The router moves routed wires to make way for new ones, which reroutes nets that the
# ECO never touched. Every untouched net is named to give way last.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]] && [$net getWire] ne "NULL"} {
    lappend held_nets [$net getName]
  }
}
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -first_nets $held_nets \
  -output_drc $results/eco_drc.rpt -droute_time_limit 1200 -verbose 1

# ANTENNAS
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $results/eco_drc.rpt -droute_time_limit 600 -verbose 1
}

# FILL
filler_placement -prefix ECOFILL_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose
close $report

# OUTPUTS
write_db $results/8_route.odb
write_def $results/final.def
write_verilog $results/final.v

# CHECKS
check_antennas -verbose

# REPORTS
source $::env(FLOW_DIR)/common/corner_spef.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {slow fast} {
  write_corner_spef $results/final.spef $corner $results/final_$corner.spef
  read_spef -corner $corner $results/final_$corner.spef
}
set timing_report $results/route_timing.rpt
source $::env(FLOW_DIR)/top/report.tcl
source $::env(FLOW_DIR)/top/trunks.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_electrical.rpt
report_design_area > $results/route_area.rpt

# PATHS OF THE NEW LOGIC
# The worst setup and hold path into each new register and into the detector's restart
# loads, and the same from the registers, at each corner.
set new_registers [lmap name $new_registers {get_cells [db_name $name]}]
set output $results/eco_paths.rpt
puts [open $output w] "New logic of the ECO: worst paths at each corner"
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -to $new_registers -format summary -group_path_count 4 >> $output
    report_checks -path_delay $delay -scenes $corner -from $new_registers -format summary -group_path_count 4 >> $output
    report_checks -path_delay $delay -scenes $corner -through [get_pins eco_history_restart/X] >> $output
  }
}
