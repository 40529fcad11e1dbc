# Nordend-IXR top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 10,000 cells of the top's own logic
cells = 20000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the measured peak power,
# shared as 1.0% at the top and 0.6% inside a lane
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "tck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORT BUDGETS

# sample input from the adjacent front end
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# video processor
[[timing.port]]
name = ["vid_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# AHB-Lite, its synchronously released reset, and the interrupt
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# THROUGHPUT

# a lane finishes its sweep within four sweep periods at 4 kHz: 115,000 cycles at 115 MHz
[[goal]]
figure = "bench_window_cycles"
max = 115000

# sustained 4 kHz PRF at 115 MHz: one sweep every 28,750 cycles
[[goal]]
figure = "bench_sweep_cycles"
max = 28750

# every accepted sample reaches its lane's raw SRAM write within 8 cycles of
# the top input port, at start-up and between back-to-back sweeps too
[[goal]]
figure = "bench_sample_latency_cycles"
max = 8

# 32 iterations a sweep at 16 accumulators, 24 at 12 and 48 at 24
[[goal]]
figure = "iteration_count_margin"
value = "bench_iterations - 2 * bench_accumulators"
min = 0

# OUTLINE

# the die's bounding box at RTL freeze, 3,440.48 x 3,421.04 um: three lanes at 53%
# utilization and two 40 um channels up the west arm, the hub under lane 1
[[goal]]
figure = "die_area_um2"
max = 11771000
