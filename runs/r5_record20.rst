R5: the record run of release 2.0
=================================

``make signoff SIGNOFF_RECORD=1`` from a fresh clone of 17af61a, with the build folder empty,
4 layout threads and the sign-off command at -j 12. It rebuilt both levels from RTL exactly
as the working builds of runs P6 and H1 (the same flow slacks), ran the sign-off command
whole on the lane and the top, then every project check. Wall time 75 min 45 s, of which
the two sign-off runs took 35 and 32 minutes. The summary::

    build-lane       PASS  setup slow 0.442; hold slow 0.193; setup fast 1.189; hold fast 0.067;
    build-top        PASS  setup slow 0.946; hold slow 0.395; setup fast 2.964; hold fast 0.128;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  29 passed; setup_slack_ns=0.42872 hold_slack_ns=0.047764
    signoff-ixr      PASS  30 passed; setup_slack_ns=0.97673 hold_slack_ns=0.13579
    flat-timing      FAIL  worst setup 0.406 ns, hold 0.034 ns
    em-lane          PASS  worst Metal1 59.3% of the bar, 0 over
    em-top           PASS  worst TopMetal1 75.7% of the bar, 0 over
    peak-report      PASS  worst summed drop 8.24 mV (43% of 1.6%) u_lane1 VDD, worst EM 75.7% ixr TopMetal1
    scan-sim         PASS  9 chains, 1024 shift cycles;46 chains, 1024 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    check-floorplan  PASS  53.6% of 1.724 mm2;39.8% of the top's own core, 1.775 mm2 (no target)
    global-route     OPEN  router's total 2 (Metal1 0, Metal2 0, Metal3 1, Metal4 0, Metal5 1, TopMetal1 0), gcell table 2
    hold-cells       PASS  6_cts.odb: 298 (strip 70, corridor 1, hub 227); 7_grt.odb: 413 (strip 105, corridor 1, hub 307); 8_route.odb: 862 (strip 275, corridor 4, hub 583);
    make signoff: NOT SIGNED OFF (1 failed, 0 open)

The global-route line reads OPEN as the run printed it; the summary now labels such a
project item PENDING, which it counted the same way (named in the verdict, not failed).

Flat timing failed only on its skew bar at the slow corner::

    flat timing: skew slow  u_lane0 lane to hub launch 2.414 ns ( 45) capture 2.300 ns ( 45) skew -0.114 ns, -0.159 to +0.010
    flat timing: skew slow  u_lane2 lane to hub launch 2.368 ns ( 45) capture 2.293 ns ( 45) skew -0.076 ns, -0.123 to +0.035
    flat timing: slow  link skew FAIL, worst 0.114 ns of 0.10
    flat timing: fast  link skew pass, worst 0.056 ns of 0.10
    flat timing: fast  gated branches pass, worst 0.062 ns of 0.15

Setup and hold of the flat netlists passed in both modes at both corners, with 9
unannotated drivers, the unread AHB inputs. The tree stage's lane latency step had judged
lane 0 at -0.039 ns at slow and +0.082 ns at fast on its placement estimates
(``lane_latency.rpt``; its lead combines both directions, so it does not compare one to one
with the skew lines). On the same routed database timed with the flow's own extraction the
lane-to-hub figure was 0.100 ns, on the sign-off extraction 0.114 ns. The step does not
scale its estimates by the corners' capacitance factors, which both extractions apply; that
is the next change to try.

The west tap's current now crosses the lane's 10 um first strap pair: the top's worst EM
item is that strap at lane 2's VDD tap (x 69 um, y 1,744 um), 75.7% of the bar, and the
TopMetal2 tap strap is at 52.0%. Release 1.1 had 96.9% on the 4 um strap in the same place.

Not run: a release run (``SIGNOFF_RELEASE=1``), the extra DRC rules on either level's GDS,
and the stricter antenna deck of the machine notes.
