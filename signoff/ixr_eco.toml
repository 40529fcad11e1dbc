include = ["signoff/ixr.limits.toml", "signoff/ixr_top.toml"]
name = "ixr_eco"
design = "build/eco/src/designs/ixr.json"

[files]
synth = "build/eco/synth/ixr.v"
def = "build/ixr_eco/final.def"
gds = "build/ixr_eco/final.gds"

# RELEASE 1.0 DATABASE
# The routed top of release 1.0 as make rebuilds it. New are the mark's cone and store
# beside the dispatcher (eco*, the two u_dispatch registers), the join to the restart net
# (eco_detect_idle, eco_history_restart) and a clock leaf buffer for the two registers
# (eco_clock_leaf), since every leaf of the tree drives its fanout limit. No 1.0 logic
# cell is replaced. Fill cells are removed and placed again only around the new cells;
# physical-only cells are not compared.
[frozen]
start = "build/ixr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco*", "u_dispatch.code_real_last*", "u_dispatch.restart_mark*"]
reason = "history restart after the reset code (release 1.1): new gates and registers beside the dispatcher, a join gate on the detector's restart net, a clock leaf for the new registers, and fill only where they stand"

# ECO GOALS
# From the plan: the two registers' cones (34 gates), the join (2 gates), one clock
# leaf and room for buffers or diodes on the changed nets. Nets: the 64 code bits and the
# other 1.0 nets that gain a load (dispatcher and detector state, input flags, restart,
# reset, scan enable, clock, chain), and the new nets.
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 130

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
