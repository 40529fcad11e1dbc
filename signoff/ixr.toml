include = ["signoff/ixr.limits.toml", "signoff/ixr_top.toml"]
design = "designs/ixr.json"

[files]
synth = "build/ixr/ixr.v"
def = "build/ixr/final.def"
gds = "build/ixr/final.gds"

# GOALS
# The 140 MHz grade of release 3.0. The block's power follows the clock from 2.1's
# goal of 122 mW (2.1 drew 114.23 mW at the composed peak).
[[goal]]
figure = "period_ns"
max = 7.143

[[goal]]
figure = "power_mw"
max = 148.0

# MEETING RUNS
# Requests that meet at the registers and the sweep starts, judged from the interface.
[[extra_bench]]
top = "ixr_meet_tb"
files = ["tb/ixr_meet_tb.sv"]
plusargs = ["+test=hresetn_commits", "+test=code_meetings", "+test=status_meeting"]
