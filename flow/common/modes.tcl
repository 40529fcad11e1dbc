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
