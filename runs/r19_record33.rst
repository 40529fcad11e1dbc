R19: record run of release 3.3
==============================

The snapshot case on release 3.2
--------------------------------

``tb/snapshot_reset_tb.sv`` (case snapshot_reset of ``make interface-cases``) commits the
model's code, sends four sweeps so that SWEEPS to ACTIVITY all read nonzero (SWEEPS 4,
CAP_COUNT 1, WINDOW_MAX 0x1a171, ITERATION_MAX 0x1056, ITERATIONS_LAST 24, ACTIVITY 0x200),
and drops rst_n for 3 us k clk cycles after the core's snapshot request rises, for k = 0 to
20. The requests came every 17 to 20 clk cycles. On release 3.2's RTL (commit 5be026f,
before the mend):

::

    ERROR at 1631741.1 ns: k 1, 1.2 us into the reset: SWEEPS 0x0, expected 0x4, CAP_COUNT 0x0,
      expected 0x1, WINDOW_MAX 0x0, expected 0x1a171, ITERATION_MAX 0x0, expected 0x1056,
      ITERATIONS_LAST 0x0, expected 0x18, ACTIVITY 0x55, expected 0x200
    snapshot reset: 5 of 21 trials missed, k 1 2 3 4 20
    FAIL  snapshot_reset

At k = 20 the next request rose on that clk edge, so rst_n fell 1 ns after it. During the
reset ACTIVITY read 0x55 (every lane in phase 1). With the mend (commit 09abd47) every
trial keeps the values through the reset, and they read 0 at most 0.48 us after it:

::

    snapshot reset: 21 trials, values kept through the reset and idle at most 0.48 us after it
    pass  snapshot_reset

The bench reads the values at 1.2 us and 2.6 us into each reset and polls them after it.
Its resets last 3 us, so it shows that no capture happens during a reset, not that the
capture waits for the acknowledge's synchronizer after a reset of the minimum length. A
settle count that enabled the capture from the first edge after the reset would pass it.
The specification's held-register rules give that wait's reason.

The record run
--------------

``make signoff SIGNOFF_RECORD=1`` from a fresh clone of a9c7e66 in a folder beside the
lock, empty HOME, 4 layout threads and 12 sign-off jobs, 51 min 54 s:

::

    signoff-ixr_lane PASS  29 passed; setup_slack_ns=0.39958 hold_slack_ns=0.087689
    signoff-ixr      PASS  30 passed; setup_slack_ns=0.50814 hold_slack_ns=0.1192
    flat-timing      PASS  worst setup 0.338 ns, hold 0.071 ns
    em-top           PASS  worst Metal1 80.7% of the bar, 0 over
    peak-report      PASS  worst summed drop 7.98 mV (42% of 1.6%) u_lane1 VDD, worst EM 80.7% ixr Metal1
    interface-cases  PASS  TAP reset 36.4 us; TAP reset with tck stopped 35.6 us; core values kept
                           through 21 core resets; P = 12 2794 cycles; P = 16 2096 cycles; 0 late output phases
    global-route     PENDING router's total 2 (Metal1 0, Metal2 0, Metal3 0, Metal4 0, Metal5 0,
                           TopMetal1 2), gcell table 2
    hold-cells       PASS  ... ixr 8_route 700 (strip 197, corridor 10, hub 492)
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

Every other project check passed as in release 3.2. The lane was built again from
scratch in the clone and came out as release 3.1's layout (sign-off figures unchanged).

===========================================  ====================  ====================
Figure                                       Release 3.2 (R17)     Release 3.3 (R19)
===========================================  ====================  ====================
Block power at the composed peak             139.67 mW             139.51 mW
Top sign-off setup / hold                    +0.405 / +0.113 ns    +0.508 / +0.119 ns
Flat setup / hold                            +0.197 / +0.071 ns    +0.338 / +0.071 ns
Worst flat setup path                        vid_ready, collector  vid_ready, collector
Link skew, slow / fast                       0.069 / 0.052 ns      0.063 / 0.051 ns
Gated branches, slow / fast                  0.111 / 0.061 ns      0.102 / 0.061 ns
Top hold cells after route                   696                   700
Top synthesized cells (sign-off count)       10,877                10,882
Top registers                                3,586                 3,588
Top's longest own scan chain                 450                   451
Top cell area                                371,491 um2           371,927 um2
EM worst, top                                82.4% (VDD rail, hub) 80.7% (VSS rail, strip)
Top drop, VDD / VSS                          7.87 / 6.60 mV        8.01 / 6.82 mV
Worst summed drop                            7.99 mV               7.98 mV
West tap, largest current                    34.7 mA               34.6 mA
Global route, router / gcell table           2 / 2                 2 / 2
Mutants, top all / control                   96.7% / 75%           96.7% / 75%
===========================================  ====================  ====================

The top's worst EM item is a VSS Metal1 rail in the south strip at (1,411.2, 121.0) um. The
survivors of the top's mutant draw are release 3.2's six; the draw took no mutant in the
monitor's snapshot logic.

R19D: the kit's extra DRC rules
-------------------------------

``make drc-extra SIGNOFF_JOBS=12`` on R19's build ran the 862 rules of the kit's deck on the
top's GDS, with the lanes and SRAMs as black boxes, in 13 min 37 s:

::

    PASS  drc          3 of 3 items passed, 815 s
    ran 862 KLayout rules; markers in .../signoff/ixr_extra/drc
    drc_violations 0

R20: the release run
--------------------

``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of 9f6fef5 (release 3.3) in a folder
beside the lock, empty HOME, 4 layout threads and 12 sign-off jobs, 58 min 10 s, with a
local CI run beside it:

::

    signoff-ixr_lane PASS  30 passed; setup_slack_ns=0.39958 hold_slack_ns=0.087689
    signoff-ixr      PASS  31 passed; setup_slack_ns=0.50814 hold_slack_ns=0.1192
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

The lock and record checks passed at both levels (37 of 37 and 38 of 38 figures within
their tolerance of R19's), and every summary line of R19 came out the same apart from the
check counts.

Beside it, ``.ci/run`` from another fresh clone of 9f6fef5, with an empty HOME and
SIGNOFF_CORES=4, passed (exit 0) in 78 min 9 s; make interface-cases there ran
snapshot_reset with the same 21 trials.

Not run
-------

- The lane's extra DRC rules. The lane was rebuilt in R19: its DEF is byte for byte R17's,
  and its GDS differs from R17's only in the BGNLIB and BGNSTR time stamps (228 of
  3,428,330 records, compared record by record), so run R15D stands for it.
