# RESET TREE
# Left to repair_design, the core reset of either level reached its flops through a chain
# of fifteen or more buffers. The tree below is built before repair instead, one buffer at
# the centroid of each cluster of at most 8 loads (the kit's fanout limit), level by level
# up to a single root buffer, and its nets and buffers are kept out of every later repair.

# The net behind the synchronizer's test_mode mux, which drives the flops' resets. The scan
# chain also leaves the flop, so loads with a clock pin are passed over, and buffers that
# repair put before the mux are followed.
proc reset_root_net {synchronizer} {
  set block [ord::get_db_block]
  set flop NULL
  foreach inst [$block getInsts] {
    if {[string match "$synchronizer.second_stage*" [$inst getName]]} {
      set flop $inst
    }
  }
  if {$flop eq "NULL"} {
    error "reset tree: no flop $synchronizer.second_stage"
  }
  set root NULL
  set widest 0
  set queue [list [[$flop findITerm Q] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] findITerm CLK] ne "NULL"} continue
      set buffer [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]
      foreach output [[$load getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {$buffer} {
          lappend queue [$output getNet]
          continue
        }
        set count [llength [[$output getNet] getITerms]]
        if {$count > $widest} {
          set widest $count
          set root [$output getNet]
        }
      }
    }
  }
  if {$root eq "NULL"} {
    error "reset tree: no reset net behind $synchronizer"
  }
  return $root
}

# Splits points {x y item} into the given number of clusters of at most fanout points,
# halving across the wider side each time.
proc reset_tree_split {points clusters fanout} {
  if {$clusters <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $points]

  set count [llength $points]
  set low_clusters [expr {$clusters / 2}]
  set high_clusters [expr {$clusters - $low_clusters}]
  set low_count [expr {round(double($count) * $low_clusters / $clusters)}]
  set low_count [expr {min($low_count, $low_clusters * $fanout)}]
  set low_count [expr {max($low_count, $count - $high_clusters * $fanout)}]
  return [concat \
    [reset_tree_split [lrange $points 0 [expr {$low_count - 1}]] $low_clusters $fanout] \
    [reset_tree_split [lrange $points $low_count end] $high_clusters $fanout]]
}

# Leaves take leaf_cell, the single root buffer root_cell, the levels between them
# middle_cell. Returns the number of buffer levels.
proc build_reset_tree {root_net fanout leaf_cell middle_cell root_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # The timing-driven global placement leaves repair buffers on the net, which are
  # taken out first.
  set loads {}
  set old_buffers {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  if {[llength $loads] <= $fanout} {
    error "reset tree: [$root_net getName] has [llength $loads] loads, too few for a reset net"
  }
  puts "reset tree: [llength $loads] loads, [llength $old_buffers] buffers taken out"

  # The root buffer stands beside the net's driver. At the loads' centroid it left a long
  # wire from the driver that later repairs buffered again, four buffers in a row.
  set driver NULL
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "reset tree: [$root_net getName] has no driver"
  }

  set level 0
  set buffers {}
  set nets {}
  while {[llength $loads] > 1} {
    incr level
    set clusters [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set cell [expr {$clusters == 1 ? $root_cell : ($level == 1 ? $leaf_cell : $middle_cell)}]
    set master [$db findMaster $cell]
    set points [lmap iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "reset tree: [[$iterm getInst] getName] has no location"
      }
      list $x $y $iterm
    }]

    set next {}
    set index 0
    foreach cluster [reset_tree_split $points $clusters $fanout] {
      set name reset_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x_sum 0
      set y_sum 0
      foreach point $cluster {
        lassign $point x y iterm
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
      }
      [$buffer findITerm X] connect $net
      set x [expr {$x_sum / [llength $cluster]}]
      set y [expr {$y_sum / [llength $cluster]}]
      if {$clusters == 1} {
        lassign [$driver getAvgXY] found x y
      }
      set x [expr {$x - [$master getWidth] / 2}]
      set y [expr {$y - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend nets $net
      lappend next [$buffer findITerm A]
      incr index
    }
    puts "reset tree: level $level, $index buffers $cell"
    set loads $next
  }
  [lindex $loads 0] connect $root_net
  global_connect
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  foreach net [concat $nets [list $root_net]] {
    $net setDoNotTouch 1
  }
  return $level
}

# Depth, loads and arrival of the tree under root_net at each scene, to the log and to
# report_file. Arrival is the latest at any load on max paths and the earliest on min paths,
# with the worst recovery and removal slack beside it.
proc report_reset_tree {root_net report_file scenes} {
  set levels [dict create]
  set depths {}
  set pins {}
  set queue [list $root_net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        dict incr levels [expr {$depth + 1}]
        lappend queue [[$inst findITerm X] getNet] [expr {$depth + 1}]
      } else {
        lappend depths $depth
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {![llength $pins]} {
    error "reset tree: [$root_net getName] reaches no flop"
  }

  set lines [list [format "reset net %s: %d loads, depth %d to %d buffers" [$root_net getName] \
    [llength $pins] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]]
  dict for {level count} $levels {
    lappend lines [format "level %d: %d buffers" $level $count]
  }
  set timed [get_pins $pins]
  foreach scene $scenes {
    set late [find_timing_paths -to $timed -path_delay max -scenes $scene \
      -group_path_count [llength $pins] -endpoint_path_count 1 -sort_by_slack]
    set early [find_timing_paths -to $timed -path_delay min -scenes $scene \
      -group_path_count [llength $pins] -endpoint_path_count 1 -sort_by_slack]
    if {![llength $late] || ![llength $early]} {
      error "reset tree: no timed path to the loads of [$root_net getName] at $scene"
    }
    set latest [tcl::mathfunc::max {*}[lmap path $late {get_property $path arrival}]]
    set earliest [tcl::mathfunc::min {*}[lmap path $early {get_property $path arrival}]]
    lappend lines [format "%s: arrival %.3f to %.3f ns at %d loads, recovery %.3f ns, removal %.3f ns" \
      $scene $earliest $latest [llength $late] \
      [get_property [lindex $late 0] slack] [get_property [lindex $early 0] slack]]
  }
  set output [open $report_file w]
  foreach line $lines {
    puts "reset tree: $line"
    puts $output $line
  }
  close $output
}
