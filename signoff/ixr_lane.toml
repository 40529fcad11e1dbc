include = "signoff/ixr_lane.limits.toml"
design = "designs/ixr_lane.json"

[files]
synth = "build/ixr_lane/synth/ixr_lane.v"
def = "build/ixr_lane/final.def"
gds = "build/ixr_lane/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ixr_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ixr_lane.sdc"]

# PORTS

# scan ports: a quarter of the period
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every lane port is registered at both ends, with the split of the flat link paths
[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS

# The SRAMs simulate as the kit's core with the testbench's hooks: the
# measured SRAMs report their writes, and a BIST run can plant stuck cells.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/ixr_sram_models.sv"]

# The history SRAMs of the top, in the bench that tests the lane where it stands.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/ixr_sram_models.sv"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through ixr_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode the domain takes its reset straight from the port, which the tester holds high during shift"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# POWER

[power]
mode = "func"
from_ns = "lane_peak_start_ns"
to_ns = "lane_peak_end_ns"

# GOALS
# The 140 MHz grade of release 3.0. Power follows the clock from 2.1's goal of
# 26.0 mW (2.1 drew 25.46 mW a lane at the composed peak).
[[goal]]
figure = "period_ns"
max = 7.143

[[goal]]
figure = "power_mw"
max = 31.6

# MEETING RUNS
# Requests that meet at the registers and the sweep starts, judged from the interface.
[[extra_bench]]
top = "ixr_meet_tb"
files = ["rtl/ixr.sv", "rtl/ixr_collect.sv", "rtl/ixr_core_config.sv", "rtl/ixr_detect.sv", "rtl/ixr_dispatch.sv",
         "rtl/ixr_mbist.sv", "rtl/ixr_monitor.sv", "rtl/ixr_regs.sv", "rtl/ixr_sram_512x32.sv", "rtl/ixr_sync.sv",
         "rtl/ixr_tap.sv", "tb/ixr_meet_tb.sv"]
plusargs = ["+test=hresetn_commits", "+test=code_meetings", "+test=status_meeting"]
