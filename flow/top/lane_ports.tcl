# The lane's port registers are timed in the routed lane, one corner a session, with the
# parasitics and SDC that its timing views are written from.
set ::env(SDC_NO_DRIVING_CELL) 1
set lane_dir $::env(LANE_VIEWS)
read_db $lane_dir/8_route.odb
source $::env(FLOW_DIR)/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
read_spef $lane_dir/final_$corner.spef

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "lane ports: no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    set instance [get_property $pin instance]
    if {$instance eq ""} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# PORT REGISTERS
# Those behind the link ports, as the flat skew report takes them. Scan, reset and
# test ports are left out.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)} [get_full_name $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set capture [register_clock_pins [get_fanout -from $inputs -endpoints_only]]
set launch [register_clock_pins [get_fanin -to $outputs -startpoints_only]]
set ports [concat $capture $launch]
if {![llength $capture] || ![llength $launch]} {
  error "lane ports: no port registers found"
}
# The lane's own tree lengthens with the edge at its clk pin, so the mean is taken for a
# range of input transitions, which the top interpolates at the slew that it gives.
set output [open $::env(OUTPUT_FILE) w]
foreach slew {0.0 0.05 0.1 0.2 0.3 0.5} {
  set_input_transition $slew [get_ports clk]
  set arrivals [lmap pin $ports { clock_arrival $pin }]
  puts $output [format "%s %.2f %.4f %d" $corner $slew [mean $arrivals] [llength $ports]]
}
close $output
