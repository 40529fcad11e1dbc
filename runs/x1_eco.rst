ECO of release 1.1 on the routed top
====================================

The history restart of release 1.1 was brought into the routed top of release 1.0 as make
rebuilds it (``build/ixr/8_route.odb``, the same final DEF as runs R1 and R2). The patch in
eco/ was applied to a copy, the copy was synthesized, and flow/top/eco.tcl copied the two new
registers' input cones into the database. Every run below started from the same 1.0
database and the same patched netlist, at four threads.

What the stage adds
-------------------

``flow/top/eco_cones.py`` found two registers in the patched netlist that the 1.0 netlist
lacks, ``u_dispatch.code_real_last`` and ``u_dispatch.restart_mark``, and 34 gates in
their input cones, reading 70 nets of the routed top (64 code bits, the dispatcher's state,
rx_taken_q and rx_sof_q, the detector's state). The stage adds to these a nor2 for the
detector's idle flag and an a21o that joins the mark to the end-of-BIST restart register,
whose two functional loads in the detector (``_23189_/B1``, ``_23185_/B``) move behind
it. Every clock leaf of the tree drove its limit of eight registers, so the two registers
got a leaf buffer of their own (``eco_clock_leaf``, sg13g2_buf_4) on the net above the leaf
of the dispatcher's state register. They were appended to the clk chain of scan_out[4]
(450 to 452 flops), whose output buffer lies nearest the dispatcher.

Runs
----

=====  =======================================  =====  ==========  =========  ===========
Run    Placement and routing                    Cells  Nets moved  Rerouted   Verdict
=====  =======================================  =====  ==========  =========  ===========
X1     each cell at the mean of its nets' cells  39     22          138        goal missed
X2     the dispatcher side gathered in the       39     30          144 (DEF)  not taken
       nearby 40 x 22.7 um window with most fill
X3     as X1, untouched nets give way last       39     11          125        SIGNOFF FAIL
                                                                               (record only)
=====  =======================================  =====  ==========  =========  ===========

Cells is the sign-off command's cells_added. Nets moved counts the 1.0 nets whose wires
changed although the ECO did not touch them (a comparison of the two DEF files).
Rerouted is the command's nets_rerouted (for X2 the same count from the DEF files), against the goal of 130 that the plan set before
the first sign-off run.

- X1. The router met 55 violations in its first pass and cleared them by moving 22
  neighbouring nets, mostly around the zero detector's nor4 gates among the code
  registers. ``signoff run signoff/ixr_eco.toml --only frozen,goals`` passed the frozen
  table (cells_removed, cells_resized and cells_moved 0) but gave nets_rerouted 138, over
  the goal.
- X2. Gathering the 34 dispatcher-side cells in the emptiest window nearby gave 90 first-pass
  violations and moved 30 nets, since the empty rows carry the most low-metal wire. It was
  not kept.
- X3. The detailed route names every untouched net as the first to route and the last to
  give way (its -first_nets list). The first pass had 52 violations, and 11 neighbours
  moved. The whole sign-off run passed every check except record, which had no row for the
  new configuration yet.

Run X3 in detail
----------------

Whole run on the working tree of commit 8c250eb (``signoff run signoff/ixr_eco.toml -j 10``, 16 min)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        48 of 48 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        10 of 10 items passed
    ERROR record       runs/signoff.csv has no row for ixr_eco: run once with --record, and commit it
    figures: ... power_mw=149.07 ... setup_slack_ns=0.78131 hold_slack_ns=0.14602 ...
    cells_added=39 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=125

Before and after, against the 1.0 top of run R2:

=====================  ==============  ==============
Figure                 1.0 (run R2)    ECO (run X3)
=====================  ==============  ==============
Setup slack            +0.784 ns       +0.781 ns
Hold slack             +0.146 ns       +0.146 ns
Power                  149.04 mW       149.07 mW
Logic cells added      n/a             39
1.0 cells changed      n/a             0
Nets rerouted          n/a             125
Flat timing            +0.467 / +0.058 +0.467 / +0.058 ns
Worst EM (top)         96.9%           96.9%
Worst summed drop      9.61 mV         9.61 mV
Top clk chain 4        450 flops       452 flops
=====================  ==============  ==============

The new logic's own paths (``build/ixr_eco/eco_paths.rpt``, the flow's extraction) have
at least 2.66 ns of setup into the new registers (from code_lo[2]) and 7.06 ns from them,
and at least 0.16 ns of hold at the fast corner (restart_mark to scan_out[4] in shift).
The mark reaches the detector's history count with 6.03 ns of setup and 0.28 ns of hold.
The flow's worst figures of the whole top did not move (setup +0.777 ns, hold +0.138 ns in
``route_timing.rpt``, as for 1.0).

Around the hub, the ECO's incremental global route left no gcell over capacity on any layer
(``eco_overflow.rpt`` from ``eco_gcells.csv``). Its table is read from the router's state
after the incremental route of the changed nets and is not the table of a full global
route, so it says nothing about the 1.0 route's own overflow of 337 tracks, which stays as
it was. The picture of the changed area is doc/images/ixr_eco.png, with the new cells in red:
the dispatcher-side cells sit in the strip under lane 0 and at the west end of the hub, the
idle nor2 gates beside the detector's state registers.

The project's checks on the changed top (same build, own commands from scripts/checks.mk)
all passed: flat timing +0.467 / +0.058 ns in both modes at both corners, EM worst 77.5%
(lane, Metal1) and 96.9% (top, TopMetal1), peak report worst summed drop 9.61 mV,
scan shift through all 46 chains, BIST good and both planted faults, the four-state reset
check and the floorplan check.

Unannotated drivers of flat timing
----------------------------------

Flat timing reports 13 unannotated drivers in every run. Its list
(``build/checks/flat_timing/*_unannotated.txt``, written since this run) names them:

- hburst[0..2], hmastlock, hprot[0..3] and htrans[0]: AHB inputs that the slave does not
  read (listed as unread inputs in the sign-off configuration). Their ports have no load,
  so no wire and no parasitics.
- u_lane0..3/rebuffer1/X: in the routed lane a buffer of the timing repair drives net1,
  which has no load left. The lane's DEF gives the net no wire, so its SPEF has no
  parasitics for it. The buffer is part of the frozen lane of release 1.0 and stays.

None of them drives a timed path.

Left as it is
-------------

- The cone copied from the patched netlist already holds a nor2 of the detector's state
  registers (``eco_14240_``, for the mark store's clear), and the join adds a second one
  (``eco_detect_idle``) that computes the same idle flag. One of them is redundant. It was
  noticed after the release runs and left, since removing it means a new ECO and sign-off.
- The patched dispatcher's assertion that a sweep never starts while the mark of the sweep
  before is still held (``mark_check``) passed in every run here. It was later seen to fire
  on a mark store without its clear branch (run A1, ``runs/a1_assertions.rst``). A mutant on
  the detector's side did not raise it in the five runs tried there.
