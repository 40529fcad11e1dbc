set results $::env(RESULTS_DIR)
read_db $results/1_floorplan.odb
source $::env(FLOW_DIR)/common/libraries.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps run the full width. TopMetal1 straps stand in pairs, but not in the
# two bands, and reach the rails by stacked vias. Under the bands short Metal4 straps
# join the rails to Metal5 instead, since Metal1 and Metal5 run the same way.
source $::env(FLOW_DIR)/lane/bands.tcl
set block [ord::get_db_block]
set core_llx [expr {[[$block getCoreArea] xMin] / 1000.0}]
set top_width 4.0
set top_pitch 75.6
set top_offset 20.0
set band_pitch 40.0

# The first pair takes a west tap's current from the top's TopMetal2 strap and spreads
# it over the lane's west part, so it is drawn 10 um wide. It ends where the west band
# starts. Offsets give a strap's centre line.
set edge_width 10.0
set edge_end [expr {$core_llx + $top_offset + 1.5 * $edge_width + $top_width}]
if {abs($edge_end - [lindex $band_west 0]) > 0.005} {
  error [format "the first strap pair ends at %.2f um, the west band starts at %.2f" $edge_end [lindex $band_west 0]]
}
set pairs_offset [expr {[lindex $band_west 1] - $core_llx + $top_width / 2}]
set pairs_count [expr {int(([lindex $band_east 0] - $core_llx - $pairs_offset - 2.5 * $top_width) / $top_pitch) + 1}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# A 1 um Metal4 link has two cuts a layer, about 30 ohm from rail to Metal5, so the
# rails east of the last TopMetal1 pair fed the east band's clock drivers from that
# pair's stacks, at 110% of the EM bar at 140 MHz. The east band's links are 2 um wide
# (five cuts) at half the pitch, and links also stand halfway between the pairs.
foreach {band pitch width} [list $band_west $band_pitch 1.0 $band_east [expr {$band_pitch / 2}] 2.0] {
  lassign $band band_low band_high
  add_pdn_stripe -grid core -layer Metal4 -width $width -pitch $pitch -spacing 4.0 \
    -offset [expr {$band_low - $core_llx + $pitch / 2}] \
    -number_of_straps [expr {int(($band_high - $band_low) / $pitch)}]
}
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -pitch $top_pitch -spacing 4.0 \
  -offset [expr {$pairs_offset + $top_pitch / 2 - 3.0}] -number_of_straps [expr {$pairs_count - 1}]
# The Metal5 straps lie between rails, 0.79 um clear of each. A rail under a
# strap gets no stacked via to TopMetal1 and would be fed only from the bands.
# The east band takes its current sideways from the last TopMetal1 pair, and the rails
# share it with Metal5 by conductance. At a pitch of 30.24 um the rails carried about 38%,
# and one beside the band's clock drivers stayed over the bar with the links above, so
# the straps lie at half that pitch (about 23%).
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 15.12 -offset 9.45 -spacing 1.58
add_pdn_stripe -grid core -layer TopMetal1 -width $edge_width -spacing $top_width -offset $top_offset \
  -pitch $top_pitch -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $pairs_offset \
  -spacing $top_width -number_of_straps $pairs_count
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them.
# The halo is 2 um short of the rows' cut, or the rails next to the SRAMs'
# pin edges lose their stacked vias.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo {10 18} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.24 -offset 10.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/2_pdn.odb
