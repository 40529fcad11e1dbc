R14: the record run of release 3.1
==================================

Release 3.1 mends four defects of release 3.0 (aae0740): the MBIST_CTRL request survived a
Test-Logic-Reset reached through tms, the lane's first compression left one block slot in
three empty, ACTIVITY read phase 1 between a lane's refill and its output, and the top's
south supply taps stood on straps that no ring south of the block could reach. The first
three are mended in the RTL (TAP, lane up queue, monitor), the fourth in the top's grid
(runs E4, E5). Both levels were laid out again; no ECO was used.

F4: the first build of the mended RTL
-------------------------------------

``make views`` at 4 threads on the mended RTL with release 3.0's grid first stopped at the
top's global route: the no-load check found ``rebuffer7892`` (sg13g2_inv_1) driving only
the antenna diode ``diode_383``. Setup repair had rebuffered a net with an inverter pair
(``rebuffer7891`` driving ``rebuffer7892`` and ``rebuffer7893``), and the branch that kept
the diode lost its loads. The step that removes such buffers knew buffers only; it now
removes an inverter in the same way (f1b5e85). ``make signoff`` at -j 8 on that build then
passed every check but the record, whose bench figures had moved with the first
compression (window 110,261 to 107,637, start-up wait 2,976 to 1,664, clean latencies
5,194 / 8,170 to 3,850 / 5,514, both peak windows earlier). Its top's EM read 91.2% on
release 3.0's grid with the south sources on the straps, as in run E4.

R14
---

``make signoff SIGNOFF_RECORD=1`` from a fresh clone of e773696 in ``/work/r14/ixr``, with
the build folder empty, an empty HOME, 4 layout threads and the sign-off command at -j 12.
Wall time 68 min 27 s. The clone's parent holds no lock, so the lock check had nothing to
compare and did not apply (28 and 29 checks against R12's 29 and 30). The summary::

    build-lane       PASS  setup slow 0.357; hold slow 0.205; setup fast 1.442; hold fast 0.075;
    build-top        PASS  setup slow 0.381; hold slow 0.264; setup fast 1.649; hold fast 0.092;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  28 passed; setup_slack_ns=0.39958 hold_slack_ns=0.087689
    signoff-ixr      PASS  29 passed; setup_slack_ns=0.48393 hold_slack_ns=0.11189
    flat-timing      PASS  worst setup 0.339 ns, hold 0.071 ns
    em-lane          PASS  worst Metal1 76.8% of the bar, 0 over
    em-top           PASS  worst Metal1 86.7% of the bar, 0 over
    peak-report      PASS  worst summed drop 7.99 mV (42% of 1.6%) u_lane1 VDD, worst EM 86.7% ixr Metal1
    power-lane       PASS  flops 4452 13.80 mW, clock buffers 844 7.80 mW, idle free-running 404 flops 2.36 mW
    power-top        PASS  flops 3586 7.54 mW, clock buffers 871 4.96 mW, idle free-running 633 flops 3.12 mW
    scan-sim         PASS  9 chains, 1054 shift cycles;46 chains, 1054 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    monitor-bench    PASS  3 of 3 wrong enables killed; rtl every run passes
    interface-cases  PASS  TAP reset 36.4 us; P = 12 2794 cycles; P = 16 2096 cycles; 0 late output phases
    slow-source      PASS  window 113821 cycles at 8,812, 10,727 fails
    check-floorplan  PASS  53.3% of 1.724 mm2;38.9% of the top's own core, 1.775 mm2 (no target)
    global-route     PENDING router's total 46 (Metal1 0, Metal2 5, Metal3 4, Metal4 11, Metal5 26, TopMetal1 0), gcell table 264
    hold-cells       PASS  ixr_lane 6_cts 646; ixr_lane 7_grt 991; ixr_lane 8_route 991; ixr 6_cts 240 (strip 38, corridor 0, hub 202); ixr 7_grt 458 (strip 141, corridor 3, hub 314); ixr 8_route 547 (strip 187, corridor 4, hub 356)
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

The layouts equal F4's figure for figure at the lane and in timing at the top, and the
top's grid, drops, EM and tap currents equal run E5's (``make peak-report`` on R14's runs
prints E5's table line for line).

Against release 3.0 (run R12):

===============================================  ===================  ===================
Figure                                           R12 (3.0)            R14 (3.1)
===============================================  ===================  ===================
Lane power / block power                         30.98 / 138.38 mW    31.02 / 139.84 mW
Lane flops / clock buffers                       13.79 / 7.68 mW      13.80 / 7.80 mW
Lane flops (power census)                        4,345                4,452
Setup lane / top / flat                          +0.364 / +0.511 /    +0.400 / +0.484 /
                                                 +0.332 ns            +0.339 ns
Hold lane / top / flat                           +0.086 / +0.108 /    +0.088 / +0.112 /
                                                 +0.069 ns            +0.071 ns
Link skew / gated branches at slow               0.044 / 0.138 ns     0.048 / 0.102 ns
Gates judged by flat timing                      242                  254
Hold cells after route, lane / top               917 / 701            991 / 547
Repair buffers standing, lane / top              2,856 / 2,269        3,149 / 2,400
EM worst, lane / top                             83.0% / 77.4%        76.8% / 86.7%
Top drop VDD, summed drop                        7.72, 7.89 mV        8.23, 7.99 mV
Overflow, router / gcell table                   16 / 257             46 / 264
Lane utilization, routed                         52.9%                53.3%
Longest lane scan chain, shift cycles            483, 1,030           495, 1,054
Workload window / sweep interval                 110,261 / 26,085     107,637 / 25,749
Mutants, lane all / control; top all / control   96.7 / 85 / 100 /    96.7 / 80 / 96.7 /
                                                 75%                  75%
===============================================  ===================  ===================

The repair buffers are counted by name in the final netlists (rebuffer, load_slew,
max_cap, split and wire cells) on both builds with the same pattern; the 3.0 column is the
rebuilt release 3.0 (the build of 5416121, whose route reproduces R12's 16 tracks). Each
lane has 3 more clock gates (12 over the four lanes, as flat timing counts) and 107 more
flops, 105 of them in the up queue's three new entries and 2 in its wider pointers. EM at the top moved from a
hub rail at (1,993.0, 64.3) um to one at (2,123.2, 102.1) um beside a 16x clock buffer;
with the south sources on the stubs at the die's edge the hub's straps no longer sit at
the ideal supply (run E5).

The SRAM clock leads as built (sram_lead.rpt, slow / fast): lane +0.678 / +0.401 (estimate),
+0.900 / +0.527 (measured), +0.905 / +0.520 ns (reconstructed); top +0.643 / +0.356 to
+0.657 / +0.378 ns. ``make reset-report`` on the build: lane reset tree 4 levels, arrival
2.762 to 3.500 ns at slow (recovery +4.768 ns); top 4 levels, 3.839 to 4.670 ns (+4.764 ns).

Overflow. Every gcell over outside TopMetal1 holds one track more than its capacity, in the
corridor between lane 0 and lane 1 and along the two lanes' edges (x 1,656 to 1,728 um,
y 619 to 1,188 um). On the rebuilt release 3.0 the same flow gives 16. In R14's placement 16
of the 32 rx sample registers (u_dispatch.rx_data_q) start west of lane 1's edge, in the
soft-blocked corridor at the hub's height, against 2 in the rebuilt 3.0. That this causes
the overflow was not shown, and no attempt was made.

Mutants. The lane's draw adds one survivor, ``phase == PHASE_IDLE`` stuck at 1 in the
sequencer's idle status (control set), and the top's one, u_lane3.measured_write_reg never
reset (all set, 96.7% against 100% in R12); the others are release 3.0's. Neither new one
was planted by hand.

The interface cases on release 3.0's RTL (aae0740's rtl/ with the new benches), each of
which fails::

    tap reset: rx_ready still low 300.0 us after Test-Logic-Reset, STATUS 00000010, MBIST_STATUS 10000, MBIST_CTRL 1
    lane rate P = 12: H2 to the 512th magnitude word 4138 cycles (specification 2799, bound 2803), longest gap 59 cycles
    lane rate P = 16: H2 to the 512th magnitude word 3088 cycles (specification 2095, bound 2099), longest gap 57 cycles
    activity refill: lane 1 phases 0 1 2 1 3 0 1 2 3 0 1 2 1 3 0 1 2 1 3 0, 4 refills, 3 read 1 after the refill

Not run here: the kit's extra DRC rules, CI, and tb/run_activity.sh, whose traced build
stops with an internal error of the installed Verilator.

R15: the release run of release 3.1
-----------------------------------

``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of 6011661, which adds R14's figures
in ``runs/signoff.csv``, its pictures and documents to e773696, cloned in ``/work/r15``
beside the lock, with the build folder empty, an empty HOME, 4 layout threads and the
sign-off command at -j 12. Wall time 76 min 8 s. Both levels passed at the release bars,
the lane with 30 checks and the top with 31, the lock check among them and the record check 37 of 37 and 38 of
38 within 2% of R14, and the summary repeated R14's line for line::

    signoff-ixr_lane PASS  30 passed; setup_slack_ns=0.39958 hold_slack_ns=0.087689
    signoff-ixr      PASS  31 passed; setup_slack_ns=0.48393 hold_slack_ns=0.11189
    global-route     PENDING router's total 46 (Metal1 0, Metal2 5, Metal3 4, Metal4 11, Metal5 26, TopMetal1 0), gcell table 264
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

R15D: the kit's extra DRC rules
-------------------------------

On R14's build, while R15 ran: ``make drc-extra-lane`` at -j 3 (26 min 10 s) ran 862 rules
on the lane's GDS, the kit's 512x64 SRAMs black boxes, and ``make drc-extra`` at -j 3
(23 min 47 s) the same 862 rules on the top's GDS, the lanes black boxes by their passing
run of R14 and the history SRAMs the kit's. Both passed with no marker. Density was not
checked, as in every release. R14's and R15's layouts come from the same commit's flow at
the same thread count.
