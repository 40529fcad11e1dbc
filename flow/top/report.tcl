# TIMING REPORT
# Worst setup and hold slack of each corner with its TNS, then the worst paths, into
# the file that $timing_report names.
set output [open $timing_report w]
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    set slack none
    if {[llength $paths]} {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts $output "$kind $corner $slack"
  }
}
close $output
report_tns -max >> $timing_report
report_tns -min >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary >> $timing_report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} >> $timing_report
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner -include_internal_latency >> $timing_report
}

# DRIVERS WITHOUT LOAD
# The AHB slave takes every beat as a single word access and decides a transfer on
# htrans[1] alone, so these inputs have no load.
set unread_inputs {
  hburst[0]  "burst type, ignored: each beat is a single access"
  hburst[1]  "burst type, ignored: each beat is a single access"
  hburst[2]  "burst type, ignored: each beat is a single access"
  hprot[0]   "protection control, ignored"
  hprot[1]   "protection control, ignored"
  hprot[2]   "protection control, ignored"
  hprot[3]   "protection control, ignored"
  hmastlock  "locked transfer, ignored: the registers take single accesses only"
  htrans[0]  "tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike"
}
source $::env(FLOW_DIR)/common/loads.tcl
check_loads [regsub {_timing\.rpt$} $timing_report _loads.rpt] $unread_inputs
