# DRIVERS WITHOUT LOAD
# Every cell output and input port on a net must reach a load, and an antenna diode
# counts as none. The allowed dict gives a driver's name and its reason; an entry whose
# driver has a load, or is gone, fails too, so that the list stays exact.
proc check_loads {report_file allowed} {
  set block [ord::get_db_block]
  set drivers 0
  set loadless {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sources {}
    set loads 0
    foreach iterm [$net getITerms] {
      switch [$iterm getIoType] {
        OUTPUT {
          lappend sources "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        INPUT - INOUT {
          if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr loads
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      switch [$bterm getIoType] {
        INPUT { lappend sources [$bterm getName] }
        OUTPUT - INOUT { incr loads }
      }
    }
    incr drivers [llength $sources]
    if {$loads == 0} {
      foreach source $sources {
        dict set loadless $source [$net getName]
      }
    }
  }

  set failed {}
  set excused 0
  set lines {}
  dict for {source net} $loadless {
    if {[dict exists $allowed $source]} {
      lappend lines "allowed  $source: [dict get $allowed $source]"
      incr excused
    } else {
      lappend lines "FAIL     $source drives $net, which has no load"
      lappend failed $source
    }
  }
  dict for {source reason} $allowed {
    if {![dict exists $loadless $source]} {
      lappend lines "FAIL     $source is allowed to stand without load but is not a loadless driver"
      lappend failed $source
    }
  }
  set summary [format "loads: %d drivers, %d without load, %d of them allowed, %d failed" \
    $drivers [dict size $loadless] $excused [llength $failed]]
  set output [open $report_file w]
  puts $output $summary
  foreach line $lines { puts $output $line }
  close $output
  puts $summary
  if {[llength $failed]} {
    error "[llength $failed] drivers without load or stale entries, listed in $report_file"
  }
}

# LOADLESS REPAIR BUFFERS
# A repair can split an antenna diode onto a net of its own behind a new buffer or inverter,
# which then drives nothing but the diode (load_slew8259 in run S1, the inverter
# rebuffer7892 of an inverter pair at the top's global route in run F4), and setup repair at
# the top's tree stage once left a buffer driving nothing at all. Such a cell is removed and
# its diodes go back to its input net, ahead of the stage's legalization.
proc drop_loadless_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set diodes {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $iterm
      } else {
        incr loads
      }
    }
    if {!$loads} {
      lappend found $inst $net $diodes
    }
  }
  foreach {inst net diodes} $found {
    set input [[$inst findITerm A] getNet]
    foreach diode $diodes {
      $diode disconnect
      $diode connect $input
    }
    puts "loadless repair cell: [$inst getName] ([[$inst getMaster] getName]) drove [llength $diodes] antenna diode(s) and no load, and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
