set corner $::env(CORNER)
set out $::env(OUT_DIR)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set parasitics $::env(PARASITICS)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# LIBRARIES
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# NETLISTS
read_verilog $lane_netlist
read_verilog $top_netlist

# Setup and hold are judged in both modes at both corners, as sign-off judges them.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
set failures 0
set summary {}

# BARS
# Every lane's mean link skew in either direction, and each clock gate's branch against the
# ungated registers of its clock, at both corners. FLAT_SKEW_BAR and FLAT_GATED_BAR can
# tighten a bar for a trial run, never loosen it.
set skew_bar 0.10
set gated_bar 0.15
foreach {name variable} {FLAT_SKEW_BAR skew_bar FLAT_GATED_BAR gated_bar} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
      error "flat timing: $name=$::env($name) would loosen the bar of [set $variable] ns"
    }
    set $variable $::env($name)
  }
}

# CLOCK SKEW AT THE LINKS
# The hub's link registers launch into a lane's input ports or capture from its output
# ports, and the lane's port registers sit behind those ports. Each register counts at
# the midpoint of its early and late clock arrival, as the port budgets do.
proc clock_arrival {pin {clock clk}} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "flat timing: no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers of the hub when inside is empty, else those of that lane.
proc register_clocks {pins inside} {
  set clocks [dict create]
  foreach pin $pins {
    set instance [get_property $pin instance]
    if {$instance eq ""} {
      continue
    }
    set name [get_full_name $instance]
    set in_lane [regexp {^u_lane\d/} $name]
    if {($inside eq "" && $in_lane) || ($inside ne "" && ![string match "$inside/*" $name])} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock"] {
      dict set clocks [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clocks]
}

proc arrival_range {pins {clock clk}} {
  set values [lmap pin $pins { clock_arrival $pin $clock }]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

proc link_skew {lane corner} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $lane/*] {
    if {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)} [get_property $pin name]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set lines {}
  foreach {direction launch capture} [list \
    "hub to lane" [register_clocks [get_fanin -to $inputs -startpoints_only] ""] \
      [register_clocks [get_fanout -from $inputs -endpoints_only] $lane] \
    "lane to hub" [register_clocks [get_fanin -to $outputs -startpoints_only] $lane] \
      [register_clocks [get_fanout -from $outputs -endpoints_only] ""]] {
    if {![llength $launch] || ![llength $capture]} {
      error "flat timing: no link registers found $direction for $lane"
    }
    lassign [arrival_range $launch] launch_mean launch_min launch_max launch_count
    lassign [arrival_range $capture] capture_mean capture_min capture_max capture_count
    lappend ::link_skews [expr {$capture_mean - $launch_mean}]
    lappend lines [format "%-5s %-7s %-11s launch %5.3f ns (%3d) capture %5.3f ns (%3d) skew %+6.3f ns, %+6.3f to %+6.3f" \
      $corner $lane $direction $launch_mean $launch_count $capture_mean $capture_count \
      [expr {$capture_mean - $launch_mean}] [expr {$capture_min - $launch_max}] [expr {$capture_max - $launch_min}]]
  }
  return $lines
}

# CLOCK GATES
# A register is behind a gate when its clock reaches it from the gate's output through
# buffers and inverters alone. The hub and every lane instance are judged apart, each gate
# against the ungated registers of its clock in its own instance.
proc clock_gate_of {pin} {
  while {1} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set instance [get_property $driver instance]
    if {[get_property $instance ref_name] eq "sg13g2_slgcp_1"} {
      return [get_full_name $instance]
    }
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
}

# Mean arrival of each gate's registers less that of the ungated registers of its clock.
proc gated_branches {corner lanes} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro]} {
      continue
    }
    set level hub
    regexp {^(u_lane\d)/} [get_full_name $pin] -> level
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set gate [clock_gate_of $pin]
    dict lappend groups [list $level [get_property $clocks name] $gate] $pin
  }
  set lines {}
  set ::gated_offsets {}
  foreach level [list hub {*}$lanes] {
    set gates 0
    dict for {key pins} $groups {
      lassign $key group_level clock gate
      if {$group_level ne $level || $gate eq ""} {
        continue
      }
      if {![dict exists $groups [list $level $clock ""]]} {
        error "flat timing: no ungated registers of $clock in $level beside $gate"
      }
      lassign [arrival_range [dict get $groups [list $level $clock ""]] $clock] free_mean
      lassign [arrival_range $pins $clock] gated_mean gated_min gated_max count
      lappend ::gated_offsets [expr {$gated_mean - $free_mean}]
      lappend lines [format "%-5s %-7s %-4s %-44s %3d registers at %5.3f ns, ungated %5.3f ns, offset %+6.3f ns" \
        $corner $level $clock $gate $count $gated_mean $free_mean [expr {$gated_mean - $free_mean}]]
      incr gates
    }
    if {!$gates} {
      error "flat timing: no register of $level behind a clock gate"
    }
  }
  return $lines
}

foreach mode {func shift} {
  if {![link_design -no_black_boxes ixr]} {
    error "flat timing: a cell of the netlists is in no Liberty file"
  }
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)

  # PARASITICS
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat timing: cannot read the parasitic annotation report:\n$annotation"
  }
  report_parasitic_annotation -report_unannotated > $out/${corner}_${mode}_unannotated.txt

  # SLACK
  set report $out/${corner}_$mode.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 >> $report
  foreach side {max min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack($side)]} {
      error "flat timing: cannot read the worst slack: $text"
    }
    with_output_to_variable text [list report_tns -$side -digits 3]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns($side)]} {
      error "flat timing: cannot read the total negative slack: $text"
    }
  }
  set setup_state [expr {$slack(max) < 0 ? "FAIL" : "pass"}]
  set hold_state [expr {$slack(min) < 0 ? "FAIL" : "pass"}]
  set state [expr {$setup_state eq "pass" && $hold_state eq "pass" ? "PASS" : "FAIL"}]
  if {$state eq "FAIL"} {
    incr failures
  }
  lappend summary [format "%-5s %-5s %s  setup %7.3f ns (TNS %8.3f)  hold %7.3f ns (TNS %8.3f)  unannotated drivers %s" \
    $corner $mode $state $slack(max) $tns(max) $slack(min) $tns(min) $unannotated]

  # The clock network is the same in both modes, so the skew is taken once.
  if {$mode eq "func"} {
    set skew {}
    set ::link_skews {}
    foreach lane $lanes {
      lappend skew {*}[link_skew $lane $corner]
    }
    set gated [gated_branches $corner $lanes]
  }
}

# SUMMARY
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks, since not both netlists have a clock tree"}]
puts "flat timing: corner $corner, parasitics from $parasitics, $clocks"
foreach line $summary {
  puts "flat timing: $line"
}
foreach line $skew {
  puts "flat timing: skew $line"
}
foreach line $gated {
  puts "flat timing: gated $line"
}

# Both bars need propagated clocks, without which every skew reads zero.
proc worst {values} {
  tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]
}
set bars {}
set unjudged [expr {$::clock_tree_built ? "" : " (ideal clocks, not judged)"}]
set worst_skew [worst $::link_skews]
set skew_state [expr {$worst_skew > $skew_bar || !$::clock_tree_built ? "FAIL" : "pass"}]
lappend bars [format "%-5s link skew %s, worst %.3f ns of %.2f%s" $corner $skew_state $worst_skew $skew_bar $unjudged]
set worst_gated [worst $::gated_offsets]
set gated_state [expr {$worst_gated > $gated_bar || !$::clock_tree_built ? "FAIL" : "pass"}]
lappend bars [format "%-5s gated branches %s, worst %.3f ns of %.2f over %d gates%s" $corner $gated_state $worst_gated \
  $gated_bar [llength $::gated_offsets] $unjudged]
if {$skew_state eq "FAIL" || $gated_state eq "FAIL"} {
  incr failures
}
foreach line $bars {
  puts "flat timing: $line"
}

set file [open $out/${corner}_summary.txt w]
puts $file "parasitics: $parasitics\nclocks: $clocks"
puts $file [join $summary "\n"]
puts $file [join $skew "\n"]
puts $file [join $gated "\n"]
puts $file [join $bars "\n"]
close $file
if {$failures > 0} {
  exit 1
}
