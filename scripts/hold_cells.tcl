read_db $::env(DB_FILE)
set block [ord::get_db_block]
set report $::env(REPORT_FILE)
set east_end $::env(EAST_END)

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# REGIONS
# At the top, the strip under lane 0 reaches from the west edge to lane 1, the corridor
# runs up between lane 0 and lane 1, and the hub is the southeast arm under lane 1. In a
# lane, the cells beside an SRAM and those by the outline's edges are counted apart.
set level [dict get {ixr top ixr_lane lane} [$block getName]]

if {$level eq "lane"} {
  set die [$block getDieArea]
  set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {![llength $macro_boxes]} {
    error "hold cells: no SRAM in $::env(DB_FILE)"
  }

  proc region {x y} {
    global macro_boxes die_box
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - 20 && $x < $x1 + 20 && $y > $y0 - 20 && $y < $y1 + 20} {
        return sram
      }
    }
    lassign $die_box x0 y0 x1 y1
    if {$x < $x0 + 40 || $x > $x1 - 40 || $y < $y0 + 40 || $y > $y1 - 40} {
      return edge
    }
    return core
  }
} else {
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
}

# COUNT
# The hold repair names its buffers and delay cells hold<N>. Later sizing may change
# their cell, never their name.
set count [dict create strip 0 strip_east 0 corridor 0 hub 0 elsewhere 0 sram 0 edge 0 core 0]
set cells [dict create]
set loads [dict create]
set total 0

# What a chain of hold cells ends on: a flop's scan or data input, an SRAM pin or a port.
proc hold_load {inst} {
  while {1} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return "no load"
    }
    if {[llength [$net getBTerms]]} {
      return "port"
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold[0-9]+$} [$load getName]]} {
        set next $load
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$load getMaster] isBlock]} {
        return "SRAM pin"
      } elseif {$pin in {SCD SCE}} {
        return "scan input"
      } elseif {$pin eq "D"} {
        return "data input"
      }
      return "other pin"
    }
    if {$next eq ""} {
      return "no load"
    }
    set inst $next
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set place [region $x $y]
  dict incr count $place
  if {$place eq "strip" && $level eq "top" && $x >= $strip_east_start} {
    dict incr count strip_east
  }
  dict incr cells [[$inst getMaster] getName]
  dict incr loads [hold_load $inst]
  incr total
}

# REPORT
set lines [list [format "hold cells of %s %s: %d" [$block getName] [file tail $::env(DB_FILE)] $total]]
if {$level eq "lane"} {
  set labels [list sram "beside an SRAM (within 20 um)" edge "by the outline (within 40 um)" core "core"]
} else {
  set labels [list \
  strip "strip under lane 0 (y < [format %.0f $lane0_south] um, x < [format %.0f $lane1_west] um)" \
  strip_east "  of which its east end (x from [format %.0f $strip_east_start] um)" \
  corridor "corridor beside the lanes (x [format %.0f $corridor_west] to [format %.0f $lane1_west] um)" \
  hub "hub (x from [format %.0f $lane1_west] um, y < [format %.0f $lane1_south] um)" \
  elsewhere "elsewhere"]
}
foreach {key label} $labels {
  lappend lines [format "%-64s %5d" $label [dict get $count $key]]
}
foreach load [lsort [dict keys $loads]] {
  lappend lines [format "%-64s %5d" "ending on $load" [dict get $loads $load]]
}
foreach master [lsort [dict keys $cells]] {
  lappend lines [format "%-64s %5d" "cell $master" [dict get $cells $master]]
}
set output [open $report w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]

# BAR
if {$::env(HOLD_CELL_BAR) ne "" && $total > $::env(HOLD_CELL_BAR)} {
  error "hold cells: $total after route, over the bar of $::env(HOLD_CELL_BAR)"
}
