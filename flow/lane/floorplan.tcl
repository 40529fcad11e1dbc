source $::env(FLOW_DIR)/common/libraries.tcl
set results $::env(RESULTS_DIR)
read_verilog $::env(NETLIST)
link_design ixr_lane
read_sdc $::env(SDC_FILE)

# OUTLINE
# The outline is frozen at 1,650.24 x 1,058.40 um. The width holds the two north SRAMs
# side by side with a channel between them, and the height gave 53% utilization of the
# core by the macros and by the synthesized cells grown by 1.3 for scan, clock tree and
# repair. The figure below is printed for the floorplan check, and never moves the outline.
set block [ord::get_db_block]
set growth 1.3
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin_x 4.8
set margin_y 3.78
set die_width 1650.24
set die_height 1058.40
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
puts [format "outline: macros %.0f um2, cells %.0f um2, die %.2f x %.2f um, %.1f%% with cells grown by %.1f" \
  $macro_area $cell_area $die_width $die_height \
  [expr {100.0 * ($macro_area + $growth * $cell_area) / $core_area}] $growth]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl

# SRAMS
# The measured SRAM sits on the south edge next to the port logic, pins up.
# The reconstructed and estimate SRAMs sit on the north edge, pins down.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / 1000.0}]
set core_lly [expr {[$core yMin] / 1000.0}]
set core_urx [expr {[$core xMax] / 1000.0}]
set core_ury [expr {[$core yMax] / 1000.0}]
set sram_width 784.48
set sram_height 191.34
set places [dict create \
  u_measured [list $core_llx $core_lly MX] \
  u_estimate [list $core_llx [expr {$core_ury - $sram_height}] R0] \
  u_reconstructed [list [expr {$core_urx - $sram_width}] [expr {$core_ury - $sram_height}] R0]]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set wrapper [lindex [split [$inst getName] "./"] 0]
  if {![dict exists $places $wrapper]} {
    error "floorplan: no place for SRAM [$inst getName]"
  }
  lassign [dict get $places $wrapper] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 3} {
  error "floorplan: found $placed SRAMs, expected 3"
}

# ROWS
# Rows stop 10 um beside the SRAMs and 20 um off their pin edge.
cut_rows -halo_width_x 10 -halo_width_y 20

# The channel between the north SRAMs takes no logic, because its mouth is
# where the reconstructed and estimate SRAM nets turn down into the engine.
set channel [odb::dbBlockage_create $block \
  [expr {round(($core_llx + $sram_width) * 1000)}] [expr {round(($core_ury - $sram_height - 20) * 1000)}] \
  [expr {round(($core_urx - $sram_width) * 1000)}] [expr {round($core_ury * 1000)}]]
$channel setSoft

# PINS
# Port pins gather at the southeast corner: the streams on the east edge,
# clock, reset, test, status and BIST on the south edge. Every pin stands where release
# 2.0 had it, since the top's channels, link routes and overflow were worked out on those
# places. The pin placer orders pins by the netlist, so a change of the lane's logic would
# otherwise move them along their edge.
source $::env(FLOW_DIR)/lane/pin_positions.tcl
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    error "floorplan: [$bterm getName] has no place"
  }
}

# SCAN FLOPS
source $::env(FLOW_DIR)/common/scan_swap.tcl

report_design_area
write_db $results/1_floorplan.odb
