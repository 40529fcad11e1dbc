include = ["signoff/ixr.limits.toml", "signoff/ixr_top.toml"]
design = "designs/ixr.json"

[files]
synth = "build/ixr/ixr.v"
def = "build/ixr/final.def"
gds = "build/ixr/final.gds"

# POWER GOAL
# The block at the composed peak with release 2.1's clock gating. 2.0 drew 147.11 mW.
[[goal]]
figure = "power_mw"
max = 122.0

# MEETING RUNS
# Requests that meet at the registers and the sweep starts, judged from the interface.
[[extra_bench]]
top = "ixr_meet_tb"
files = ["tb/ixr_meet_tb.sv"]
plusargs = ["+test=hresetn_commits", "+test=code_meetings", "+test=status_meeting"]
