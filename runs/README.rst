Runs
====

One row for each run that decided something. Slack is setup at the slow corner with the
SDC's uncertainty and 5% OCV, on ideal clocks before the clock tree. Overflow is the global
router's estimate after placement or at global route, in tracks. Slack of the routed runs is
the sign-off command's, on extracted parasitics with propagated clocks. A commit in parentheses means that the run was made on the
working tree that this commit then took in.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level, stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area, verdict
   * - L1
     - (a44dc7f)
     - lane, synthesis at P = 12, 14, 16
     - -0.72, -0.53, -0.47 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,651, 20,296, 21,308 logic cells
   * - L2
     - (a44dc7f)
     - lane, placement
     - +0.90
     - 0
     - not run
     - 0
     - not run
     - 51.9%, chains of 547 flops
   * - L3
     - c75a06d
     - lane, placement
     - +1.03
     - 0
     - not run
     - 4
     - not run
     - 18,762 logic cells, 51.7%
   * - T1
     - (c75a06d)
     - top, placement
     - -8.95
     - -19,004
     - not run
     - 4,407
     - not run
     - 15,170 logic cells
   * - T2
     - (c75a06d)
     - top, placement
     - stopped at the grid check
     - 
     - 
     - 
     - 
     - 
   * - T3
     - 1c3006c
     - top, placement
     - -0.10
     - -0.10
     - not run
     - 4,887
     - not run
     - 15,209 logic cells, hub 55.4%
   * - T4
     - 9aadb61
     - top, placement
     - +0.30
     - 0
     - not run
     - 4,887
     - not run
     - 15,209 logic cells, hub 55.4%
   * - B1
     - d2890de
     - unit, workload run
     - window 116,339 cycles (limit 115,000)
     - 
     - 
     - 
     - 
     - 
   * - B2
     - 3a75b85
     - unit, workload run
     - window 110,259 cycles, sweep interval 26,852
     - 
     - 
     - 
     - 
     - 
   * - B3a
     - (bb4bd9b)
     - unit, every testbench run with the sample latency check, on the frozen RTL
     - sample latency up to 97,205 cycles (workload), 3,126 (resets)
     - 
     - 
     - 
     - 
     - 
   * - B3
     - 1ed5dfb
     - unit, every testbench run on the changed sample path (make bench)
     - sample latency 5 cycles in every run; window 110,261, interval 26,085, start-up wait 2,976; slow source at 8,640 cycles: window 114,993, interval 28,176
     - 
     - 
     - 
     - 
     - 11 runs passed
   * - B4
     - 027f687
     - unit, every testbench run on the RTL of release 1.0 (sh tb/run_bench.sh)
     - slow source at 7,705 cycles: window 114,059 (remainder 106,351, bound 107,171), interval 27,942; ridges: 7 clean sweeps queued, each in the cycle after the sweep before, up to 105,456 cycles after the sof; workload unchanged (window 110,261, clean latency 5,194 and 8,170), and its sof four sweeps on taken 1 cycle after the lane's last vid word
     - 
     - 
     - 
     - 
     - 11 runs passed
   * - B5a
     - (f2aab22)
     - unit, every testbench run with history_restart, on the RTL of release 1.0
     - targets excised in the first two sweeps under a real code, no restart in ACTIVITY
     - 
     - 
     - 
     - 
     - 11 runs passed, history_restart failed
   * - B5
     - (f2aab22)
     - unit, the same on the RTL of release 1.1
     - hresetn trials: sweep 12 under the own commit's copy (restored CODE_LO, reset thresholds), sweep 18 under the reset code and a restart; ACTIVITY and vid fit one outcome
     - 
     - 
     - 
     - 
     - 12 runs passed
   * - LB1
     - (b20b3cd)
     - lane, routed, whole sign-off
     - +1.026
     - 0
     - +0.047
     - 0
     - 0
     - FAIL: ir 2.69%, parasitics, gatesim
   * - LB2
     - b20b3cd
     - lane, routed, whole sign-off
     - +1.031
     - 0
     - +0.094
     - 0
     - 0
     - FAIL: gatesim, record; ir 0.123%
   * - LB3
     - 6119e48
     - lane, routed, whole sign-off with record
     - +1.031
     - 0
     - +0.094
     - 0
     - 0
     - SIGNOFF PASS, 25,901 cells, 53.3%, 31.48 mW
   * - T5
     - 5e844fd
     - top, routed, whole sign-off
     - +0.516
     - 0
     - +0.087
     - 2,030
     - 1
     - FAIL: 23 passed; short, antenna, electrical, TM2.bR
   * - T6
     - d9ccca6
     - top, routed, whole sign-off
     - +0.673
     - 0
     - +0.134
     - 1,526
     - 0
     - FAIL: 29 passed; one 73 fF SRAM output pin; ir 0.80%
   * - T7
     - 26ed179
     - top, routed, whole sign-off with record
     - +0.673
     - 0
     - +0.134
     - 1,526
     - 0
     - SIGNOFF PASS, 30 checks; ir 0.80%, 149.2 mW, 90,257 cells at all levels
   * - T8
     - e456d32
     - top, global route of e456d32's layout
     - n/a
     - n/a
     - n/a
     - 1,338
     - not run
     - overflow mapped by region and layer: corridor beside lane 2, hub east margin
   * - T9
     - (a3df610)
     - top, global route trials to zero
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - three-cut rail stacks, rows beside lane 1, Metal2 and Metal4 free outside the hub
   * - T10
     - (a3df610)
     - top, routed, sign-off of 11 checks
     - +1.047
     - 0
     - +0.137
     - 0
     - 0
     - PARTIAL, 11 passed; ir 0.74%, EM worst 97% of the bar (make em)
   * - T11
     - (24e8d31)
     - top, global route, input hold margin on scan_en too
     - -0.91 (flow's free mode)
     - -0.91
     - -0.16 (with the margin)
     - 
     - not run
     - stopped: scan_en padded into the lanes
   * - LB10
     - 9a65a6a
     - lane, routed, make signoff with record
     - +1.065
     - 0
     - +0.103
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, 53.4%, 31.36 mW
   * - T12
     - 9a65a6a
     - top, routed, make signoff with record
     - +0.439
     - 0
     - +0.119
     - 886
     - 0
     - FAIL: electrical (5 pins up to 320 fF of 300), goals; flat timing passes
   * - LB11
     - df8a1bd
     - lane, routed, make signoff with record
     - +1.065
     - 0
     - +0.103
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, 53.4%, 31.36 mW
   * - T13
     - df8a1bd
     - top, routed, make signoff with record
     - +0.439
     - 0
     - +0.150
     - 886
     - 0
     - FAIL: goals (no figure for the sample latency); ir 0.79%, 149.4 mW; flat +0.309 setup, +0.088 hold
   * - T14
     - (f798163)
     - top, placement and global route
     - -0.11
     - -0.11
     - not run
     - 2,277 placed, 1,785 global route
     - not run
     - open: the lanes' scan_en setup sends the placement repair into buffering, which fills the corridor beside lane 0
   * - T15
     - (202163d)
     - top, global route and detailed route
     - +0.998 (flow, routed)
     - 0
     - +0.140 (flow, routed)
     - 0 (1,414 before)
     - 0
     - Metal5 free, the strip under lane 0 at 0.56 of Metal3, delay cells for the tree's hold repair
   * - T15b
     - (202163d)
     - top, routed, sign-off of 7 checks
     - +1.032
     - 0
     - +0.147
     - 0
     - not finished
     - FAIL: slack (the lane view's minimum period 8.789 ns), lvs ERROR (no sign-off of this lane GDS); routing, antenna, electrical passed; drc and ir not finished
   * - T16
     - (319e080)
     - lane repaired to 0.4 ns of setup, then the top to GDS
     - lane +0.391, top +0.777 (flow, routed)
     - 0
     - lane +0.088, top +0.138 (flow, routed)
     - 337 (router's total)
     - 0
     - lane view's minimum period 8.318 ns; the top's overflow back on TopMetal1 over lane 1
   * - T16b
     - (working tree of 319e080)
     - top, global route without the TopMetal1 cut at lane 1's west edge
     - n/a
     - n/a
     - n/a
     - 155 (router's total)
     - not run
     - not kept: overflow stays, and the cut guards against shorts seen there before
   * - R1L
     - 319e080
     - lane, make signoff with record, from a fresh clone
     - +0.738
     - 0
     - +0.071
     - 0
     - 0 (extra rules)
     - SIGNOFF PASS, 29 checks; 53.8%, 31.51 mW, IR 0.13%, EM 77.5% of the bar
   * - R1T
     - 319e080
     - top, make signoff with record, from a fresh clone
     - +0.784
     - 0
     - +0.146
     - 337
     - 0 (main rules)
     - SIGNOFF PASS, 30 checks; 149.04 mW, IR 0.78%, EM 96.9%, flat +0.467 / +0.058, sample latency 5
   * - R1D
     - 319e080
     - top, DRC with the kit's extra rules (make drc-extra)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 862 rules (830 s at 3 cores)
     - 
   * - R2
     - fa380c8
     - both levels, make signoff SIGNOFF_RELEASE=1 from a fresh clone
     - lane +0.738, top +0.784
     - 
     - lane +0.071, top +0.146
     - 337
     - 
     - SIGNOFF PASS at the release bars, lane 30 and top 31 checks, record matched; make signoff SIGNED OFF, 25 min after a 10-minute rebuild
   * - X1
     - before 66e55e4
     - top, ECO of release 1.1 on the routed 1.0 top, cells at the mean of their nets
     - +0.777 (flow)
     - 0
     - +0.138 (flow)
     - 
     - 0 (router)
     - 39 cells added, 0 changed; 22 untouched nets moved, nets_rerouted 138 over the goal of 130
   * - X2
     - before 66e55e4
     - top, ECO with the dispatcher side gathered in the emptiest window nearby
     - +0.780 (flow)
     - 0
     - +0.138 (flow)
     - 
     - 0 (router)
     - 30 untouched nets moved (144 rerouted by the DEF comparison); not kept
   * - X3
     - (8c250eb)
     - top, ECO with untouched nets giving way last, whole sign-off of the changed top
     - +0.781
     - 0
     - +0.146
     - 
     - 0
     - every check passed but record (no row yet); 11 nets moved, 125 rerouted, 39 cells added; 149.07 mW
   * - R3a
     - 1744a4c
     - lane and changed top, make signoff SIGNOFF_RECORD=1 from a fresh clone, patch without its test
     - lane +0.738, top +0.781
     - 
     - lane +0.071, top +0.146
     - 337 (1.0)
     - 
     - SIGNED OFF in 41 min; rehearsal, its record not kept
   * - R3
     - 8f60a5b
     - lane and changed top, make signoff SIGNOFF_RECORD=1 from a fresh clone
     - lane +0.738, top +0.781
     - 
     - lane +0.071, top +0.146
     - 337 (1.0)
     - 0 (main rules)
     - SIGNOFF PASS, lane 29 and top 31 checks, record written; make signoff SIGNED OFF in 54 min
   * - R4
     - c6a5abc
     - lane and changed top, make signoff SIGNOFF_RELEASE=1 from a fresh clone
     - lane +0.738, top +0.781
     - 
     - lane +0.071, top +0.146
     - 337 (1.0)
     - 0 (main rules)
     - SIGNOFF PASS at the release bars, lane 30 and top 32 checks, record matched (38 of 38); make signoff SIGNED OFF in 44 min
   * - R4D
     - c6a5abc
     - changed top, DRC with the kit's extra rules (make drc-extra) on the GDS of R4
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 862 rules (779 s at 4 cores)
     - 
   * - R4A
     - c6a5abc
     - lane and changed top, the kit's antenna deck without its diode credit, on the GDS of R4
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 antenna markers at both levels
     - the same deck marks a hand-drawn inverter with a 1,400 um2 Metal1 plate on its input
   * - A1
     - 1066872
     - unit, every RTL assertion and the ECO copy's mark_check on a mutant of its own (make assertion-check)
     - 11 of 11 fired in four-state runs that pass on the unchanged source; 4 of the mutants pass the testbench's own checks
     - 
     - 
     - 
     - 
     - 11 passed, 0 failed; a do-nothing mutant fails the target
   * - H1a
     - c162db8
     - lane, routed at the branch point, no-load check and sign-off slack only
     - +0.671
     - 0
     - +0.079
     - 2
     - 0 (router)
     - 25,801 cells, 53%; rebuffer1/X drives net1 with no load (1 of 25,991 drivers)
   * - H1
     - b13a7e5
     - lane, routed, scan tie-offs removed ahead of placement, no-load check in the report stages
     - +0.489
     - 0
     - +0.043
     - 1
     - 0 (router)
     - 26,405 cells, 54%; no driver without load (26,595); slack and electrical PASS, view's period 8.381 ns
   * - H1P
     - (b13a7e5)
     - lane, no-load check on the routed database with a planted buffer (make loads-planted)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passes as built, fails on the planted buffer and on an allowance for a loaded port
   * - H1T
     - (b13a7e5)
     - top, clock tree stage with the no-load check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: leaf buffer clkbuf_leaf_291_clk_root8388 has no sink; the nine unread AHB inputs allowed (two such leaves in the branch point's routed top)
   * - H2
     - b13a7e5
     - lane, floorplan check on both strap-free bands (make check-floorplan)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: band_west, VSS strap at 325.2 to 329.2 um, 2 um into the band; band_east passes
   * - C1a
     - 3e6d553
     - top, tree and global route of release 1.0, rebuilt by make grt-top
     - +0.941 (flow, global route)
     - 0
     - -0.138 (flow, an input within its 0.2 ns margin)
     - 337 (router's total)
     - not run
     - flat link skew 0.162 ns, gated branches +0.361 ns at fast: FAIL at the C1 bars; 712 and 942 hold cells
   * - C1
     - dd99ed8
     - top, the same placement with gated trees first, lane latency targets and a 0.10 ns bound
     - +0.523 (flow, global route)
     - 0
     - -0.081 (flow, an input within its 0.2 ns margin)
     - 228 (router's total)
     - not run
     - flat link skew 0.091 ns, gated branches 0.053 ns: bars pass; 453 and 585 hold cells
   * - C1r
     - 598a79f
     - top, the C1 tree routed (make route-top), flat on the flow's extraction; 1.0 routed alike
     - +0.552 (flow, routed; 1.0 +0.777)
     - 0
     - +0.129 (flow, routed; 1.0 +0.138)
     - 
     - 0 (router)
     - FAIL: flat link skew 0.189 ns at slow on lanes 2 and 3 (1.0: 0.304); fast 0.050 and gated 0.025 ns pass (1.0: 0.130, 0.371)
   * - B6
     - f36424f
     - unit, every testbench run with the new cases and checks, in both simulators (make bench, make bench-4state)
     - hresetn alone without a sof in the window: no restart; COMMIT inside the own commit: copied set taken; back-to-back meetings: reset code once, real code once; longest window at the ports 110,261 (114,062 with 6,674 allowed in slow_source)
     - 
     - 
     - 
     - 
     - 12 runs passed in each simulator; 66.6 s of two-state runs against 52.7 s
   * - A2
     - f36424f
     - unit, make assertion-check with the testbench's messages, design assertions off
     - the four mutants that only the assertions caught fail the testbench's own checks: SRAM mode rule at the pins (both sizes), down link last flag, lane window bound
     - 
     - 
     - 
     - 
     - 11 passed, 0 failed; the four fail the target with the testbench of c162db8
   * - P1
     - (c162db8)
     - top, tracks at 3.28 um and the lane's west band, to the detailed route
     - +1.020 (flow, routed)
     - 0
     - +0.068 (flow, routed)
     - 12 (first route)
     - 0 (router)
     - 8 of the 12 on TopMetal1 under the top's straps in the margin above lane 1
   * - P2
     - c78d304
     - top, no top strap in the margin over the band; full global route of the repaired netlist in the route stage
     - +1.022 (flow, routed)
     - 0
     - +0.130 (flow, routed)
     - 7 (router), 18 (gcell table)
     - 0 (router)
     - old lane with its loadless buffer, 1.0 tree
   * - P3
     - (b075f81)
     - top on the lane without its loadless buffer, clk diodes out of the tree
     - +0.889 (flow, routed)
     - 0
     - +0.131 (flow, routed)
     - 286 (router), 759 (gcell table)
     - 0 (router)
     - 745 hold cells at the tree; the diode change alone on the old lane gave 5
   * - P4
     - 9988c44
     - top with the balanced tree
     - +0.858 (flow, routed)
     - 0
     - +0.129 (flow, routed)
     - 101 (router), 394 (gcell table)
     - 0 (router)
     - hold cells 367 at the tree, 444 after global route
   * - P5
     - (9988c44)
     - top, lane 3's link cells held under lane 0's band
     - n/a
     - n/a
     - -0.111 (flow, global route)
     - 3,954 (router, first route)
     - not run
     - not kept
   * - P6
     - 17af61a
     - top, lane 3's link cells under lane 1, margin free a pitch east of the band, strip's Metal3 cut below lane 0's halo
     - +0.946 (flow, routed)
     - 0
     - +0.128 (flow, routed)
     - 2 (router and gcell table)
     - 0 (router)
     - open: top-overflow; hold cells 298, 413, 862 after tree, global route, route
   * - R5
     - 17af61a
     - lane and top, make signoff SIGNOFF_RECORD=1 from a fresh clone
     - lane +0.429, top +0.977, flat +0.406
     - 0
     - lane +0.048, top +0.136, flat +0.034
     - 2 (router and gcell table, open)
     - 0 (sign-off, both levels)
     - NOT SIGNED OFF: flat timing's slow link skew 0.114 ns against 0.10; both sign-off runs PASS; 75 min 45 s
   * - P7
     - 75a8614
     - top, lane clk buffers sized on placement estimates with the fast corner's wire capacitance scaled, then sized or removed on the extracted wires in the route stage (target lead +0.03 ns at slow)
     - +0.902 (flow, routed); flat +0.406 (sign-off extraction)
     - 0
     - +0.124 (flow, routed); flat +0.034
     - 4 (router and gcell table)
     - 0 (router)
     - kept: flat link skew slow 0.066 ns, fast 0.051 ns on sign-off's extraction (R5 0.114 / 0.056); trials P7a-P7c in the record
   * - R6
     - 75a8614
     - lane and top, make signoff SIGNOFF_RECORD=1 from a fresh clone
     - lane +0.429, top +0.934, flat +0.406
     - 0
     - lane +0.048, top +0.125, flat +0.034
     - 4 (router and gcell table, pending)
     - 0 (sign-off, both levels)
     - SIGNED OFF with top-overflow pending; link skew 0.066 / 0.051 ns; 76 min 53 s
   * - R7
     - a980a90
     - lane and top, make signoff SIGNOFF_RELEASE=1 from a fresh clone; then the extra DRC rules on both levels' GDS (R7D)
     - lane +0.429, top +0.934, flat +0.406
     - 0
     - lane +0.048, top +0.125, flat +0.034
     - 4 (router and gcell table, pending)
     - 0 (sign-off, both levels; extra rules 0 on both)
     - SIGNED OFF at the release bars (lane 30, top 31 checks, record 37/37 and 38/38) with top-overflow pending; release 2.0; 80 min 6 s
   * - W1
     - a980a90
     - lane and top, power census of run R7's sign-off folders
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane flops 4,312 at 17.19 mW, idle free-running 1,615 at 7.93 mW; top flops 3,586 at 14.17 mW, idle 2,250 at 10.16 mW (2,007 at 9.76 mW on clk)
   * - C2
     - (9cae52e)
     - top and lane, R7's routed layouts (a980a90) extracted the flow's and sign-off's way; the top's route stage again from R7's global route on the router's older extraction engine (target lead +0.01 ns at slow)
     - +0.897 (flow, routed)
     - 0
     - +0.128 (flow, routed)
     - 4 (router and gcell table)
     - 0 (router)
     - kept: sign-off over flow capacitance, clock nets 0.926 to 0.994, signal nets 0.973 to 0.992, trunks 0.860 to 0.875 (rules of one width); the flow's slow leads 0.002 to 0.019 ns above sign-off's, was 0.026 to 0.044
   * - T20
     - (40efe9c)
     - lane, tree stage with the gates' trees first; lane and top, tree and global route stages timing func and shift apart; flat report on placement estimates
     - lane func +0.643 (flow's extraction, routed; +0.162 before); scan_en -2.146 in the merged timing, held in both modes
     - 0 (func)
     - lane +0.081 func and shift (flow, routed); top +0.087 func, +0.100 shift after global route
     - top 9 (global route)
     - 0 (router)
     - flat on the route stage's extraction: gated branches 0.065 / 0.029 ns of 0.15 (98 gates), link skew 0.044 / 0.030 ns of 0.10, pass; on placement estimates link skew FAIL (0.131 / 0.122 ns); not signed off
   * - B7
     - (2998144)
     - unit, the eleven survivors of release 2.0 planted by hand with an output digest, the three meeting runs of ixr_meet_tb, and the sign-off's mutant check of both levels
     - every survivor passes all 15 runs with the same outputs at every clock edge; queued and own commits after hresetn, real-to-real and thresholds-only meetings and a STATUS event in a W1C's cycle pass
     - 
     - 
     - 
     - 
     - 3 meeting runs in 2.0 s, each failing on its planted wrong answer; lane mutants pass with 6 survivors (one new, FIFO entry 0's gate)
   * - P8
     - (c9a806d)
     - lane and top, first layouts of the gated RTL with timing modes in every stage; then the lane's pins at 2.0's places and the test nets kept out of setup repair (d9b3807)
     - lane power 25.357 mW (sign-off power check)
     - 
     - 
     - top 176 by the router, 578 gcell table (pins moved); 31 and 111 with 2.0's pins
     - 0 (router)
     - kept: pins from 2.0's abstract; the tree stage stopped once on a loadless scan_en buffer, fixed by keeping the scan_en and test_mode trees out of setup repair
   * - R8
     - d9b3807
     - lane and top, make signoff SIGNOFF_RECORD=1 from a fresh clone
     - lane +1.106, top +1.211, flat +1.065 (sign-off extraction)
     - 0
     - lane +0.076, top +0.135, flat +0.061
     - 31 by the router, 111 gcell table (pending)
     - 0 (sign-off, both levels)
     - lane SIGNOFF PASS (29 checks), top FAIL on electrical (max_cap8688/X 310.5 fF against 300); lane 25.46 mW, block 114.23 mW; every project check passed; 74 min 40 s

   * - R9
     - 0917c9f
     - lane and top, make signoff SIGNOFF_RELEASE=1 from a fresh clone
     - lane +1.106, top +1.211, flat +1.065 (sign-off extraction)
     - 0
     - lane +0.076, top +0.135, flat +0.061
     - 31 by the router, 111 gcell table (pending)
     - 0 (sign-off, both levels)
     - SIGNED OFF at the release bars (lane 30, top 31 checks, record 37/37 and 38/38) with top-overflow pending; release 2.1; 73 min 59 s

   * - R9D
     - 0917c9f
     - lane and top, the extra DRC rules on GDS rebuilt by make views from a fresh clone (4 layout threads), before any sign-off run on that build
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 0 (862 rules); top 12,288 markers of metal1_pin_Offgrid
     - lane PASS in 891 s at -j 6; top FAIL in 10,157 s at -j 8: with no lane run in the build the command checked the lanes flat, and every marker is a vertex of the 256 Metal1 pin shapes that the kit's 512x64 SRAM draws off the 5 nm grid, in each of the 12 lane SRAMs
   * - R10
     - 0917c9f
     - lane and top, make signoff SIGNOFF_RELEASE=1 on R9D's build (the layouts kept by their stamps)
     - lane +1.106, top +1.211, flat +1.065 (sign-off extraction)
     - 0
     - lane +0.076, top +0.135, flat +0.061
     - 31 by the router, 111 gcell table (pending)
     - 0 (sign-off, both levels)
     - SIGNED OFF at the release bars, every figure R9's (lane 30, top 31 checks); the peak report's drop, EM and tap tables for the integration notes; 49 min 5 s
   * - R10D
     - 0917c9f
     - top, make drc-extra SIGNOFF_JOBS=12 after R10 on the same build
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (862 rules)
     - PASS in 837 s (13 min 58 s wall); the lanes black boxes by their passing run of R10, the history SRAMs the kit's
   * - V1
     - baa3df8
     - top's monitor and register slave, make monitor-bench (runs window, iteration and mixed at 7.143 ns, seed 1; again at 8.695 ns, seed 7) and make monitor-bench-4state
     - WINDOW_MAX, ITERATION_MAX and ITERATIONS_LAST over AHB equal their definitions in 456 checks; window_result loaded at window_start reads 0 after a lane's first window; iteration_result loaded in the refill reads 3 against 400
     - 
     - 
     - 
     - 
     - RTL passes all three runs in both simulators; the three planted gate enables each fail two of the three runs
   * - V2
     - (baa3df8)
     - unit, the locked testbench's twelve runs at 8.695 ns on the monitor copy of V1, each mutant on
     - every run passes with every mutant; only slow_source's WINDOW_MAX differs (112,524 against 114,059 with window_result at window_start)
     - 
     - 
     - 
     - 
     - 36 of 36 mutant runs pass, as the open items say of release 2.1's bench
   * - V3
     - bd52fa6
     - unit, make slow-source: the slow_source run at 7.143 ns, offered over 7,705 and 9,380 cycles
     - WINDOW_MAX 114,059 (R 106,351, bound 107,171), interval 27,942, as run B4 at 8.695 ns; at 9,380 cycles WINDOW_MAX 115,732 over 115,000, interval 28,361
     - 
     - 
     - 
     - 
     - 7,705 cycles pass; 9,380 cycles fail on the window check, as they must
   * - S1
     - b688c4d
     - lane and top, each SRAM's clock led by the tree stage (target 0.65 ns at slow), routed; sign-off slack and clocks, flat timing
     - lane +0.439, top +0.132, flat +0.052 (sign-off extraction)
     - 0
     - lane +0.125, top +0.144, flat +0.110
     - 127 by the router, 545 gcell table
     - not run
     - kept: reads lane +0.416 to +0.555, top +0.469 to +0.594 (were -0.306 to -0.341 at 64a0273); leads 0.66 to 0.80 ns at slow, 0.35 to 0.41 ns at fast; gated branches 0.136 ns at slow; flat setup under the +0.10 ns target on rx_data[16], not an SRAM path
   * - S2
     - (b688c4d)
     - lane and top, as L1 with the SRAM buffers placed to delay the chosen net's other loads least
     - lane +0.443, top -0.046, flat -0.166 (sign-off extraction)
     - top -0.046
     - lane +0.127, top +0.144, flat +0.111
     - 114 by the router
     - not run
     - not kept: gated branches 0.102 ns at slow, but the top failed setup from scan_in[38] to u_lane3/scan_in[1], a port path that moves from build to build
   * - P9
     - (40b391a)
     - lane at 7.143 ns, core reset built as a tree of buffers at placement (fanout 8, root beside the synchronizer's mux) and kept out of repair; routed, sign-off slack
     - -0.313 (sign-off; SRAM paths, as before the change); recovery +4.896 (+1.714 before, flow's extraction)
     - 
     - +0.084; removal +0.450 at fast
     - 
     - not run
     - kept: depth 4 (180, 23, 3 and a root) where repair left 1 to 15 buffers; reset arrival at slow 2.71 to 3.31 ns (2.19 to 6.34 before); 54% routed, 2,565 hold cells
   * - P10
     - (a2599d8)
     - top at 7.143 ns, the same reset tree, the rx registers held by region at the notch's corner and the collector's output stage at the west end of the south margin, with their input logic; placement estimates and sign-off slack
     - -0.335 (sign-off; history SRAM reads); port outputs +1.411 to +1.971 (2.1 at 7.143 ns +0.217 to +0.714); inputs rx_data -0.107, rx_sof -0.036, vid_ready -0.033 (2.1 +0.295, +0.311); at placement +0.738 to +2.810; recovery +4.230 (+1.567 before)
     - 
     - +0.128; removal +0.452 at fast; inputs padded to +0.26 to +0.74 at fast, mostly by the global route stage
     - 166 by the router (296 before), 435 gcell table; 746 at placement (899 before)
     - not run
     - kept for the reset and the outputs; inputs open on the global route stage's hold padding; reset depth 4 (2 to 20 before), arrival at slow 3.70 to 4.88 ns (up to 7.54); regions 39.3% and 29.0% of their rows, hub 51.5%; 1,710 hold cells
   * - E1
     - 64a0273
     - lane and top at 140 MHz with release 2.1's grid, make views, power and ir at -j 4, make em
     - lane -0.329, top -0.341 (route stage)
     - n/a
     - lane +0.043, top +0.122 (route stage)
     - 265 by the router, 681 gcell table
     - not run
     - EM lane 110.5% of the bar (14 Metal1 items over, FAIL), top 86.2%; 31.31 mW a lane, 139.35 mW the block
   * - E2
     - ed3799b
     - lane, wider and denser Metal4 links in the east band and between the TopMetal1 pairs
     - lane -0.334 (route stage)
     - n/a
     - lane +0.098 (route stage)
     - lane 3 (Metal2); top not routed
     - not run
     - EM lane 103.7% (2 items over, FAIL), drop 0.88 mV; the top's tree stage stopped on a loadless setup repair buffer
   * - E3
     - e942a09
     - lane and top, the lane's Metal5 straps at 15.12 um, make views, power and ir at -j 4, make em
     - lane -0.325, top -0.337 (route stage)
     - n/a
     - lane +0.098, top +0.125 (route stage)
     - 102 by the router, 481 gcell table
     - not run
     - EM lane 87.1%, top 74.5%; 31.03 mW a lane, 138.77 mW the block; top hold cells 2,074 after route
   * - F1
     - (64a0273)
     - lane and top, release 2.1's routed and placed databases (0917c9f, run R10) timed with the 7.143 ns SDCs
     - lane -0.446, top -0.341 (sign-off parasitics); placement lane -0.479, top -0.225
     - n/a
     - not judged
     - n/a
     - n/a
     - path classes of the specification's table; flat -0.487, link paths +1.144 / +0.693
   * - F2
     - (4c795ad)
     - lane and top, the SRAM leads, reset trees and port regions merged, make views, sign-off slack and clocks, flat timing
     - top -0.037 (rx_sof_q to rx_ready), flat -0.211
     - n/a
     - top +0.142
     - 65 by the router, 111 gcell table
     - not run
     - FAIL flat link skew 0.106 ns at slow; port regions taken out (e0e7ae7)
   * - M1
     - 6af0fa1
     - lane and top without the port regions, SDC read again after the parasitics, release 2.1's margins
     - lane +0.311, top +0.462, flat +0.276
     - n/a
     - lane +0.110, top +0.136, flat +0.094
     - 65 by the router, 111 gcell table
     - not run
     - hold cells 2,306 / 1,142 after route; the stage figures from which the margins are derived
   * - M2
     - eff2767
     - lane and top with the derived repair margins
     - lane +0.320, top +0.264, flat +0.189
     - n/a
     - lane +0.063, top +0.116, flat +0.052
     - 101 by the router, 323 gcell table
     - not run
     - hold cells 1,023 / 502 after route; link skew 0.053 / 0.024, gated 0.087 / 0.064

   * - G1
     - (6af0fa1)
     - top, the corridor's rows only from lane 2's south edge up; global route and detailed route
     - +0.089 (flow, routed)
     - 
     - +0.124 (flow, routed)
     - 133 by the router (65 before), 466 gcell table (323)
     - 0 (router)
     - not kept: the repeaters left the corridor beside lane 0 for the stretch beside lane 2's stream pins, and the overflow went with them
   * - G2
     - 8ccaae0
     - top, the sample ports' nets held through the placement stage's first repair; global route, detailed route and sign-off slack and clocks
     - +0.422 (sign-off; +0.462 before), +0.283 (flow, routed)
     - 0
     - +0.144 (sign-off; +0.136 before)
     - 11 by the router (Metal4 4, Metal5 7), 33 gcell table
     - 0 (router)
     - kept: sample repeaters in the corridor beside lane 0 25 to 1, lane 1's west band 41 wires (33); hold cells 1,535 after route (1,142); a first try that held the nets behind the port buffers ended at 334
   * - G3
     - (6af0fa1)
     - top, the strip under lane 0 at 0.72 of its Metal3 (0.56); global route and detailed route
     - +0.273 (flow, routed)
     - 
     - +0.118 (flow, routed)
     - 94 by the router (Metal3 48), 184 gcell table
     - 0 (router)
     - not kept: the corridor lost a few tracks and the strip went 41 tracks over on Metal3
   * - F3
     - (66a5069)
     - lane and top with the lane's grid of E3, the loadless-buffer removal and the held sample nets of G2, make views, sign-off slack and clocks, flat timing
     - lane +0.364, top +0.511, flat +0.332
     - n/a
     - lane +0.086, top +0.108, flat +0.069
     - 16 by the router, 603 gcell table
     - not run
     - hold cells 917 / 701 after route; link skew 0.044 / 0.046, gated 0.138 / 0.057
   * - R11
     - bce2f64
     - lane and top, make signoff SIGNOFF_RECORD=1 from a fresh clone, stopped in the top's sign-off run
     - lane +0.364
     - n/a
     - lane +0.086
     - n/a
     - lane clean
     - lane SIGNOFF PASS, 29 checks; stopped by hand once G2 changed the top, since the release run must repeat the record's figures
   * - R12
     - 66a5069
     - lane and top, make signoff SIGNOFF_RECORD=1 from a fresh clone, empty HOME, -j 12
     - lane +0.364, top +0.511, flat +0.332
     - 0
     - lane +0.086, top +0.108, flat +0.069
     - 16 by the router, 257 gcell table (pending)
     - clean (sign-off)
     - SIGNED OFF, lane 29 and top 30 checks; 30.98 / 138.38 mW; EM 83.0% / 77.4%; hold cells 917 / 701; 51 min 32 s
   * - R13
     - aae0740
     - lane and top, make signoff SIGNOFF_RELEASE=1 from a fresh clone, empty HOME, -j 12
     - lane +0.364, top +0.511, flat +0.332
     - 0
     - lane +0.086, top +0.108, flat +0.069
     - 16 by the router, 257 gcell table (pending)
     - clean (sign-off)
     - SIGNED OFF at the release bars, lane 30 and top 31 checks, record 37 of 37 and 38 of 38; every summary line of R12 repeated; 50 min 42 s
   * - R13D
     - aae0740
     - lane and top, the kit's extra DRC rules on R13's GDS (make drc-extra-lane at -j 3, make drc-extra at -j 12)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (862 rules) on both levels
     - PASS in 1,085 s (lane) and 736 s (top); the kit's SRAMs, and at the top the lanes, black boxes
   * - W2
     - (c56327b)
     - lane alone at every even P from 12 to 24 (make lane-timing), on the RTL of aae0740 and of 7883883
     - first compression at P = 12, 16, 24: 4,137, 3,087, 4,111 before, 2,793, 2,095, 1,423 after (fixed term 40 to 47 over every even P); list to refill at most CAP + 20 (63 at P = 12)
     - 
     - 
     - 
     - 
     - fails at every P before, passes at every P after
   * - W3
     - (f7bdb02)
     - unit, every testbench run (sh tb/run_bench.sh), make slow-source and make lane-phases, on the RTL of aae0740 and of 7883883
     - workload window 110,261 -> 107,637, interval 26,085 -> 25,749, start-up wait 2,976 -> 1,664, clean latency 5,194 / 8,170 -> 3,850 / 5,514; ridges queued 105,456 -> 104,144; tail to refill 80 at most on both; slow source 8,812 cycles: window 113,821 (remainder 105,006), 10,727 cycles: window 115,734
     - 
     - 
     - 
     - 
     - 12 runs passed on both; limit 7,705 -> 8,812 cycles
   * - E4
     - b47aa2d
     - top, release 3.0's grid with the south taps' sources on the first straps, power and ir at -j 6, make em, make peak-report (lane power from the lane's own run of the same build)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - drop 8.01 / 6.56 mV, worst sum 7.74 mV; EM top 91.2% (Metal1, over 90%); south taps 26.5 mA VDD and 23.9 mA VSS of 116.5 mA
   * - E5
     - 5f57043
     - top, the south taps as 10 um TopMetal2 stubs to the die's edge, make views from the grid stage, power and ir at -j 6, make em, make peak-report
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sign-off drc, main rules)
     - peak report PASS: drop 8.23 / 6.87 mV, worst sum 7.99 mV (lane 1, VDD); EM top 86.7%, lane 76.8%, stubs up to 38.4%; south taps 24.0 and 20.3 mA; sign-off grid, routing, lvs and drc pass, each alone
   * - E5D
     - 5f57043
     - top, the kit's KLayout deck on two 240 x 160 um windows of E5's GDS around the south taps (main rules, no density)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 inside the windows (only markers on the cut edges, as on E4's GDS)
     - trial, not sign-off; a planted 1 um gap gave TM2.b
   * - F4
     - (f1b5e85)
     - lane and top on the mended RTL with release 3.0's grid, make views at 4 threads, then make signoff at -j 8 on that build (not recorded)
     - lane +0.400, top +0.484, flat +0.339
     - 0
     - lane +0.088, top +0.112, flat +0.071
     - 46 by the router, 264 gcell table (pending)
     - clean (sign-off)
     - every check passes but the record (the bench's window, latency and peak-window figures moved with the first compression); 31.02 / 139.84 mW; EM 76.8% / 91.2%; hold cells 991 / 547; the top's global route first stopped on a loadless repair inverter (flow fix f1b5e85); 65 min 56 s
   * - R14
     - e773696
     - lane and top, make signoff SIGNOFF_RECORD=1 from a fresh clone, empty HOME, -j 12
     - lane +0.400, top +0.484, flat +0.339
     - 0
     - lane +0.088, top +0.112, flat +0.071
     - 46 by the router, 264 gcell table (pending)
     - clean (sign-off)
     - SIGNED OFF, lane 28 and top 29 checks (lock not applicable where the clone stood); 31.02 / 139.84 mW; EM 76.8% / 86.7%; hold cells 991 / 547; 68 min 27 s
   * - R15
     - 6011661
     - lane and top, make signoff SIGNOFF_RELEASE=1 from a fresh clone beside the lock, empty HOME, -j 12
     - lane +0.400, top +0.484, flat +0.339
     - 0
     - lane +0.088, top +0.112, flat +0.071
     - 46 by the router, 264 gcell table (pending)
     - clean (sign-off)
     - SIGNED OFF at the release bars, lane 30 and top 31 checks, record 37 of 37 and 38 of 38, every summary line of R14 repeated; 76 min 8 s
   * - R15D
     - e773696
     - lane and top, the kit's extra DRC rules on R14's GDS (make drc-extra-lane and make drc-extra, -j 3 each)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (862 rules) on both levels
     - PASS in 26 min 10 s (lane) and 23 min 47 s (top); the kit's SRAMs, and at the top the lanes, black boxes
   * - G4
     - (18540d4)
     - top, release 3.1's flow on the TAP-mended RTL, through detailed route
     - +0.488 (flow, routed)
     - 
     - +0.098 (flow, routed)
     - 91 by the router (Metal2 13, Metal3 2, Metal4 18, Metal5 58), 497 gcell table
     - 0 (router)
     - the corridor beside lane 0 at its mouth and the Metal5 columns along the lanes' edges
   * - G5
     - (18540d4)
     - top, lane 3's stream wires over lane 1 between two buffers inserted after global placement
     - +0.416 (flow, routed)
     - 
     - +0.101 (flow, routed)
     - 2 by the router (TopMetal1 2), 148 gcell table
     - 0 (router)
     - not kept: columns clamped to the link cells' west edge, held wires bunched in one TopMetal1 column
   * - G6
     - 236a967
     - top, the two buffers of each lane 3 link set in spread columns before global placement
     - +0.464 (flow, routed)
     - 
     - +0.097 (flow, routed)
     - 1 by the router (Metal3 1), 1 gcell table
     - 0 (router)
     - kept
   * - F5
     - (236a967)
     - lane and top, make signoff on G6's build (not recorded)
     - lane +0.400, top +0.502, flat +0.339
     - 0
     - lane +0.088, top +0.124, flat +0.071
     - 1 by the router, 1 gcell table (pending)
     - clean (sign-off)
     - every check but the record (wire length 2.4% under R14's); top EM 96.2% (hub rail under a 16x clock buffer whose branch ran up the corridor to 4 sample registers), over the 90% target; 52 min 16 s
   * - G7
     - (236a967)
     - top, the cells on the sample ports held in a region of the hub's west end
     - +0.077 (flow, routed)
     - 
     - +0.096 (flow, routed)
     - 83 by the router (Metal3 82), 83 gcell table
     - not checked
     - not kept: the region fenced the hub's west end and its cells moved into the strip under lane 0
   * - G8
     - fe60c72
     - top, the sample-port cells west of lane 1's edge or within 15 um of its south edge moved into the hub before legalizing (23)
     - +0.439 (flow, routed)
     - 
     - +0.096 (flow, routed)
     - 5 by the router (Metal3 4, TopMetal1 1), 5 gcell table
     - clean (sign-off, its record run R16)
     - top EM 78.8%, power 139.46 mW (--only power,ir)
   * - R16
     - 12795ea
     - lane and top, make signoff SIGNOFF_RECORD=1 from a fresh clone of G8's layout, empty HOME, -j 12
     - lane +0.400, top +0.464, flat +0.339
     - 0
     - lane +0.088, top +0.109, flat +0.071
     - 5 by the router, 5 gcell table (pending)
     - clean (sign-off)
     - NOT SIGNED OFF: flat timing failed at slow, link skew 0.131 ns (lane 1) and gated branches 0.223 ns (hub's u_detect gates); both levels SIGNOFF PASS; 51 min 16 s
   * - G9
     - 7757bb2
     - top, only the sample-port cells above the hub moved (5)
     - +0.397 (flow, routed)
     - 
     - +0.095 (flow, routed)
     - 1 by the router
     - not checked
     - flat on the flow's extraction: link skew 0.060, gated 0.119 ns; top EM 94.6% (margin rail beside the level sample pins' buffers), over the 90% target; its record run stopped by hand
   * - G10
     - 597c997
     - top, one strap pair of the top in the margin over lane 1's west band's first 20 um
     - +0.197 (flow, routed)
     - 
     - +0.097 (flow, routed)
     - 2 by the router (TopMetal1 2), 2 gcell table
     - clean (sign-off, its record run R17)
     - top EM 82.4%, power 139.67 mW; flat on the flow's extraction: setup +0.190, link skew 0.062, gated 0.114 ns; kept
   * - R17
     - 597c997
     - lane and top, make signoff SIGNOFF_RECORD=1 from a fresh clone beside the lock, empty HOME, -j 12
     - lane +0.400, top +0.405, flat +0.197
     - 0
     - lane +0.088, top +0.113, flat +0.071
     - 2 by the router (TopMetal1 2), 2 gcell table (pending)
     - clean (sign-off)
     - SIGNED OFF, lane 29 and top 30 checks; 31.02 / 139.67 mW; EM 76.8% / 82.4%; link skew 0.069 / 0.052, gated 0.111 / 0.061 ns; hold cells 991 / 696; 53 min 13 s
   * - R18
     - f6ff172
     - lane and top, make signoff SIGNOFF_RELEASE=1 from a fresh clone beside the lock, empty HOME, -j 12
     - lane +0.400, top +0.405, flat +0.197
     - 0
     - lane +0.088, top +0.113, flat +0.071
     - 2 by the router, 2 gcell table (pending)
     - clean (sign-off)
     - SIGNED OFF at the release bars, lane 30 and top 31 checks, record 37 of 37 and 38 of 38, every summary line of R17 repeated; 50 min 45 s
   * - R18D
     - 597c997
     - top, the kit's extra DRC rules on R17's GDS (make drc-extra, -j 3)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (862 rules)
     - PASS in 14 min 1 s; the lanes and SRAMs black boxes; the lane's GDS differs from R14's only in its time stamps, so R15D stands for it
   * - N1
     - (09abd47)
     - top, the monitor mend on release 3.2's flow (global placement at density 0.6)
     - +0.390 (flow, routed)
     - 
     - +0.091 (flow, routed)
     - 6 by the router (Metal3 4, TopMetal1 2), 6 gcell table
     - 0 (router)
     - Metal3 over at lane 0's southeast corner in the south strip (646 of 650 tracks in the cut); not kept
   * - N2
     - d884285
     - top, global placement at density 0.65
     - +0.391 (flow, routed)
     - 
     - +0.094 (flow, routed)
     - 2 by the router (TopMetal1 2), 2 gcell table
     - 0 (router)
     - the south strip's cut 612 of 650; top EM 80.7%; flat on the flow's extraction: setup +0.328, hold +0.071, link skew 0.068, gated 0.101 ns; kept
   * - N3
     - (09abd47)
     - top, routability-driven global placement at density 0.6
     - +0.390 (flow, routed)
     - 
     - +0.091 (flow, routed)
     - 6 by the router, as N1
     - 0 (router)
     - N1's placement unchanged (same HPWL); not kept
   * - R19
     - a9c7e66
     - lane and top, make signoff SIGNOFF_RECORD=1 from a fresh clone beside the lock, empty HOME, -j 12
     - lane +0.400, top +0.508, flat +0.338
     - 0
     - lane +0.088, top +0.119, flat +0.071
     - 2 by the router (TopMetal1 2), 2 gcell table (pending)
     - clean (sign-off)
     - SIGNED OFF, lane 29 and top 30 checks; 31.02 / 139.51 mW; EM 76.8% / 80.7%; link skew 0.063 / 0.051, gated 0.102 / 0.061 ns; hold cells 991 / 700; 51 min 54 s
   * - R19D
     - a9c7e66
     - top, the kit's extra DRC rules on R19's GDS (make drc-extra, -j 12)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (862 rules)
     - PASS in 13 min 37 s; the lanes and SRAMs black boxes
   * - R20
     - 9f6fef5
     - lane and top, make signoff SIGNOFF_RELEASE=1 from a fresh clone beside the lock, empty HOME, -j 12
     - lane +0.400, top +0.508, flat +0.338
     - 0
     - lane +0.088, top +0.119, flat +0.071
     - 2 by the router, 2 gcell table (pending)
     - clean (sign-off)
     - SIGNED OFF at the release bars, lane 30 and top 31 checks, record 37 of 37 and 38 of 38, every summary line of R19 repeated; 58 min 10 s

Records:

- l1_choice_of_p.rst: the value of P from the first synthesis
- l2_scan_chain_length.rst: nine chains a lane, ten at the top
- t1_scan_port_budgets.rst: scan ports under the crossing bounds, and the rst_n bound
- t2_channel_rails.rst: no rows in the channels between west-arm lanes
- b1_lane_window.rst: detector pacing at start-up
- b3_sample_path.rst: the sample path before and after the change
- b5_history_restart.rst: the history restart run on releases 1.0 and 1.1, and the outcomes of hresetn alone
- r1_release.rst: the release build, its verdicts, peak-load report and netlist simulations
- x1_eco.rst: the ECO of release 1.1 on the routed top, its placement, rerouted nets, paths and sign-off
- r3_release11.rst: the record and release runs of release 1.1
- a1_assertions.rst: every assertion of the RTL seen to fire on a mutant, and what the testbench misses
- b6_bench_coverage.rst: the cases and checks added for release 2.0, their run times and the mutants they catch
- lb1_lane_grid.rst: the lane's whole sign-off runs, grid and gatesim fixes
- t5_top_routing.rst: routing the top, its congestion and its whole runs
- t8_top_overflow.rst: where the top's global route overflows, why, and the fix
- t9_top_grid_em.rst: current density on the top's grid, and the EM check's mapping
- t11_flat_timing.rst: flat timing against the lanes' views, and the first make signoff runs
- t14_top_overflow_scan_en.rst: the top's overflow after the merge, traced to the setup repair of the placed top
- t15_top_overflow_metal5.rst: the top's overflow after the scan_en change, cleared on Metal5 and Metal3 under lane 0
- h1_netlist_hygiene.rst: the lane's loadless repair buffer, the no-load check of both levels, and the floorplan check of both bands
- c1_clock_balance.rst: the top's tree balanced against the lanes' port registers and the clock gates
- r5_record20.rst: the record run of release 2.0, and why it was not signed off
- p1_respin_routing.rst: tracks at the kit's pitch, the lane's west band and the top's global route in the respin
- p7_lane_latency.rst: why the lanes' clock latency missed at the slow corner, and its sizing on extracted wires
- r6_record20.rst: the record run of release 2.0 after the lane latency change
- r7_release20.rst: the release run of release 2.0 and the extra DRC rules on both levels
- w1_power_census.rst: power by class and the idle free-running flops of release 2.0, by register group
- c2_extraction_correlation.rst: why the flow's extraction gave more capacitance than sign-off's, the engine that follows sign-off, and the lanes' leads on both
- t20_flow_modes.rst: the lane's gated trees first, func and shift in the back end, the gated branches of both levels in flat timing, and release 2.0's repair cells
- b7_survivors_meetings.rst: why the survivors of release 2.0 change no output, and the meeting runs
- r8_record21.rst: the first layouts of release 2.1 (P8) and its record run R8, with the figures against 2.0
- r9_release21.rst: the release run of release 2.1 (R9), the extra DRC rules on both levels (R9D, R10D) and the release run repeated on the rebuilt layout (R10)
- v1_monitor_slow_source.rst: the monitor's registers against planted wrong gate enables (V1, V2), and the slow source at 7.143 ns (V3)
- s1_sram_lead.rst: the SRAMs clocked ahead of their read data registers at both levels at 140 MHz, with the leads, slacks and the placement trial (S1, S2)
- t3_reset_ports.rst: the core reset trees of both levels, and the top's sample and video registers held by their pins (P9, P10)
- e1_em_grid.rst: the supply grid's current density at 140 MHz, on 2.1's grid and after the lane's Metal4 links and Metal5 pitch (E1 to E3)
- f1_integration_30.rst: release 2.1 timed at 7.143 ns (F1), the merged changes with and without the port regions (F2, M1), and the derived repair margins (M2)
- g1_top_overflow_30.rst: the top's global-route overflow at 7.143 ns, the cells in the corridor beside lane 0, and the sample bus held whole through the first repair (G1 to G3)
- r12_record30.rst: the record run of release 3.0 (R12) with the figures against release 2.1, its release run (R13) and the extra DRC rules (R13D)
- w2_first_compression.rst: the lane's first compression before and after the longer up queue, the window table, tail and slow-source limit derived again (W2, W3)
- e4_south_taps.rst: the south supply taps as TopMetal2 stubs to the die's edge, with the drops, EM and tap currents before (E4) and after (E5), and a window DRC (E5D)
- r14_record31.rst: the first build of the mended RTL (F4), the record run of release 3.1 (R14) with the figures against release 3.0, its release run (R15) and the extra DRC rules (R15D)
- g4_top_overflow_32.rst: where release 3.1's top overflowed and why, lane 3's links taken over lane 1, the sample cells, the EM hot spots and the failed record run R16 (G4 to G10, F5, R16)
- r17_record32.rst: the TAP case on release 3.1, the record run of release 3.2 (R17) with the figures against release 3.1, its release run and the extra DRC rules
- n1_snapshot_layout.rst: the top laid out with the snapshot mend, the south strip's mouth beside lane 0 and the hub's placement density (N1 to N3)
- r19_record33.rst: the snapshot case on release 3.2, the record run of release 3.3 (R19) with the figures against release 3.2, the extra DRC rules (R19D) and its release run (R20)
