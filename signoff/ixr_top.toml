# The flat top holds about 130,000 cells and a 3.4 mm die: every tool gets
# three times its usual time.
patience = 3

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ixr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ixr.sdc"]

# PORTS

# scan ports: a quarter of the period of each clock
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# JTAG against tck, tdo launched on the falling edge
[[timing.port]]
name = ["tdi", "tms", "tdo"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# the budgets above bind; this gives drivers and loads to every port
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS

# The SRAMs simulate as the kit's core with the testbench's hooks: the
# measured SRAMs report their writes, and a BIST run can plant stuck cells.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/ixr_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/ixr_sram_models.sv"]

[[macro]]
name = "ixr_lane"
lef = "build/ixr_lane/ixr_lane.lef"
gds = "build/ixr_lane/final.gds"
lib = { slow = "build/ixr_lane/ixr_lane_slow.lib", typical = "build/ixr_lane/ixr_lane_typ.lib", fast = "build/ixr_lane/ixr_lane_fast.lib" }

# CROSSINGS

# configuration commit, AHB clock to core clock
[[crossing]]
scheme = "synchroniser"
from = ["*commit_request"]
reason = "four-phase commit request, two-flop synchronizer in the core"

[[crossing]]
scheme = "qualified"
from = ["*held_code_lo", "*held_code_hi", "*held_thresholds"]
reason = "held configuration words, stable while the commit request is high and copied on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["*commit_ack"]
reason = "commit acknowledge back to the AHB clock"

# configuration replay after a core reset, core clock to AHB clock
[[crossing]]
scheme = "synchroniser"
from = ["*replay_request"]
reason = "replay request raised while the core copy is invalid"

# status snapshot, core clock to AHB clock
[[crossing]]
scheme = "synchroniser"
from = ["*snapshot_request"]
reason = "four-phase snapshot request, two-flop synchronizer in the AHB slave"

[[crossing]]
scheme = "qualified"
from = ["*sweeps*", "*cap_count*", "*window_max*", "*iteration_max*", "*iterations_last*", "*activity*", "*events*"]
reason = "held core figures, stable while the snapshot request is high and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["*snapshot_ack"]
reason = "snapshot acknowledge back to the core clock"

# memory BIST, TAP clock and core clock
[[crossing]]
scheme = "synchroniser"
from = ["*bist_request"]
reason = "MBIST_CTRL request level, four-phase with done"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "done falls first and rises last, so fail is stable while the synchronized done is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.fail"]
reason = "fail bits are captured by the TAP only while the synchronized done is high"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n"]
reason = "each lane releases rst_n through its own ixr_reset_sync, which the lane's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through ixr_reset_sync in the top and in each lane"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode every domain takes its reset straight from the port, which the tester holds high during shift"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP directly and is released with TMS high, so the TAP stays in Test-Logic-Reset whichever tck edge sees the release first"

# STRUCTURE

# The registers take single word transfers, so burst type, protection and
# lock carry nothing for them, and htrans[0] only tells SEQ from NONSEQ.
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite inputs that a slave of single-word registers does not need"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains stitched after global placement"

# POWER

# The ten supply taps where the chip's rings meet the block on TopMetal2, 1 um
# inside the edge: three pairs on the west edge at the straps beside lanes 0,
# 2 and 3, two pairs on the south edge under the hub at the stubs that run
# down from the first straps. The top's grid script writes the same points to
# build/ixr/power_sources.txt from the shapes it draws.
[power]
mode = "func"
from_ns = "hub_peak_start_ns"
to_ns = "hub_peak_end_ns"
sources.VDD = [["TopMetal2", 1.000, 662.000], ["TopMetal2", 1.000, 1742.000], ["TopMetal2", 1.000, 2882.000], ["TopMetal2", 2275.280, 1.000], ["TopMetal2", 2875.280, 1.000]]
sources.VSS = [["TopMetal2", 1.000, 642.000], ["TopMetal2", 1.000, 1782.000], ["TopMetal2", 1.000, 2862.000], ["TopMetal2", 2260.280, 1.000], ["TopMetal2", 2860.280, 1.000]]

# DECKS

# The extra rules take over an hour on a 3.4 mm die; the main rules run on
# every landing of the layout, as a release run of this size does. The
# lanes' own runs include the extra rules.
[decks]
extra_rules = false
