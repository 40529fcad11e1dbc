# CORNER PARASITICS
# The kit's extraction rules are nominal only. The slow corner takes their capacitance
# 12% up and the fast one 12% down, as sign-off's extraction does, by way of the SPEF's
# unit line.
proc write_corner_spef {nominal corner output} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set input [open $nominal]
  set text [read $input]
  close $input
  if {![regsub -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $text "*C_UNIT $scale PF" text]} {
    error "corner parasitics: $nominal has no line *C_UNIT 1 PF"
  }
  set file [open $output w]
  puts -nonewline $file $text
  close $file
}
