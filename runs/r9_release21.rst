R9: the release run of release 2.1
==================================

``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of 0917c9f, with the build folder
empty, an empty HOME, 4 layout threads and the sign-off command at -j 12. It differs from
run R8's commit by the route stage's recheck of capacitance and slew on the routed wires
(9af12f4), by R8's figures in ``runs/signoff.csv`` and by documents. Wall time 73 min
59 s. The summary::

    build-lane       PASS  setup slow 1.108; hold slow 0.188; setup fast 3.805; hold fast 0.089;
    build-top        PASS  setup slow 1.189; hold slow 0.334; setup fast 3.112; hold fast 0.121;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  30 passed; setup_slack_ns=1.1055 hold_slack_ns=0.075988
    signoff-ixr      PASS  31 passed; setup_slack_ns=1.2109 hold_slack_ns=0.13495
    flat-timing      PASS  worst setup 1.065 ns, hold 0.061 ns
    em-lane          PASS  worst Metal1 73.6% of the bar, 0 over
    em-top           PASS  worst Metal1 80.0% of the bar, 0 over
    peak-report      PASS  worst summed drop 6.83 mV (36% of 1.6%) u_lane1 VDD, worst EM 80.0% ixr Metal1
    power-lane       PASS  flops 4312 10.98 mW, clock buffers 830 6.40 mW, idle free-running 402 flops 1.93 mW
    power-top        PASS  flops 3586 6.02 mW, clock buffers 848 3.82 mW, idle free-running 636 flops 2.60 mW
    scan-sim         PASS  9 chains, 1024 shift cycles;46 chains, 1024 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    check-floorplan  PASS  53.9% of 1.724 mm2;39.2% of the top's own core, 1.775 mm2 (no target)
    global-route     PENDING router's total 31 (Metal1 0, Metal2 6, Metal3 2, Metal4 7, Metal5 16, TopMetal1 0), gcell table 111
    hold-cells       PASS  6_cts.odb: 596 (strip 110, corridor 1, hub 485); 7_grt.odb: 731 (strip 155, corridor 1, hub 570); 8_route.odb: 1775 (strip 420, corridor 3, hub 1347);
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

Both levels passed at the release bars, the lane with 30 checks and the top with 31,
among them the power goals (lane 25.46 mW of 26.0, block 114.23 mW of 122) and the record
check against R8's figures (37 of 37 at the lane, 38 of 38 at the top, all within 2%).
The top's electrical check, which failed in R8, passed: no pin over its capacitance limit,
the worst a history SRAM's output at 18.47 fF of 64. The route stage's recheck found the
one pin of R8 and repaired it, which moved the top's worst EM item, a Metal1 rail in the
corridor beside lane 0 at (1,705, 1,270) um, from 79.5% to 80.0% of the bar; every other
figure is R8's. The bench figures are those of 2.0, as the function is.

At the release bars only the design's own bench counts for coverage and mutants, so the
meeting runs of run B7 are not in this run's figures: top lines 99.6%, branches 96.9%,
mutants 96.7%, control 75%; lane 100%, 99.3%, 96.7%, 85%.

Tap currents at the composed peak (mA, at peak and at 1.25 times)::

    VDD  (1, 662) 25.5 / 31.9     (1, 1742) 26.6 / 33.2     (1, 2882) 21.9 / 27.4
         (2293.65, 62) 11.5 / 14.4                          (2867.07, 62) 9.7 / 12.1
    VSS  (1, 642) 25.8 / 32.3     (1, 1782) 27.8 / 34.8     (1, 2862) 22.5 / 28.1
         (2293.65, 42) 10.6 / 13.2                          (2867.07, 42) 8.5 / 10.6

The run printed SIGNED OFF with the project item top-overflow open, as ``signoff/pending``
lists it. The kit's extra DRC rules were run afterwards on this run's GDS (run R9D).
