read_db $::env(DB_FILE)
set block [ord::get_db_block]
set report $::env(REPORT_FILE)
set east_end $::env(EAST_END)

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# REGIONS
# The strip under lane 0 reaches from the west edge to lane 1, the corridor runs up
# between lane 0 and lane 1, and the hub is the southeast arm under lane 1.
foreach index {0 1} {
  set lane [$block findInst u_lane$index]
  if {$lane eq "NULL"} {
    error "hold cells: no u_lane$index in $::env(DB_FILE)"
  }
  set lane_box($index) [$lane getBBox]
}
set corridor_west [um [$lane_box(0) xMax]]
set lane1_west [um [$lane_box(1) xMin]]
set lane0_south [um [$lane_box(0) yMin]]
set lane1_south [um [$lane_box(1) yMin]]
set strip_east_start [expr {$lane1_west - $east_end}]

proc region {x y} {
  global corridor_west lane1_west lane0_south lane1_south
  if {$x < $lane1_west && $y < $lane0_south} {
    return strip
  } elseif {$x >= $corridor_west && $x < $lane1_west} {
    return corridor
  } elseif {$x >= $lane1_west && $y < $lane1_south} {
    return hub
  }
  return elsewhere
}

# COUNT
# The hold repair names its buffers and delay cells hold<N>. Later sizing may change
# their cell, never their name.
set count [dict create strip 0 strip_east 0 corridor 0 hub 0 elsewhere 0]
set cells [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set place [region $x $y]
  dict incr count $place
  if {$place eq "strip" && $x >= $strip_east_start} {
    dict incr count strip_east
  }
  dict incr cells [[$inst getMaster] getName]
  incr total
}

# REPORT
set lines [list [format "hold cells of %s: %d" [file tail $::env(DB_FILE)] $total]]
foreach {key label} [list \
  strip "strip under lane 0 (y < [format %.0f $lane0_south] um, x < [format %.0f $lane1_west] um)" \
  strip_east "  of which its east end (x from [format %.0f $strip_east_start] um)" \
  corridor "corridor beside the lanes (x [format %.0f $corridor_west] to [format %.0f $lane1_west] um)" \
  hub "hub (x from [format %.0f $lane1_west] um, y < [format %.0f $lane1_south] um)" \
  elsewhere "elsewhere"] {
  lappend lines [format "%-64s %5d" $label [dict get $count $key]]
}
foreach master [lsort [dict keys $cells]] {
  lappend lines [format "%-64s %5d" "cell $master" [dict get $cells $master]]
}
set output [open $report w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
