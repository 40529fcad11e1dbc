T20: gated trees first in the lane, and timing modes in the back end
======================================================================

Release 2.1 puts a clock gate on every link FIFO entry, 8 in each lane's down FIFO and 32
in the hub's receivers, beside the lane's 7 older gates. The top already built the trees
behind its gates ahead of the root's tree. The lane now does the same, and the tree and
global route stages of both levels time func and shift apart, as sign-off does, in place of
one merged timing with scan_en and test_mode free. All builds ran at 4 layout threads from
d923bdd with the 2.1 RTL.

Lane clock tree
---------------

The lane's tree stage collects the nets driven by the gates' GCLK pins and builds their
trees in a first call, then the root's tree on the clk net. The procedure that lists the
nets is shared with the top. Each gate's branch below is the mean arrival of its registers
less that of the lane's ungated registers, on the route stage's extraction.

========================  ===============  ===============
Routed lane               Stock tree       Gated first
========================  ===============  ===============
Worst branch, fast (ns)   +0.022           -0.014
Worst branch, slow (ns)   -0.040           -0.061
Tree latency (ps)         1452 to 1563     1541 to 1655
Hold cells                2251             2533
========================  ===============  ===============

The stock call already balanced the gated branches within the 0.15 ns bar, since the
tree builder balances branches behind gates against the rest. Built first, the gates' own
trees (2 to 19 ps of skew each) leave the fast corner better and the slow one a little
worse, and the root's tree comes out 0.09 ns longer.

Timing modes
------------

The router holds several modes in one session. ``read_sdc -mode func`` takes over the
scenes of the two corners (slow, fast), and ``define_scene shift_slow -mode shift`` with
the same libraries adds scenes for shift. On a two-flop case with a hold miss that only
shift's constraints make, ``repair_timing -hold`` padded that path, and
``repair_timing -setup`` worked on a setup miss that only shift had. Setup repair thus
takes every mode that is loaded, so shift is added after the setup repair, and hold is
then repaired in both. A scene defined after the estimates has no wire parasitics until
``estimate_parasitics`` runs again, which the stages do. The SDC takes the mode from the
same variable that sign-off sets.

Figures of the routed lane, in one session for each corner and mode on the route stage's
extraction. The merged timing is the SDC read without a mode, as placement, the route stage
and the timing views still read it.

=========================================  ==========  ===========  ============
Routed lane                                Stock tree  Gated first  Gated first,
                                                                    modes
=========================================  ==========  ===========  ============
Setup, func, slow (ns)                     0.162       0.226        0.643
Hold, func, fast (ns)                      0.060       0.076        0.081
Hold, shift, fast / slow (ns)              0.060 /     0.076 /      0.081 /
                                           0.314       0.309        0.263
scan_en setup, merged, slow (ns)           +0.354      +0.010       -2.146
scan_en hold, merged, fast (ns)            0.183       0.158        0.124
Setup at the tree stage, slow (ns)         0.084       -0.160       0.698
Hold cells inserted, tree / global route   740 / 1506  1281 / 1249  1294 / 1191
Setup repair at the tree, in / out         857 / 744   642 / 536    635 / 1473
=========================================  ==========  ===========  ============

The sign-off command's timing of the third lane (``--only timing``) read setup 0.724 ns
in func at slow, and hold 0.096 ns at fast in both func and shift, so the flow's figures
lie 0.08 and 0.015 ns under sign-off's.

With func timed alone, the worst setup endpoints of the merged timing, the SE and SCE pins
behind scan_en, leave the repair. The tree stage's setup repair then took out 1,473
buffers, 1,258 of them from the scan_en buffer tree, which no longer serves a timed path.
That tree had 1,766 buffers after placement and 850 after the tree stage, against 1,966 in
the stock build. The tree stage's own figure is that of the merged timing in the first two
builds and of func in the third. scan_en is held in both modes, in the flow as at
sign-off, and is not timed. In the merged timing it misses by 2.15 ns, the route stage's
report reads setup -2.049 ns (TNS -2,133 ns) at slow, and the lane's slow view asks 2.42
to 2.92 ns of setup at scan_en, against 0.02 to 0.53 ns before. Hold cells fell by 45
only, since the scan paths into SCD are timed in func too.

Top
---

The top's tree and global route stages time the same two modes. On the new lane the top
built to GDS, with setup at slow 0.979 ns after the tree and 0.992 ns after global route.
Hold at fast was 0.100 ns in both modes after the tree, and 0.087 ns in func and 0.100 ns
in shift after global route. The base top at d923bdd stopped after its tree stage on a
loadless ``rebuffer7780`` left by the setup repair, so there is no top of the merged
timing to compare with. The new stages built the top on the stock lane too (below). Hold
cells by region (``make hold-cells``):

====================  ====  =====  ========  ====  =========
Top database          All   Strip  Corridor  Hub   Elsewhere
====================  ====  =====  ========  ====  =========
6_cts.odb             742   79     0         663   0
7_grt.odb             941   160    0         764   17
8_route.odb           1842  364    6         1455  17
====================  ====  =====  ========  ====  =========

The route stage, still on the merged timing, reads setup -1.709 ns at slow on
``scan_en`` into ``u_lane3``, from the lane view's larger scan_en setup.

Flat timing
-----------

The flat report now takes the gated branches of the hub and of every lane instance, each
gate against the ungated registers of its clock in its own instance, at both corners. There
is no sign-off extraction of this build, so the report ran on placement estimates of both
levels, and once more on the route stage's extraction of both levels, linked in under the
names of the sign-off files (the report then calls it sign-off extraction). On the
route stage's extraction::

    flat timing: slow  link skew pass, worst 0.044 ns of 0.10
    flat timing: slow  gated branches pass, worst 0.065 ns of 0.15 over 98 gates
    flat timing: fast  link skew pass, worst 0.030 ns of 0.10
    flat timing: fast  gated branches pass, worst 0.029 ns of 0.15 over 98 gates

With ``FLAT_GATED_BAR=0.02`` both corners fail (``worst 0.069 ns of 0.02``, ``worst 0.043
ns of 0.02``, on estimates). On the estimates the link skew fails at both corners::

    flat timing: slow  link skew FAIL, worst 0.131 ns of 0.10
    flat timing: fast  link skew FAIL, worst 0.122 ns of 0.10

There lanes 2 and 3 capture 0.11 ns after the hub launches. The route stage's lane
latency step, on its own extraction, put every lane's lead within -0.022 to +0.032 ns, and
the flat report agrees on that extraction. As in run P7, the estimates put the clock nets'
load wrong, so the estimated figure is not taken as a miss of the layout, but only
sign-off's extraction can settle it.

For comparison, the top was built once more with the same stages on the lane of the stock
tree and merged timing. On the route stage's extraction:

=================================  ===============  ===============
Flat, route stage's extraction     Stock lane       Lane of T20
=================================  ===============  ===============
Link skew, slow / fast (ns)        0.089 / 0.056    0.044 / 0.030
Gated branches, slow / fast (ns)   0.092 / 0.030    0.065 / 0.029
Setup, func, slow (ns)             0.162            0.643
Hold, func and shift, fast (ns)    0.060            0.081
Top hold cells, tree /             562 / 741 /      742 / 941 /
global route / route               1599             1842
=================================  ===============  ===============

Release 2.0 repair cells
------------------------

From the stage logs and databases of release 2.0. Setup cells are those that
``repair_timing -setup`` inserted and removed at the stage, and ``rebuffer`` cells are those
standing in the database. Hold cells are those inserted at the stage and those standing.

=====  ==========  ==========  ========  ========  ===========  ===========
Level  Stage       Setup in    Setup     rebuffer  Hold         Hold cells
                               out       cells     inserted     standing
=====  ==========  ==========  ========  ========  ===========  ===========
Lane   placement   2072        2270      4592      2            2
Lane   tree        1730        2502      4676      611          613
Lane   global      17          57        4702      1138         1755
Lane   route       0           0         4702      0            1755
Top    placement   0           0         3294      6            6
Top    tree        648         1148      3134      288          294
Top    global      0           0         3134      91           385
Top    route       0           0         3134      525          910
=====  ==========  ==========  ========  ========  ===========  ===========

The top's 3,294 ``rebuffer`` cells at placement came from timing-driven global placement.
By region, the top's standing hold cells were 70, 105 and 283 in the strip under lane 0
(69, 103 and 230 at its east end), 1, 3 and 7 in the corridor, and 223, 277 and 620 in the
hub, after the tree, global route and route stages.

Open
----

- Placement, the route stage and the timing views still read the merged timing. The route
  stage's hold repair and reports should take func and shift as the earlier stages do, and
  the views should be written in func, or the lane's scan_en setup reaches the top's merged
  placement (run T14).
- The stage stamps do not list the two new shared scripts, so a change to them alone
  does not rebuild a stage.
- On placement estimates the link skew misses the 0.10 ns bar at both corners. It passes
  on the route stage's extraction.
- No sign-off run but the lane's timing of the third build, and no flat timing on sign-off
  parasitics.
