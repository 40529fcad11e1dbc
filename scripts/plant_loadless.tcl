source $::env(FLOW_DIR)/common/loads.tcl
read_db $::env(DB_FILE)
set out $::env(OUT_DIR)
set block [ord::get_db_block]

# AS BUILT
check_loads $out/built.rpt {}

# STALE ALLOWANCE
if {![catch {check_loads $out/stale.rpt {scan_en "no such exception"}}]} {
  error "the check passed an allowance for a port that has loads"
}

# PLANTED BUFFER
# The buffer listens to the first scan flop's output, as a repair buffer would.
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} break
}
set listened [[$inst findITerm Q] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] planted_buffer]
[$buffer findITerm A] connect $listened
[$buffer findITerm X] connect [odb::dbNet_create $block planted_net]
if {![catch {check_loads $out/planted.rpt {}} message]} {
  error "the check passed a buffer with no load"
}
set found [exec grep -c "planted_buffer/X drives planted_net" $out/planted.rpt]
puts "planted buffer on [$listened getName]: failed as it must ($message), $found line names it"
