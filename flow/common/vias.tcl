# VIA RESISTANCE
# The platform's RC settings give Via1 to TopVia2 a tenth of the technology LEF's
# resistance and write that figure into the database, where extraction reads it too.
# Estimates and extraction take the LEF's figures instead, as sign-off does. On the
# routed top of run T7 the low figures put lane 0's clock pin 0.18 ns early at the fast
# corner. set_layer_rc takes kilohms, the Liberty unit.
set via_ohms [dict create]
set lef [open $platform_dir/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^(VIA|VIARULE|END)\M} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set via_ohms $layer $ohms
  }
}
close $lef
if {[dict size $via_ohms] < 7} {
  error "vias: the technology LEF gives a resistance for only [dict keys $via_ohms]"
}
dict for {layer ohms} $via_ohms {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  set stored [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {abs($stored - $ohms) > 1e-6 * $ohms} {
    error "vias: $layer holds $stored ohms in the database, the LEF gives $ohms"
  }
}
