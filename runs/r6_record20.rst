R6: the record run of release 2.0 after the lane latency change
================================================================

``make signoff SIGNOFF_RECORD=1`` from a fresh clone of 75a8614, with the build folder empty,
an empty HOME, 4 layout threads and the sign-off command at -j 12. It rebuilt both levels
from RTL exactly as the working build of run P7 (the same final DEF of the top, md5
4ac3befe; the lane as in run R5), ran the sign-off command whole on the lane and the top,
then every project check, and wrote the figures into ``runs/signoff.csv``. Wall time 76 min
53 s, of which the two sign-off runs took 34 min each. The summary::

    build-lane       PASS  setup slow 0.442; hold slow 0.193; setup fast 1.189; hold fast 0.067;
    build-top        PASS  setup slow 0.902; hold slow 0.412; setup fast 2.946; hold fast 0.124;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  29 passed; setup_slack_ns=0.42872 hold_slack_ns=0.047764
    signoff-ixr      PASS  30 passed; setup_slack_ns=0.9339 hold_slack_ns=0.12503
    flat-timing      PASS  worst setup 0.406 ns, hold 0.034 ns
    em-lane          PASS  worst Metal1 59.3% of the bar, 0 over
    em-top           PASS  worst TopMetal1 75.7% of the bar, 0 over
    peak-report      PASS  worst summed drop 8.24 mV (43% of 1.6%) u_lane1 VDD, worst EM 75.7% ixr TopMetal1
    scan-sim         PASS  9 chains, 1024 shift cycles;46 chains, 1024 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    check-floorplan  PASS  53.6% of 1.724 mm2;39.9% of the top's own core, 1.775 mm2 (no target)
    global-route     PENDING router's total 4 (Metal1 0, Metal2 0, Metal3 0, Metal4 1, Metal5 3, TopMetal1 0), gcell table 4
    hold-cells       PASS  6_cts.odb: 294 (strip 70, corridor 1, hub 223); 7_grt.odb: 385 (strip 105, corridor 3, hub 277); 8_route.odb: 910 (strip 283, corridor 7, hub 620);
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

Flat timing on the sign-off runs' parasitics, link skew by lane and direction (mean of the
registers, ns; positive means the capturing side is later)::

    slow  u_lane0 hub to lane -0.050, lane to hub +0.021     fast -0.010, -0.002
    slow  u_lane1 hub to lane -0.041, lane to hub +0.007     fast +0.015, -0.025
    slow  u_lane2 hub to lane -0.050, lane to hub +0.015     fast -0.022, +0.007
    slow  u_lane3 hub to lane +0.028, lane to hub -0.066     fast +0.033, -0.051
    slow  link skew pass, worst 0.066 ns of 0.10
    fast  link skew pass, worst 0.051 ns of 0.10
    fast  gated branches pass, worst 0.049 ns of 0.15

Lanes 0 to 2 now have no buffer at their clk pins and lane 3 a buf_16 (route stage's
``lane_latency_routed.rpt``, as in run P7). Against run R5: the top's sign-off setup slack
went from +0.977 to +0.934 ns and hold from +0.136 to +0.125 ns, the top's power from
147.13 to 147.11 mW, its VDD drop from 7.67 to 7.70 mV (sum 8.24 mV both), the hold cells
after route from 862 to 910 (strip under lane 0 275 to 283), and the global route's
overflow from 2 to 4 tracks. Coverage and mutants are R5's: top lines 99.6%, branches
96.9%, mutants 93.3%, control 80%; lane 100%, 99.3%, 96.7%, 80%. The lane's layout did not
change.

The run printed SIGNED OFF with the project item top-overflow open, as ``signoff/pending``
lists it. Not run here: the release bars (run R7) and the extra DRC rules on the top's GDS.
