R12: the record run of release 3.0
==================================

``make signoff SIGNOFF_RECORD=1`` from a fresh clone of 66a5069, with the build folder
empty, an empty HOME, 4 layout threads and the sign-off command at -j 12. Wall time 51 min
32 s. The layouts are those of run F3, figure for figure. The summary::

    build-lane       PASS  setup slow 0.331; hold slow 0.141; setup fast 1.362; hold fast 0.051;
    build-top        PASS  setup slow 0.408; hold slow 0.216; setup fast 1.658; hold fast 0.093;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  29 passed; setup_slack_ns=0.36407 hold_slack_ns=0.085532
    signoff-ixr      PASS  30 passed; setup_slack_ns=0.5111 hold_slack_ns=0.10773
    flat-timing      PASS  worst setup 0.332 ns, hold 0.069 ns
    em-lane          PASS  worst Metal1 83.0% of the bar, 0 over
    em-top           PASS  worst Metal1 77.4% of the bar, 0 over
    peak-report      PASS  worst summed drop 7.89 mV (41% of 1.6%) u_lane1 VDD, worst EM 83.0% ixr_lane Metal1
    power-lane       PASS  flops 4345 13.79 mW, clock buffers 838 7.68 mW, idle free-running 402 flops 2.36 mW
    power-top        PASS  flops 3586 7.07 mW, clock buffers 881 4.88 mW, idle free-running 636 flops 3.13 mW
    scan-sim         PASS  9 chains, 1030 shift cycles;46 chains, 1030 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    monitor-bench    PASS  3 of 3 wrong enables killed; rtl every run passes
    slow-source      PASS  window 114059 cycles at 7,705, 9,380 fails
    check-floorplan  PASS  52.9% of 1.724 mm2;38.9% of the top's own core, 1.775 mm2 (no target)
    global-route     PENDING router's total 16 (Metal1 0, Metal2 0, Metal3 1, Metal4 3, Metal5 12, TopMetal1 0), gcell table 257
    hold-cells       PASS  ixr_lane 6_cts 608; ixr_lane 7_grt 917; ixr_lane 8_route 917; ixr 6_cts 490 (strip 71, corridor 1, hub 418); ixr 7_grt 604 (strip 106, corridor 1, hub 497); ixr 8_route 701 (strip 128, corridor 2, hub 571)
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

Both levels passed, the lane with 29 checks and the top with 30, among them the goals on
period (7.143 ns at both levels) and power (lane 30.98 mW of 31.6, block 138.38 mW of
148). The figures went into ``runs/signoff.csv``. Every project check passed, and the
monitor bench and the slow-source runs are now steps of the run.

Against release 2.1 (run R9, at 8.695 ns):

===============================================  ===================  ===================
Figure                                           R9 (2.1)             R12 (3.0)
===============================================  ===================  ===================
Lane power / block power                         25.46 / 114.23 mW    30.98 / 138.38 mW
Lane flops / clock buffers / SRAMs               10.98 / 6.40 /       13.79 / 7.68 /
                                                 4.52 mW              5.49 mW
Top's own flops / clock buffers                  6.02 / 3.82 mW       7.07 / 4.88 mW
Setup lane / top / flat                          +1.106 / +1.211 /    +0.364 / +0.511 /
                                                 +1.065 ns            +0.332 ns
Hold lane / top / flat                           +0.076 / +0.135 /    +0.086 / +0.108 /
                                                 +0.061 ns            +0.069 ns
Link skew / gated branches at slow               0.037 / 0.089 ns     0.044 / 0.138 ns
Hold cells after route, lane / top               2,987 / 1,775        917 / 701
Repair buffers standing, lane / top              3,323 / 2,693        2,851 / 2,268
EM worst, lane / top                             73.6% / 80.0%        83.0% / 77.4%
Summed drop                                      6.83 mV              7.89 mV
Overflow, router / gcell table                   31 / 111             16 / 257
Lane utilization, routed                         53.9%                52.9%
===============================================  ===================  ===================

The repair buffers are counted by name in the final netlists (rebuffer, load_slew,
max_cap, split and wire cells). The SRAM leads as built by the tree stage (sram_lead.rpt),
at slow and fast: lane +0.668 / +0.386, +0.671 / +0.389 and +0.682 / +0.395 ns
(estimate, measured, reconstructed); top +0.663 / +0.372 to +0.761 / +0.421 ns, and
history2 +0.710 / +0.476 ns. The core reset trees have 4 levels at both levels, arriving
at 2.637 to 3.268 ns at slow in the lane (recovery +4.884 ns) and 3.866 to 4.771 ns at the
top (+4.649 ns), from ``make reset-report`` on the run's build.

The lane's worst EM item is a VDD Metal1 rail at (1,370.2, 499.0) um, 83.0% of the bar,
and the top's a VDD Metal1 rail at (1,993.0, 64.3) um in the hub, 77.4%; the top's
TopMetal1 reads 74.8% and its TopMetal2 51.1%. Tap currents at the composed peak (mA, at
peak and at 1.25 times)::

    VDD  (1, 662) 31.1 / 38.8     (1, 1742) 32.1 / 40.2     (1, 2882) 26.6 / 33.3
         (2293.65, 62) 13.8 / 17.3                          (2867.07, 62) 11.7 / 14.6
    VSS  (1, 642) 31.4 / 39.3     (1, 1782) 33.6 / 42.1     (1, 2862) 27.3 / 34.1
         (2293.65, 42) 12.7 / 15.8                          (2867.07, 42) 10.3 / 12.8

Mutants: lane 96.7% with release 2.1's four survivors; top 100% of the drawn set, with
five control mutants surviving, three of them 2.1's and two new to this draw (listed in the
README's open work). Coverage: top lines 99.6%, branches 96.9%; lane 100%, 99.3%.

Hold cells by level, stage and region, release 2.1 (its build of 0917c9f) against R12,
from ``make hold-cells``:

=====  ============  ======  ==============================  ====================================
Level  Stage         Total   Region                          Chain ends on SRAM / data / other /
                                                             port / scan input
=====  ============  ======  ==============================  ====================================
Lane   tree          1,228   SRAM 4, edge 15, core 1,209     298 / 2 / 54 / 0 / 874
                     608     SRAM 1, edge 9, core 598        80 / 59 / 3 / 3 / 463
Lane   global route  2,987   SRAM 8, edge 47, core 2,932     360 / 299 / 213 / 6 / 2,109
       and route     917     SRAM 1, edge 13, core 903       81 / 75 / 3 / 4 / 754
Top    tree          596     strip 110, corridor 1,          142 / 90 / 105 / 0 / 259
                             hub 485
                     490     strip 71, corridor 1, hub 418   0 / 107 / 35 / 0 / 348
Top    global route  731     strip 155, corridor 1,          164 / 134 / 143 / 0 / 290
                             hub 570, elsewhere 5
                     604     strip 106, corridor 1, hub 497  8 / 156 / 45 / 0 / 395
Top    route         1,775   strip 420, corridor 3,          246 / 327 / 189 / 0 / 1,013
                             hub 1,347, elsewhere 5
                     701     strip 128, corridor 2, hub 571  8 / 194 / 53 / 0 / 446
=====  ============  ======  ==============================  ====================================

In each pair of lines the first is release 2.1 and the second R12. The lane has no hold
repair after global route. The fall comes from the hold margins of run M1 (lane global
route 0.15 to 0.1 ns, the top's route stage 0.1 to 0.05 ns, the input margin 0.2 to
0.05 ns), and the top's tree and global route lost most of their SRAM-pin cells with the
SRAM clock lead, which gives the pins hold.

Not run here: the kit's extra DRC rules (run after the release run) and CI.

R13: the release run of release 3.0
-----------------------------------

``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of aae0740, which adds R12's figures
in ``runs/signoff.csv``, its pictures and documents to 66a5069, with the build folder
empty, an empty HOME, 4 layout threads and the sign-off command at -j 12. Wall time
50 min 42 s. Both levels passed at the release bars, the lane with 30 checks and the top
with 31, the record check 37 of 37 and 38 of 38 within 2% of R12, and the summary repeated
R12's line for line (the timing, EM, drop, power census, scan, BIST, reset, monitor bench,
slow source, floorplan, overflow and hold-cell figures above)::

    signoff-ixr_lane PASS  30 passed; setup_slack_ns=0.36407 hold_slack_ns=0.085532
    signoff-ixr      PASS  31 passed; setup_slack_ns=0.5111 hold_slack_ns=0.10773
    global-route     PENDING router's total 16 (Metal1 0, Metal2 0, Metal3 1, Metal4 3, Metal5 12, TopMetal1 0), gcell table 257
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

R13D: the kit's extra DRC rules on R13's GDS
--------------------------------------------

On R13's build, after the release run: ``make drc-extra-lane`` at -j 3 (started while the
top's sign-off run was on, 18 min 6 s) ran 862 rules on the lane's GDS and found no marker,
the kit's 512x64 SRAMs black boxes. ``make drc-extra`` at -j 12 (12 min 17 s) then ran the same 862 rules on the
top's GDS and found no marker, the lanes black boxes by their passing run of R13 and the
history SRAMs the kit's. Density was not checked by either run, as in every release.
