# TIMING MODES
# The back end times the two modes that sign-off times. func is read first and takes over
# the scenes of the corners (slow, fast). shift gets scenes of its own on the same
# libraries, once setup is repaired, because setup repair takes every mode that is loaded
# and shift at 40 ns has nothing to give it.
proc read_mode_sdc {mode sdc} {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode $sdc
}

proc add_shift_mode {sdc} {
  set ::shift_mode_added 1
  read_mode_sdc shift $sdc
  foreach corner {slow fast} {
    set libraries {}
    foreach library [get_libs *] {
      if {[regexp "_${corner}\[_.\]" [file tail [get_property $library filename]]]} {
        lappend libraries [get_name $library]
      }
    }
    if {![llength $libraries]} {
      error "timing modes: no library of the $corner corner"
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  # A new scene becomes that of commands, so func is made theirs again.
  set_scene slow
}

# The port budgets' reference register is chosen when the SDC is read, from the arrivals of
# that moment. A stage reads the SDC again once its parasitics are in, as sign-off reads it
# after the SPEF, or the inputs get hold repair against a reference of ideal wires.
proc read_mode_sdcs_again {sdc} {
  read_mode_sdc func $sdc
  if {[info exists ::shift_mode_added]} {
    read_mode_sdc shift $sdc
  }
}

# Worst hold slack of shift at both corners, added to a stage's timing report.
proc report_shift_hold {report_file} {
  set output [open $report_file a]
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes shift_$corner -group_path_count 1 -sort_by_slack]
    set slack none
    if {[llength $paths]} {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts $output "hold shift $corner $slack"
  }
  close $output
}

# TEST NETS IN FUNC
# scan_en and test_mode are constants in func, and setup repair took their buffer trees
# apart there: at the top it left a buffer of the scan_en tree driving nothing. Their nets
# and buffers are kept out of setup repair; repair_design still sizes the trees.
proc test_tree {} {
  set block [ord::get_db_block]
  set nets {}
  set insts {}
  set queue {}
  foreach name {scan_en test_mode} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      lappend insts $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $nets $insts]
}

proc keep_test_tree {keep} {
  lassign [test_tree] nets insts
  foreach net $nets {
    $net setDoNotTouch $keep
  }
  foreach inst $insts {
    $inst setDoNotTouch $keep
  }
  puts "test nets: [llength $nets] nets and [llength $insts] buffers [expr {$keep ? {kept out of} : {back in}}] repair"
}
