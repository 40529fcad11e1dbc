# GCELL TABLE
# Writes the global router's capacity and usage of every gcell on each routing layer, as
# it keeps them in the database, and the outlines of the die and the macros beside it.
# Usage counts the wires and the tracks that obstructions, supply wires and the layer
# adjustments take, so usage above capacity is the router's own overflow.
proc write_gcells {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "write_gcells: the block has no gcell grid; run global_route first"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]

  set output [open $file w]
  puts $output "layer,x0,y0,x1,y1,capacity,usage"
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
      continue
    }
    set name [$layer getName]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        puts $output [format "%s,%d,%d,%d,%d,%d,%d" $name $x0 [lindex $ys $j] $x1 \
          [lindex $ys [expr {$j + 1}]] [expr {int([$grid getCapacity $layer $i $j])}] \
          [expr {int([$grid getUsage $layer $i $j])}]]
      }
    }
  }
  close $output

  set output [open [file rootname $file]_blocks.csv w]
  puts $output "name,master,x0,y0,x1,y1"
  puts $output [format "die,,%d,%d,%d,%d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  puts $output [format "notch,,%d,%d,%d,%d" [expr {([$die xMin] + [$die xMax]) / 2}] \
    [expr {([$die yMin] + [$die yMax]) / 2}] [$die xMax] [$die yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $output [format "%s,%s,%d,%d,%d,%d" [$inst getName] [[$inst getMaster] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  close $output
}
