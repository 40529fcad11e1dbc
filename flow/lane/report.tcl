# TIMING REPORT
# Writes the worst setup and hold slack of each corner and the TNS to the file
# named by $timing_report, with the worst paths behind them.
set output [open $timing_report w]
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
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
report_clock_skew -setup >> $timing_report
report_clock_skew -hold >> $timing_report

# DRIVERS WITHOUT LOAD
source $::env(FLOW_DIR)/common/loads.tcl
check_loads [regsub {_timing\.rpt$} $timing_report _loads.rpt] {}
