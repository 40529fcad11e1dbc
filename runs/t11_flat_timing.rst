T11 to T13: flat timing against the lanes' views
================================================

Both levels passed sign-off in runs LB3 and T7, the top timed by the lanes' Liberty views.
Timed flat on the same runs' parasitics (`make flat-timing`, commit 26ed179), hold missed
at the fast corner in both modes, while the top's own run passed hold at +0.134 ns.

Failing paths
-------------

Every path near the miss starts at a scan input of the top and ends on the first flop of a
chain, four of them in lane 0. The worst one, in both modes:

======================  ===============================================================
Start                   ``scan_in[14]``, input port timed against clk (``-min 0.0``)
Top part                ``input6758`` (sg13g2_buf_2), 0.063 ns with its wire
Lane part               ``u_lane0/scan_in[4]``, ``input4946`` (sg13g2_dlygate4sd1_1),
                        0.169 ns with its wires
End                     ``u_lane0/u_engine.acc_i[8][20]$_DFF_P_/SCD``, clk
Slack                   -0.024 ns flat, +0.141 ns with the lane's view
======================  ===============================================================

The others were ``scan_in[16]`` to ``u_lane0/u_engine.result_i[7][20]`` (+0.003),
``scan_in[18]`` to ``u_lane0/refill_data[41]`` (+0.035), ``scan_in[13]`` to
``u_lane0/u_output.entries[14][17]`` (+0.042) and ``scan_in[0]`` to the hub's
``u_mbist.fail[4]`` (+0.046). No path between the hub and a lane was among the 30 worst,
which all had more than +0.08 ns.

Cause
-----

Of the 0.165 ns between the flat slack and the view's, all but 0.003 ns of the top's wire
came from two places:

- 0.134 ns from the port budget's reference. The SDC counts the input's ``-min`` delay from
  the register nearest the mean clock arrival. Flat, that mean takes in the lanes' 17,508
  registers and the reference was a lane 2 register, clocked at 1.213 ns (early). With the
  lanes as blocks, the top's timer sees only the hub's 3,427 registers and took
  ``u_detect.history_read[84]`` at 1.347 ns. The lanes stood ahead of the hub: mean
  arrivals at the fast corner were 1.404, 1.404, 1.328 and 1.259 ns for lanes 0 to 3
  against 1.435 ns for the hub. The top's repair kept its 0.1 ns of hold margin against its
  own reference, so the flat reference took more than that away.
- 0.028 ns from the lane's view. Its hold check at ``scan_in[4]`` was 0.322 ns where the
  flat path needs 0.350. The flow's estimates and extraction read Via1 to Via4 at 2 ohms
  and the top vias at 0.4 and 0.22, because the platform's RC script writes those figures
  into the database, while the technology LEF and sign-off have 20, 4 and 2.2. A fast view
  written from sign-off's own SPEF gave 0.343 ns. At the top the same error put lane 0's
  clock pin at 0.732 ns in the flow's report and at 0.907 ns on sign-off's parasitics.
  Every view also read the nominal SPEF, where sign-off takes the capacitance 12% up at
  the slow corner and 12% down at the fast one.

The views were already written one corner a session from an SDC without the driving
cells (``SDC_NO_DRIVING_CELL``), so neither of those traps played a part.

Fix
---

- Estimates and extraction in both levels' flows take the cut resistances from the
  technology LEF (``flow/common/vias.tcl``).
- Each view reads the SPEF of its corner, scaled as sign-off scales it
  (``flow/common/corner_spef.tcl``).
- The top's back end keeps 0.2 ns more hold at every input that a sign-off mode times
  (``flow/top/margins.tcl``; the SDC takes it off the ``-min`` delay). scan_en keeps its
  plain budget, since both modes hold it.
- The top's tree is built with a skew bound of 0.15 ns, as the lane's is. The lanes' clock
  pins then arrive within 0.07 ns of each other at the fast corner, against 0.11 ns before.

The first try (run T11) also padded scan_en. The repair then delayed its tree into the
lanes until setup at the slow corner missed by 0.91 ns on ``u_lane2/scan_en`` in the flow's
free mode, and the run was stopped at global route.

Result
------

Runs LB11 and T13 were made by ``make signoff SIGNOFF_RECORD=1`` at commit df8a1bd, after
runs LB10 and T12 at commit 9a65a6a.

Flat timing now passes in both modes at both corners (``make flat-timing`` on the runs'
own parasitics)::

    slow  func  PASS  setup   0.309 ns (TNS    0.000)  hold   0.319 ns (TNS    0.000)  unannotated drivers 13
    slow  shift PASS  setup   8.757 ns (TNS    0.000)  hold   0.319 ns (TNS    0.000)  unannotated drivers 13
    fast  func  PASS  setup   2.743 ns (TNS    0.000)  hold   0.088 ns (TNS    0.000)  unannotated drivers 13
    fast  shift PASS  setup   9.355 ns (TNS    0.000)  hold   0.088 ns (TNS    0.000)  unannotated drivers 13

The worst hold path is now inside the lanes (``refill_address[6]`` into
``u_reconstructed.u_macro``, +0.088 ns in every lane, +0.103 ns in the lane's own run). The
scan input that missed has +0.363 ns flat and +0.432 ns with the new view; the 0.069 ns
between them is the difference of the two references alone. The worst flat scan input
path is +0.274 ns.

Clock skew between the hub's link registers and each lane's port registers, capture less
launch, by the registers' mean arrival, with the range over all pairs:

========  ============  ====================  ====================  ====================  ====================
Lane      Direction     fast, T7              fast, T13             slow, T7              slow, T13
========  ============  ====================  ====================  ====================  ====================
u_lane0   hub to lane   +0.021                -0.069 (-0.09/-0.05)  -0.042                -0.208 (-0.24/-0.17)
u_lane0   lane to hub   -0.021                +0.052 (+0.02/+0.10)  +0.039                +0.177 (+0.10/+0.26)
u_lane1   hub to lane   +0.021                -0.079 (-0.10/-0.05)  -0.074                -0.213 (-0.28/-0.15)
u_lane1   lane to hub   +0.019                +0.074 (+0.05/+0.10)  +0.084                +0.208 (+0.14/+0.27)
u_lane2   hub to lane   -0.038                -0.109 (-0.12/-0.09)  -0.191                -0.211 (-0.23/-0.16)
u_lane2   lane to hub   +0.053                +0.109 (+0.09/+0.13)  +0.169                +0.214 (+0.17/+0.24)
u_lane3   hub to lane   -0.105                -0.070 (-0.08/-0.05)  -0.350                -0.124 (-0.14/-0.07)
u_lane3   lane to hub   +0.113                +0.068 (+0.04/+0.09)  +0.333                +0.121 (+0.06/+0.16)
========  ============  ====================  ====================  ====================  ====================

The bound tree keeps the four lanes within 0.04 ns of each other at the fast corner and
0.09 ns at the slow one, where lane 3 stood 0.31 ns apart from lane 0 before. All four lanes
now come early to the hub's link registers, by 0.07 to 0.11 ns at the fast corner.

====================================  ================  ================
Figure                                T7, LB3           T13, LB11
====================================  ================  ================
Flat setup, slow (ns)                 +0.654            +0.309
Flat hold, fast (ns)                  -0.024            +0.088
Top sign-off setup / hold (ns)        +0.673 / +0.134   +0.439 / +0.150
Lane sign-off setup / hold (ns)       +1.031 / +0.094   +1.065 / +0.103
Top hold buffers, route stage         827               735
Top power, IR drop                    149.2 mW, 0.80%   149.4 mW, 0.79%
Top global route, total congestion    1,338             886
====================================  ================  ================

The T7 figure of congestion is read by the same line of the global router's log in the
copied T7 build; the runs table gives 1,526 for T6 and T7.

The top lost 0.23 ns of setup in its own run. Its worst path is now in the detector
(``u_detect.merge_step[1]`` to ``u_detect.run_end[79]``, +0.439 ns), while the history
SRAMs' read paths, worst in run T7, have +0.70 ns. Flat timing reads the same detector
path at +0.309 ns.

Run T12 failed electrical: five hold buffers that the route stage put on the sample wires
drove up to 320 fF of 300 at the slow corner, because that repair read nominal
capacitance. The route stage now reads each corner's SPEF and repairs capacitance again
after hold.

The top's run still fails ``goals``: the locked goal ``bench_sample_latency_cycles`` has
no figure, since the testbench does not measure it yet. The EM check of the top
(``make em EM_LEVEL=top``) finds 10 Metal1 rail segments over the bar, worst 123%, against
28 and 153% in run T7.

Unchecked
---------

- The input hold margin is a fixed 0.2 ns, set from run T7's gap of 0.134 ns. The skew
  table above shows the gap that the next layout leaves; the flow does not measure it.
- The hub's link registers stand later than the lanes' port registers (see the skew
  table), so hub-to-lane hold and lane-to-hub setup rely on the repair, not on the tree.
- Flat timing runs in the place-and-route tool's timer. It reads the detector path above
  0.13 ns worse than the top's own run does on the same parasitics, which was not
  explained here; no second timer was run on the flat design.
- The lock check was not applicable in these runs, because that work tree had no copy of
  the locked limits beside it.
