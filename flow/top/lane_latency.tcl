# LANE LATENCY
# The lanes' port registers against the hub's link registers, for the tree stage, which
# sizes buffers at each lane's clk pin on estimates, and for the route stage, which sizes
# them again on the extracted wires. The tables of the port registers' arrival come from
# flow/top/lane_ports.tcl in the tree stage.
proc read_lane_ports {results} {
  global lane_port
  foreach corner {slow fast} {
    set input [open $results/lane_ports_$corner.txt]
    set lane_port($corner) {}
    foreach line [split [string trim [read $input]] \n] {
      lassign $line name slew arrival
      lappend lane_port($corner) $slew $arrival
    }
    close $input
    if {[llength $lane_port($corner)] < 4} {
      error "lane latency: no table of port registers for the $corner corner"
    }
  }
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

# Largest lead of the lane at either corner, with the leads of both.
proc lane_leads {lane links} {
  set lead [list [lane_lead $lane $links slow] [lane_lead $lane $links fast]]
  return [list [tcl::mathfunc::max {*}[lmap value $lead { expr {abs($value)} }]] {*}$lead]
}

# Latency buffers of a lane, from its clk pin back up the tree.
proc lane_latency_buffers {block lane} {
  set buffers {}
  set net [[[$block findInst $lane] findITerm clk] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match "${lane}_clk_delay*" [$inst getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# Distance of a lane's leads from the target at each corner, the worse of the two.
proc lead_error {leads target} {
  tcl::mathfunc::max {*}[lmap value [lrange $leads 1 2] goal $target { expr {abs($value - $goal)} }]
}

# Sizes each latency buffer of every lane again, from its clk pin up, to the size of
# cells that brings the leads nearest the target (slow, fast) at the worse corner on the
# parasitics at hand. A lane with one buffer loses it where the leads without it, taken
# as those with it plus the buffer's delay from its input to the clk pin, come nearer.
# The leads before and after go to the output channel.
proc resize_lane_latency {block cells target output} {
  puts $output [format "target lead: slow %+.3f ns, fast %+.3f ns" {*}$target]
  puts $output [format "%-8s %-18s %-18s %-18s %s" lane "lead before (ns)" "lead sized (ns)" \
    "without (ns)" "buffers"]
  foreach index {0 1 2 3} {
    set lane u_lane$index
    set links [link_registers $lane]
    if {![llength $links]} {
      error "lane latency: no link registers found for $lane"
    }
    set before [lane_leads $lane $links]
    set changes {}
    set buffers [lane_latency_buffers $block $lane]
    foreach buffer $buffers {
      set name [$buffer getName]
      set original [[$buffer getMaster] getName]
      unset_dont_touch $name
      set best $original
      set best_leads [lane_leads $lane $links]
      foreach cell $cells {
        replace_cell $name $cell
        set leads [lane_leads $lane $links]
        if {[lead_error $leads $target] < [lead_error $best_leads $target]} {
          set best $cell
          set best_leads $leads
        }
      }
      replace_cell $name $best
      set_dont_touch $name
      lappend changes [expr {$best eq $original ? $best : "$original to $best"}]
    }
    set sized [lane_leads $lane $links]
    set without {}
    if {[llength $buffers] == 1} {
      set buffer [lindex $buffers 0]
      set input [get_pins [$buffer getName]/A]
      set pin [get_pins $lane/clk]
      set without [list 0]
      foreach corner {slow fast} lead [lrange $sized 1 2] {
        lappend without [expr {$lead + [clock_arrival $pin $corner] - [clock_arrival $input $corner]}]
      }
      if {[lead_error $without $target] < [lead_error $sized $target]} {
        unset_dont_touch [$buffer getName]
        remove_buffers [$buffer getName]
        set changes [list "[lindex $changes 0] removed"]
      }
    }
    puts $output [format "%-8s %+6.3f / %+6.3f    %+6.3f / %+6.3f    %-18s %s" $lane \
      {*}[lrange $before 1 2] {*}[lrange $sized 1 2] \
      [expr {[llength $without] ? [format "%+6.3f / %+6.3f" {*}[lrange $without 1 2]] : "-"}] \
      [expr {[llength $changes] ? [join $changes ", "] : "none"}]]
  }
}

# Leads of every lane on the parasitics at hand.
proc report_lane_leads {output} {
  puts $output [format "%-8s %s" lane "lead slow / fast (ns)"]
  foreach index {0 1 2 3} {
    set lane u_lane$index
    set leads [lane_leads $lane [link_registers $lane]]
    puts $output [format "%-8s %+6.3f / %+6.3f" $lane {*}[lrange $leads 1 2]]
  }
}
