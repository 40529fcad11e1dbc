# SRAM CLOCK LEAD
# The lead at the slow corner is the one that setup of the read sees: the earliest read
# data register's early arrival less the SRAM's late arrival, plus the pessimism removed at
# the pin where their branches part. At the fast corner it is the one that hold of the read
# sees, the latest register's late arrival less the SRAM's early arrival, less the same.

# Early and late arrival of the clock's rising edge at a pin where it rises, or also where
# it falls after an inverter of the tree when inverted is 1.
proc sram_lead_arrival {pin corner {inverted 0}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  foreach edge [expr {$inverted ? {r f} : {r}}] {
    if {[regexp "\\(clk \\^\\) (?:\[^\n\]* )?$edge (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  error "sram lead: no rising clk arrival at [get_full_name $pin] in corner $corner"
}

proc sram_lead_rises {pin} {
  expr {![catch {sram_lead_arrival $pin slow}]}
}

# The clock input of a tree cell: a buffer's only input or a clock gate's CLK.
proc sram_lead_clock_input {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [lindex $inputs 0]
}

# Driver pins from a net up to the root, nearest first.
proc sram_lead_drivers {net} {
  set drivers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend drivers "[$inst getName]/[[$driver getMTerm] getName]"
    set input [sram_lead_clock_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $drivers
}

proc sram_lead_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Register clock pins fed from the SRAM's read data.
proc sram_lead_read_registers {sram} {
  set found [dict create]
  foreach pin [get_fanout -from [get_pins $sram/A_DOUT*] -endpoints_only] {
    set instance [get_property $pin instance]
    if {$instance eq "" || [get_property $instance is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# Leads at slow and fast, and the SRAM's clock slew at each.
proc sram_lead_measure {sram registers} {
  set block [ord::get_db_block]
  set sram_pin [get_pins $sram/A_CLK]
  set sram_path [sram_lead_drivers [[[$block findInst $sram] findITerm A_CLK] getNet]]
  set register [[$block findInst [get_full_name [get_property [lindex $registers 0] instance]]] \
    findITerm [get_property [lindex $registers 0] lib_pin_name]]
  set common ""
  foreach driver [sram_lead_drivers [$register getNet]] {
    if {$driver in $sram_path} {
      set common $driver
      break
    }
  }
  if {$common eq ""} {
    error "sram lead: $sram shares no tree buffer with its read data registers"
  }
  set result {}
  foreach corner {slow fast} {
    lassign [sram_lead_arrival $sram_pin $corner] sram_early sram_late
    lassign [sram_lead_arrival [get_pins $common] $corner 1] common_early common_late
    set pessimism [expr {$common_late - $common_early}]
    set earliest Inf
    set latest -Inf
    foreach pin $registers {
      lassign [sram_lead_arrival $pin $corner] early late
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    if {$corner eq "slow"} {
      lappend result [expr {$earliest - $sram_late + $pessimism}]
    } else {
      lappend result [expr {$latest - $sram_early - $pessimism}]
    }
  }
  foreach corner {slow fast} {
    lappend result [get_property $sram_pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
  }
  return $result
}

proc sram_lead_slack {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  format %+.3f [get_property [lindex $paths 0] slack]
}

# Worst slack of the read (setup at slow, hold at fast) and into the SRAM's other pins.
proc sram_lead_slacks {sram} {
  set cell [get_cells $sram]
  set inputs [get_pins $sram/* -filter "direction == input"]
  set data {}
  foreach pin $inputs {
    if {![regexp {^A_(BIST_)?CLK$} [get_property $pin lib_pin_name]]} {
      lappend data $pin
    }
  }
  list [sram_lead_slack slow max -from $cell] [sram_lead_slack fast min -from $cell] \
    [sram_lead_slack slow max -to $data] [sram_lead_slack fast min -to $data]
}

# Each SRAM's clock moves to the net of the tree whose lead at slow comes nearest above
# target (ns), with its clock slew at slow under max_slew and 8 loads at most on the net.
# Leaves left without a load are removed. A lead under floor fails the stage.
proc lead_sram_clocks {target floor max_slew report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
      lappend srams [$inst getName]
    }
  }
  if {![llength $srams]} {
    error "sram lead: no SRAM in the block"
  }
  set output [open $report_file w]
  puts $output [format "lead at slow: target %.3f ns, floor %.3f ns; SRAM clock slew at slow at most %.3f ns" \
    $target $floor $max_slew]
  puts $output [format "%-30s %-16s %-16s %-12s %-26s %3s %-14s %-32s %s" sram "before slow/fast" \
    "after slow/fast" "slew (ns)" "net" fan buffer "read setup/hold (ns)" "into pins setup/hold (ns)"]
  estimate_parasitics -placement
  set moved {}
  foreach sram [lsort $srams] {
    set inst [$block findInst $sram]
    set registers [sram_lead_read_registers $sram]
    if {![llength $registers]} {
      error "sram lead: no read data register behind $sram"
    }
    set before [sram_lead_measure $sram $registers]
    set old_nets [list [[[$inst findITerm A_CLK] getNet] getName] [[[$inst findITerm A_BIST_CLK] getNet] getName]]
    set candidates [lrange [sram_lead_drivers [$block findNet [lindex $old_nets 0]]] 1 end]

    # One buffer drives both clock pins, placed first at the old leaf.
    set leaf [[[$block findNet [lindex $old_nets 0]] getFirstOutput] getInst]
    lassign [$leaf getLocation] x y
    set name [string map {. _} $sram]_clk_lead
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $sram/A_CLK $sram/A_BIST_CLK] \
      -load_pins_on_diff_nets -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name]
    set name [$buffer getName]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set input [$buffer findITerm A]

    # Trials: every net above the old leaf, four buffer sizes, and the buffer beside the
    # net's driver, at the old leaf or halfway. Beside the driver the new buffer drives the
    # long wire to the SRAM, whose clock slew at slow then reached 0.3 to 0.6 ns.
    set best {}
    foreach driver $candidates {
      lassign [split $driver /] driver_name driver_pin
      set driver_inst [$block findInst $driver_name]
      set net [[$driver_inst findITerm $driver_pin] getNet]
      if {[$input getNet] ne $net} {
        if {[sram_lead_loads $net] + 1 > 8 || ![sram_lead_rises [get_pins $driver]]} continue
        $input disconnect
        $input connect $net
      }
      lassign [$driver_inst getLocation] driver_x driver_y
      foreach share {0.0 0.5 1.0} {
        set place [list [expr {round($driver_x + $share * ($x - $driver_x))}] \
          [expr {round($driver_y + $share * ($y - $driver_y))}]]
        $buffer setLocation {*}$place
        foreach cell $cells {
          replace_cell $name $cell
          estimate_parasitics -placement
          lassign [sram_lead_measure $sram $registers] slow fast slow_slew fast_slew
          puts [format "sram lead: trial %s on %s (%d loads), %s at %.1f of the way to the leaf, lead %+.3f / %+.3f ns, slew %.3f ns" \
            $sram [$net getName] [sram_lead_loads $net] $cell $share $slow $fast $slow_slew]
          if {$slow_slew > $max_slew} continue
          set above [expr {$slow >= $target}]
          set trial [list $above [expr {abs($slow - $target)}] $driver $place $cell $slow]
          if {![llength $best]} {
            set best $trial
          } elseif {$above && (![lindex $best 0] || [lindex $trial 1] < [lindex $best 1])} {
            set best $trial
          } elseif {!$above && ![lindex $best 0] && $slow > [lindex $best 5]} {
            set best $trial
          }
        }
      }
    }
    if {![llength $best]} {
      error "sram lead: no net above $sram's leaf meets the fanout and slew limits"
    }

    lassign $best above distance driver place cell
    lassign [split $driver /] driver_name driver_pin
    set driver_inst [$block findInst $driver_name]
    $input disconnect
    $input connect [[$driver_inst findITerm $driver_pin] getNet]
    $buffer setLocation {*}$place
    replace_cell $name $cell
    set_dont_touch $name

    # Old leaves without load
    foreach net_name [lsort -unique $old_nets] {
      set net [$block findNet $net_name]
      while {$net ne "NULL" && [sram_lead_loads $net] == 0} {
        set source [$net getFirstOutput]
        if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]]} {
          break
        }
        set old [$source getInst]
        set up [[sram_lead_clock_input $old] getNet]
        puts "sram lead: [$old getName] on [$net getName] drives nothing and goes"
        odb::dbInst_destroy $old
        odb::dbNet_destroy $net
        set net $up
      }
    }
    lappend moved $sram $registers $before $driver $cell
  }

  # LEADS AND LIMITS
  # Measured once every SRAM has moved, since SRAMs can share a net
  estimate_parasitics -placement
  set failures {}
  foreach {sram registers before driver cell} $moved {
    set after [sram_lead_measure $sram $registers]
    lassign [split $driver /] driver_name driver_pin
    set net [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
    set slacks [sram_lead_slacks $sram]
    set line [format "%-30s %+6.3f/%+6.3f   %+6.3f/%+6.3f   %5.3f/%5.3f  %-26s %3d %-14s %6s / %-6s (%2d regs) %6s / %s" \
      $sram {*}[lrange $before 0 1] {*}$after [$net getName] [sram_lead_loads $net] $cell \
      {*}[lrange $slacks 0 1] [llength $registers] {*}[lrange $slacks 2 3]]
    puts $output $line
    puts "sram lead: $line"
    if {[lindex $after 0] < $floor} {
      lappend failures "$sram leads by [format %.3f [lindex $after 0]] ns at slow, under $floor"
    }
    if {[lindex $after 2] > $max_slew} {
      lappend failures "$sram clock slew [format %.3f [lindex $after 2]] ns at slow, over $max_slew"
    }
    if {[sram_lead_loads $net] > 8} {
      lappend failures "[$net getName] drives [sram_lead_loads $net] loads, over 8"
    }
  }
  foreach failure $failures {
    puts $output "FAIL $failure"
  }
  close $output
  if {[llength $failures]} {
    error "sram lead: [join $failures {; }]"
  }
}
