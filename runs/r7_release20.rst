R7: the release run of release 2.0
==================================

``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of a980a90 (the layout of 75a8614 with
run R6's record in ``runs/signoff.csv``), with the build folder empty, an empty HOME, 4
layout threads and the sign-off command at -j 12. It rebuilt both levels from RTL to the
same final DEF of the top as runs P7 and R6 (md5 4ac3befe), ran the sign-off command whole
on both levels at the release bars with the record check, then every project check. Wall
time 80 min 6 s. The summary::

    build-lane       PASS  setup slow 0.442; hold slow 0.193; setup fast 1.189; hold fast 0.067;
    build-top        PASS  setup slow 0.902; hold slow 0.412; setup fast 2.946; hold fast 0.124;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  30 passed; setup_slack_ns=0.42872 hold_slack_ns=0.047764
    signoff-ixr      PASS  31 passed; setup_slack_ns=0.9339 hold_slack_ns=0.12503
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

The sign-off command's verdicts::

    SIGNOFF PASS ixr_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ixr: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels (lane 37 of 37 items, top 38 of 38 against R6's
figures), the goals 5 of 5 and the levels check on the top. Flat timing's skew lines were
those of R6: link skew 0.066 ns at slow (lane 3, lane to hub) and 0.051 ns at fast, gated
branches 0.049 ns at fast.

Run R7D, after it on the same build: the kit's extra DRC rules on both levels' release GDS,
``make drc-extra`` on the top (862 rules, 0 markers, 25 min at -j 12) and the same for the
lane with its decks' extra rules turned on (862 rules, 0 markers, 27 min; ``make
drc-extra-lane``, added after the run with the same commands). The lane's own release run
had run 590 rules, so the extra rules were not part of it.
