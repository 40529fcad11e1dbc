R17: the record run of release 3.2
==================================

Release 3.2 mends one defect of release 3.1 (6011661) and lays the top out again. The TAP
took Test-Logic-Reset's actions on the tck edge after the one that entered the state, so
with tck stopped there after five tms-high edges the BIST hold never ended (18540d4). The
top's full global route had grown to 46 tracks over by the router's total and 264 in the
gcell table. The lane is release 3.1's layout: its DEF is identical to R14's, and its GDS
differs only in the time stamps of the library and of its 227 structures.

The stopped-tck case on release 3.1's RTL (the bench of 1df1b60 on the RTL before
18540d4), and on the mended RTL::

    ERROR at 302205.9 ns: rx_ready still low 300.0 us after Test-Logic-Reset with tck stopped
    tap stopped tck: rx_ready still low 300.0 us after Test-Logic-Reset with tck stopped, MBIST_CTRL 0
    tap stopped tck: rx_ready back 35.6 us after Test-Logic-Reset with tck stopped, MBIST_CTRL 0

The layout changes and the runs that led to them (G4 to G10, F5 and the failed record run
R16) are in ``g4_top_overflow_32.rst``.

R17
---

``make signoff SIGNOFF_RECORD=1`` from a fresh clone of 597c997 in ``/work/r17``, beside
the lock, with the build folder empty, an empty HOME, 4 layout threads and the sign-off
command at -j 12. Wall time 53 min 13 s. In a record run the record check does not apply,
so the lane passed 29 checks and the top 30, the lock check among them. The summary::

    build-lane       PASS  setup slow 0.357; hold slow 0.205; setup fast 1.442; hold fast 0.075;
    build-top        PASS  setup slow 0.197; hold slow 0.245; setup fast 1.562; hold fast 0.097;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  29 passed; setup_slack_ns=0.39958 hold_slack_ns=0.087689
    signoff-ixr      PASS  30 passed; setup_slack_ns=0.40548 hold_slack_ns=0.11299
    flat-timing      PASS  worst setup 0.197 ns, hold 0.071 ns
    em-lane          PASS  worst Metal1 76.8% of the bar, 0 over
    em-top           PASS  worst Metal1 82.4% of the bar, 0 over
    peak-report      PASS  worst summed drop 7.99 mV (42% of 1.6%) u_lane1 VDD, worst EM 82.4% ixr Metal1
    power-lane       PASS  flops 4452 13.80 mW, clock buffers 844 7.80 mW, idle free-running 404 flops 2.36 mW
    power-top        PASS  flops 3586 7.55 mW, clock buffers 813 4.73 mW, idle free-running 633 flops 3.12 mW
    scan-sim         PASS  9 chains, 1054 shift cycles;46 chains, 1054 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    monitor-bench    PASS  3 of 3 wrong enables killed; rtl every run passes
    interface-cases  PASS  TAP reset 36.4 us; TAP reset with tck stopped 35.6 us; P = 12 2794 cycles; P = 16 2096 cycles; 0 late output phases
    slow-source      PASS  window 113821 cycles at 8,812, 10,727 fails
    check-floorplan  PASS  53.3% of 1.724 mm2;38.9% of the top's own core, 1.775 mm2 (no target)
    global-route     PENDING router's total 2 (Metal1 0, Metal2 0, Metal3 0, Metal4 0, Metal5 0, TopMetal1 2), gcell table 2
    hold-cells       PASS  ixr_lane 6_cts 646; ixr_lane 7_grt 991; ixr_lane 8_route 991; ixr 6_cts 381 (strip 186, corridor 0, hub 195); ixr 7_grt 603 (strip 262, corridor 1, hub 338); ixr 8_route 696 (strip 284, corridor 4, hub 405)
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

Against release 3.1 (run R14):

===============================================  ===================  ===================
Figure                                           R14 (3.1)            R17 (3.2)
===============================================  ===================  ===================
Lane power / block power                         31.02 / 139.84 mW    31.02 / 139.67 mW
Top's flops / clock buffers (power census)       7.54 / 4.96 mW       7.55 / 4.73 mW
Setup lane / top / flat                          +0.400 / +0.484 /    +0.400 / +0.405 /
                                                 +0.339 ns            +0.197 ns
Hold lane / top / flat                           +0.088 / +0.112 /    +0.088 / +0.113 /
                                                 +0.071 ns            +0.071 ns
Link skew, slow / fast                           0.048 / 0.041 ns     0.069 / 0.052 ns
Gated branches, slow / fast (254 gates)          0.102 / 0.061 ns     0.111 / 0.061 ns
Hold cells after route, lane / top               991 / 547            991 / 696
Synthesized cells, top (sign-off's count)        10,920               10,877
EM worst, lane / top                             76.8% / 86.7%        76.8% / 82.4%
Top drop VDD / VSS                               8.23 / 6.87 mV       7.87 / 6.60 mV
Worst summed drop (lane 1, VDD)                  7.99 mV              7.99 mV
Overflow, router / gcell table                   46 / 264             2 / 2
Top's wire length                                1,837,800 um         1,788,895 um
===============================================  ===================  ===================

The top's worst setup path is now vid_ready into the collector (flat +0.197 ns, top
sign-off +0.405 ns), which moves with the placement of the collector against the video
pins (+0.397 ns at the route stage of G9); R14's flat worst, +0.339 ns, lay in a lane. The
top's hold cells rose by 149, most of them in the strip under lane 0 (284 against 187),
still under release 2.1's 1,775. The top's EM moved from a hub rail at (2,123.2, 102.1) um
to one at (1,775.1, 102.1) um; the margin strap pair's vias carry 20.1%. The top's
synthesized cells fell by 43 with the TAP mend. The lane's figures, bench figures, scan
chains, BIST and mutants equal R14's; the top's mutant survivors are R14's six.

R18: the release run of release 3.2
-----------------------------------

``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of f6ff172, which adds R17's figures
in ``runs/signoff.csv``, its pictures and documents to 597c997, cloned in ``/work/r18``
beside the lock, with the build folder empty, an empty HOME, 4 layout threads and the
sign-off command at -j 12. Wall time 50 min 45 s. Both levels passed at the release bars,
the lane with 30 checks and the top with 31, the lock check among them and the record
check 37 of 37 and 38 of 38, and every summary line equalled R17's apart from the check
counts::

    signoff-ixr_lane PASS  30 passed; setup_slack_ns=0.39958 hold_slack_ns=0.087689
    signoff-ixr      PASS  31 passed; setup_slack_ns=0.40548 hold_slack_ns=0.11299
    global-route     PENDING router's total 2 (Metal1 0, Metal2 0, Metal3 0, Metal4 0, Metal5 0, TopMetal1 2), gcell table 2
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

R18D: the kit's extra DRC rules
-------------------------------

On R17's build, while R18 ran: ``make drc-extra`` at -j 3 (14 min 1 s) ran 862 rules on the
top's GDS, the lanes and SRAMs black boxes, with no marker in any of the nine report files.
The lane was not run again: its GDS differs from R14's only in the time stamps of its
BGNLIB and BGNSTR records (compared record by record), and R15D found no marker on it.

CI: ``.ci/run`` from a fresh clone of f6ff172 with an empty HOME and SIGNOFF_CORES=6, beside
R18, passed in 47 min 50 s.
