# CLOCK GATES
# Nets driven by the clock gates' GCLK pins, whose trees are built ahead of the root's.
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
