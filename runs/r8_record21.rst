R8: the record run of release 2.1, and the layouts before it
==============================================================

First layouts (run P8)
----------------------

The first working build of the gated RTL (c9a806d, the flow with timing modes in every
stage) gave the lane 25.357 mW at the composed peak (``signoff run --only power``), under
the goal of 26.0 mW, but the top's final global route ended 176 tracks over by the
router's total and 578 in the gcell table, against 4 in release 2.0. The gcell table put
them on TopMetal1 in one column along the corridor beside lane 0 and lane 1 (x 1,648 to
1,735 um, y 136 to 1,670 um), one track over in each gcell. The nets on TopMetal1 there
were lane 2's links and their repair buffers, 65 of them against 26 in the build of run
T20 on the same extraction.

The lane abstract had its 105 signal pins in the same regions as 2.0's, but 67 of them
at other places along the east and south edges: the pin placer orders the pins of an
edge by the netlist, and the gated netlist is a different one. The top's channels, link
routes and corridor budget were worked out on 2.0's places, so the lane's pins now come
from a list generated from release 2.0's abstract (``flow/lane/pin_positions.py``), and
the floorplan fails on a signal pin without a place (seen with one line removed). With
the pins back, the top's tree stage stopped on its loadless-driver check: in func, where
scan_en is a constant, setup repair had taken apart the scan_en buffer tree and left
``rebuffer1831``, which drove six SE pins of the dispatcher's sample registers, with no
load. The scan_en and test_mode trees are now kept out of setup repair; repair_design
still sizes them. The top then routed with 31 tracks over by the router's total and 111
in the gcell table (d9b3807).

The run
-------

``make signoff SIGNOFF_RECORD=1`` from a fresh clone of d9b3807, with the build folder
empty, an empty HOME, 4 layout threads and the sign-off command at -j 12. Wall time 74 min
40 s. The summary::

    build-lane       PASS  setup slow 1.108; hold slow 0.188; setup fast 3.805; hold fast 0.089;
    build-top        PASS  setup slow 1.189; hold slow 0.334; setup fast 3.112; hold fast 0.121;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  29 passed; setup_slack_ns=1.1055 hold_slack_ns=0.075988
    signoff-ixr      FAIL  29 passed; failed: electrical; setup_slack_ns=1.2109 hold_slack_ns=0.13495
    flat-timing      PASS  worst setup 1.065 ns, hold 0.061 ns
    em-lane          PASS  worst Metal1 73.6% of the bar, 0 over
    em-top           PASS  worst Metal1 79.5% of the bar, 0 over
    peak-report      PASS  worst summed drop 6.83 mV (36% of 1.6%) u_lane1 VDD, worst EM 79.5% ixr Metal1
    power-lane       PASS  flops 4312 10.98 mW, clock buffers 830 6.40 mW, idle free-running 402 flops 1.93 mW
    power-top        PASS  flops 3586 6.02 mW, clock buffers 848 3.82 mW, idle free-running 636 flops 2.60 mW
    scan-sim         PASS  9 chains, 1024 shift cycles;46 chains, 1024 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    check-floorplan  PASS  53.9% of 1.724 mm2;39.2% of the top's own core, 1.775 mm2 (no target)
    global-route     PENDING router's total 31 (Metal1 0, Metal2 6, Metal3 2, Metal4 7, Metal5 16, TopMetal1 0), gcell table 111
    hold-cells       PASS  6_cts.odb: 596 (strip 110, corridor 1, hub 485); 7_grt.odb: 731 (strip 155, corridor 1, hub 570); 8_route.odb: 1775 (strip 420, corridor 3, hub 1347);
    make signoff: NOT SIGNED OFF (1 failed, 0 open)

The top's electrical check failed on one pin at the slow corner in both modes::

    capacitance/func/slow_1p08V_125C fail 1 pins over; worst max_cap8688/X 310.5 fF (at most 300)

``max_cap8688`` is a buf_1 that the route stage's repair on extracted wires put on a
460 um net in the corridor (x 1,716 um, from y 1,058 to 597 um) toward a repair buffer of
lane 2's links. The repair sized it on the incremental global route, where the net met
its limit with the 10% margin; the detailed wires gave 310.5 fF, and the flow's own final
report showed the same pin over. The route stage now extracts the routed wires once more
and, for a pin over its capacitance or slew limit, repairs and routes again (9af12f4).
On the same build that step found the one pin, left none over, and changed neither setup
nor hold in the flow's report. Every other check of both levels passed.

Figures against release 2.0
---------------------------

=================================================  ======================  ======================
Figure                                             2.0 (R6, R7)            2.1 (R8)
=================================================  ======================  ======================
Power at the composed peak, lane / block           31.05 / 147.11 mW       25.46 / 114.23 mW
Top's own cells                                    22.91 mW                12.38 mW
Lane flops / clock buffers / gates / SRAMs         17.19 / 5.96 / 0.03 /   10.98 / 6.40 / 0.10 /
                                                   4.53 mW                 4.52 mW
Top's flops / clock buffers / gates                14.17 / 6.32 / 0.01 mW  6.02 / 3.82 / 0.16 mW
Idle free-running flops, lane / top (all clocks)   1,615 / 2,250           402 / 636
Clock gates, lane / top's own                      7 / 6 (in the census)   41 / 78
Sign-off slack, lane setup / hold                  +0.429 / +0.048 ns      +1.106 / +0.076 ns
Sign-off slack, top setup / hold                   +0.934 / +0.125 ns      +1.211 / +0.135 ns
Flat setup / hold                                  +0.406 / +0.034 ns      +1.065 / +0.061 ns
Link skew, slow / fast                             0.066 / 0.051 ns        0.037 / 0.033 ns
Gated branches, slow / fast                        (fast only) 0.049 ns    0.089 / 0.053 ns, 242
Lane hold cells after tree / global route / route  613 / 1,755 / 1,755     1,228 / 2,987 / 2,987
Top hold cells after tree / global route / route   294 / 385 / 910         596 / 731 / 1,775
Lane setup repair buffers standing (rebuffer)      4,704                   3,304
Top setup repair buffers standing (rebuffer)       3,134                   2,526
Synthesized cells (sign-off's count), lane / top   19,761 / 15,311         17,244 / 10,827
Lane utilization (routed)                          53.6%                   53.9%
EM worst, lane / top                               59.3% / 75.7%           73.6% / 79.5%
Static drop, worst sum                             8.24 mV                 6.83 mV
Top's global route, router / gcell table           4 / 4                   31 / 111
Mutants, lane all / control; top all / control     96.7 / 80; 93.3 / 80%   96.7 / 85; 96.7 / 75%
=================================================  ======================  ======================

Repair cells standing in each stage's database (instances named by the setup repair,
``rebuffer``, and by the hold repair, ``hold``), counted on R8's build and on release
2.0's (run R7's build, the same layout as R6); run T20 gives 2.0's insertions by stage
from the logs::

    level  stage        2.0 rebuffer  2.0 hold   2.1 rebuffer  2.1 hold
    lane   placement        4,594          2        3,310          4
    lane   tree             4,678        613        3,304      1,228
    lane   global route     4,704      1,755        3,304      2,987
    lane   route            4,704      1,755        3,304      2,987
    top    placement        3,294          6        2,656          5
    top    tree             3,134        294        2,526        596
    top    global route     3,134        385        2,526        731
    top    route            3,134        910        2,526      1,775

The hold cells roughly doubled at both levels. The gated flops' branches end later than
the free registers beside them, and the route stage's hold repair now covers shift's
scenes too; at the top 1,044 of them came in that repair, the last endpoint padded being
a scan input (SCD) of a receiver entry. They draw 0.23 mW in a lane and 0.06 mW at the
top. The setup repair buffers fell with the scan_en tree, which func no longer times.

The lane's survivors are those of release 2.0 (numbers 25, 101, 104 and 111 now, the
down_valid, slot_cycle, STATE_COLLECT and bist_write mutants), and the top's are 32
(first_valid never reset), 93, 96 (``&lane_done`` inverted in the memory BIST's fail
lanes) and 102; run B7 gives the reason for each of 2.0's. Mutant 96 is new to the draw,
not to the RTL (the expression is 2.0's). With ``&lane_done`` inverted, the lane results
load in every cycle of RUN after the march while some lane is still busy, and no longer in
the cycle in which the last lane finishes. The lanes start with the hub's march and run the
same 512-word march with a longer pipeline, so in every run the march ends first, and a
lane's fail bits are final before its done rises, so the last load before it holds the
values that 2.0 takes. A lane that finished before the march would leave the bits cleared,
which no run reaches. This was found by reading; no run was made on the mutant. Not run
here: the release bars and the extra DRC rules.
