# Nordend-IXR lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 17,000 cells of a lane
cells = 34000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the measured peak power,
# shared as 0.6% inside the lane and 1.0% at the top
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# OUTLINE

# the lane's outline at RTL freeze, 1,650.24 x 1,058.40 um, set by 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1747000
