Release 1.1: record and release runs
====================================

Release 1.1 is the release 1.0 top with the ECO of the history restart, and the lane of 1.0
unchanged. Both runs below were made with ``make signoff`` from a fresh clone, with
``build/`` empty, at four layout threads and twelve sign-off jobs. make rebuilt the lane, the
1.0 top and the ECO, wrote the views, ran the sign-off command whole on the lane
(``signoff/ixr_lane.toml``) and on the changed top (``signoff/ixr_eco.toml``), and then the
project's checks on the changed top.

Run R3a, a rehearsal at commit 1744a4c (the patch without its test), gave the same summary
as R3 in 41 minutes. The record run R3 (commit 8f60a5b, ``SIGNOFF_RECORD=1``) wrote
``runs/signoff.csv``, which commit c6a5abc took in. The release run R4 ran on that commit
with ``SIGNOFF_RELEASE=1``.

The 1.0 top that make rebuilt (``build/ixr/final.def``) is the same file in every run of this
session, and the changed top (``build/ixr_eco/final.def``) is the same in R3 as in run X3.

Run R3
------

Summary of ``make signoff SIGNOFF_RECORD=1`` (54 minutes, with a CI check running beside it)::

    build-lane       PASS  setup slow 0.391; hold slow 0.217; setup fast 1.176; hold fast 0.088;
    build-top        PASS  setup slow 0.777; hold slow 0.420; setup fast 2.776; hold fast 0.138;
    build-eco        PASS  setup slow 0.777; hold slow 0.420; setup fast 2.774; hold fast 0.138;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  29 passed; setup_slack_ns=0.73757 hold_slack_ns=0.07102
    signoff-ixr_eco  PASS  31 passed; setup_slack_ns=0.78131 hold_slack_ns=0.14602
    flat-timing      PASS  worst setup 0.467 ns, hold 0.058 ns
    em-lane          PASS  worst Metal1 77.5% of the bar, 0 over
    em-top           PASS  worst TopMetal1 96.9% of the bar, 0 over
    peak-report      PASS  worst summed drop 9.61 mV (50% of 1.6%) u_lane1 VDD, worst EM 96.9% ixr TopMetal1
    scan-sim         PASS  9 chains, 1024 shift cycles;46 chains, 1024 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    check-floorplan  PASS  53.8% of 1.724 mm2;40.1% of the top's own core, 1.775 mm2 (no target)
    make signoff: SIGNED OFF

The changed top's run, with the record not applicable while it is written::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        10 of 10 items passed
    N/A   record       36 figures were written
    cells_added=39 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=125
    SIGNOFF PASS ixr_eco: 31 passed; not applicable: rebuilt, faults, record

The bench and gatesim checks ran the twelve testbench runs of the patched copy, with
history_restart, on the RTL and on the changed top's final netlist. In gatesim
history_restart passed from each of the four start states, with the same detection
sequence as run B5::

    detection on for each sweep, from ACTIVITY: 00000011111111111110001110001110001100011100011100011100011
    allowed outcomes: 2 fit ACTIVITY, 1 of them fit vid

Coverage of the changed top's bench is 99.6% of lines and 96.9% of branches, with 28 of 30
mutants and 16 of 20 control mutants caught; the lane's is 99.7%, 99.0%, 29 of 30 and 16 of
20. Power of the changed top at its peak window is 149.07 mW, against 149.04 mW for 1.0.

Run R4
------

Summary of ``make signoff SIGNOFF_RELEASE=1`` at commit c6a5abc (44 minutes)::

    signoff-ixr_lane PASS  30 passed; setup_slack_ns=0.73757 hold_slack_ns=0.07102
    signoff-ixr_eco  PASS  32 passed; setup_slack_ns=0.78131 hold_slack_ns=0.14602
    flat-timing      PASS  worst setup 0.467 ns, hold 0.058 ns
    em-lane          PASS  worst Metal1 77.5% of the bar, 0 over
    em-top           PASS  worst TopMetal1 96.9% of the bar, 0 over
    peak-report      PASS  worst summed drop 9.61 mV (50% of 1.6%) u_lane1 VDD, worst EM 96.9% ixr TopMetal1
    scan-sim         PASS  9 chains, 1024 shift cycles;46 chains, 1024 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    check-floorplan  PASS  53.8% of 1.724 mm2;40.1% of the top's own core, 1.775 mm2 (no target)
    make signoff: SIGNED OFF

The changed top's run at the release bars::

    PASS  record       38 of 38 items passed
    SIGNOFF PASS ixr_eco: 32 passed; not applicable: rebuilt, faults

The build lines (layout stages, views) were those of R3 to the last figure.

Not run
-------

- The top's DRC with the kit's extra rules was not run in R3 or R4. It ran afterwards on the
  GDS of R4 (run R4D below).
- The 1.0 top's own configuration (``signoff/ixr.toml``) is not run by ``make signoff`` any
  more. Its record rows in ``runs/signoff.csv`` stay those of release 1.0, and its bench
  figures changed with the testbench of 1.1 (slow_source), so its record check would now
  fail on them.

Runs on the release GDS
-----------------------

Run R4D is ``make drc-extra`` in the clone of R4 (commit c6a5abc), which runs the sign-off
command's DRC on the changed top with the kit's extra rules turned on, at four cores::

    PASS  drc          3 of 3 items passed, 779 s
      deck: ran 862 KLayout rules
      note: black boxes, not checked inside: ixr_lane (passed in .../ixr_lane/report.json)

The lane is checked with the extra rules in its own sign-off runs, so the top's run leaves it
as a black box, as in R1D.

Run R4A is the kit's antenna deck with its diode credit taken out, on the final GDS of the
lane and of the changed top from R4. A net with a diode larger than 0.16 um2 passes, and every
other net is held to the ratio without a diode. It was run because the sign-off command's
antenna check works from the database, where the lane abstracts carry no antenna values, so
a gate inside a lane behind a top-level wire is judged only in the GDS. Both GDS gave no markers (5 minutes for the lane and 10 for the top, one
core each). The same deck, on a hand-drawn cell with an ``sg13g2_inv_1`` whose input meets a
1,400 um2 Metal1 plate, gave 14 markers (``Ant.b`` on every metal from Metal1 to TopMetal2),
so the deck does fire on such a net. This run is not part of ``make signoff``.

