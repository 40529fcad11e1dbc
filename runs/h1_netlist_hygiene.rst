H1: drivers without load, and the lane's strap-free bands
=========================================================

Release 2.0 should leave no cell output or input port driving a net without a load, apart
from inputs that the design does not read. Release 1.1 broke that in every lane: a buffer
of the timing repair, ``rebuffer1``, drove ``net1`` and nothing else, and flat timing listed
it among its unannotated drivers (ECO record of release 1.1, section "Unannotated drivers of
flat timing"). We traced that buffer to its cause, removed the cause and added a check to
the report stages of both levels. The same branch extends the floorplan check to both
strap-free TopMetal1 bands of the lane.

Cause
-----

The RTL ties the nine scan outputs low until the chains are stitched. Synthesis gives each
port its own buffer, all nine fed by one tie cell. The timing-driven global placement runs
a repair of its own and keeps it, and it saw the tie net one over the fanout limit of 8.
It moved two of the port buffers behind a new buffer. The scan stitch after placement drops
each port's driver and hands the port to the chain's last flop, so the two port buffers went
and the new buffer stayed with no load, through every later stage to the routed netlist.
The tie net of the placed lane, traced in a session of the placement script at the branch
point (c162db8)::

    before placement  _15634_: tie _31067_ L_LO, port buffers _31069_ .. _31077_ (9)
    after placement   _15634_: tie _31067_ L_LO, 7 port buffers, rebuffer1 A
    after the stitch  _15634_: tie _31067_ L_LO, rebuffer1 A      (net1: rebuffer1 X alone)

Fix
---

The lane's placement script now removes the scan outputs' tie-offs ahead of the timing-driven
placement. It walks back from each scan output through buffers to the tie and fails on any
other driver. The repair never sees the tie net, and the stitch finds the ports open. The
top's own ten scan outputs each have a tie cell of their own, so its repair has nothing to
split there, and its script is unchanged.

The check ends the report script of each level, so the clock tree, global route and route
stages fail on any driver without a load. An antenna diode counts as no load. The top allows
exactly nine inputs, each with its reason: hburst[2:0], hprot[3:0] and hmastlock, which the
AHB slave ignores, and htrans[0], since the slave decides a transfer on htrans[1] alone
(interface notes, section "AHB-Lite slave"). An allowance for a driver that has a load also
fails.

Results
-------

The lane was built from RTL at the branch point and again with the fix, at 4 threads. The
branch point's lane was rebuilt in a second folder and gave the same DEF. Slack of the
sign-off command is from ``--only slack,electrical``, which passed 39 of 39 and 19 of 19
items in both runs.

=====================================  ===================  ===================
Routed lane                            c162db8 (before)     b13a7e5 (after)
=====================================  ===================  ===================
Drivers, without load                  25,991, 1            26,595, 0
Setup slow, flow / sign-off (ns)       +0.378 / +0.671      +0.410 / +0.489
Hold fast, flow / sign-off (ns)        +0.097 / +0.079      +0.054 / +0.043
Cells (no fill), area                  25,801, 53%          26,405, 54%
Slow view's minimum period (ns)        8.294                8.381
=====================================  ===================  ===================

The check's lines on the lane after the fix (``cts_loads.rpt``, ``grt_loads.rpt``,
``route_loads.rpt``)::

    loads: 25650 drivers, 0 without load, 0 of them allowed, 0 failed
    loads: 26595 drivers, 0 without load, 0 of them allowed, 0 failed
    loads: 26595 drivers, 0 without load, 0 of them allowed, 0 failed

The placed netlist of the fixed lane is equivalent to the RTL (``make equiv-lane``, verdict
EQUIVALENT). The netlist change moves the whole placement. The setup repair of the clock tree stage
then inserted 1,527 buffers and removed 1,348, against 97 and 176 before, and the routed
lane holds 604 more cells. Sign-off setup slack fell by 0.18 ns and hold by 0.036 ns, and
the routed slow view asks 0.087 ns more of the top's clock. All of them still pass, the
view's period 0.31 ns inside the top's 8.695 ns.

``make loads-planted`` runs the check on the lane's routed database three times in one
session. It passes as built, fails with an allowance for a loaded port (scan_en), and fails
with a buffer planted on the first scan flop's output::

    loads: 26595 drivers, 0 without load, 0 of them allowed, 0 failed
    loads: 26595 drivers, 0 without load, 0 of them allowed, 1 failed
    loads: 26596 drivers, 1 without load, 0 of them allowed, 1 failed
    planted buffer on beyond_reg: failed as it must (1 drivers without load or stale entries,
      listed in build/checks/loads/planted.rpt), 1 line names it

The top
-------

The top's clock tree stage now fails on this branch. Its tree builder leaves leaf buffers
with no sink, two at the branch point and one with the fixed lane::

    c162db8, routed top  loads: 21906 drivers, 11 without load, 9 of them allowed, 2 failed
                         clkbuf_leaf_354_clk_root8379/X, clkbuf_leaf_355_clk_root8379/X
    b13a7e5, clock tree  loads: 20949 drivers, 10 without load, 9 of them allowed, 1 failed
                         clkbuf_leaf_291_clk_root8388/X

Exactly the nine allowed inputs stand without load at both commits. The empty leaves come
from the tree builder itself (the check after ``clock_tree_synthesis`` already lists them)
and must be removed in the top's clock tree script, after the tree is built. Until then the
top does not build past its clock tree on this branch.

Strap-free bands
----------------

The floorplan check now reads both bands from the lane's band file and holds every TopMetal1
strap and pin shape of the lane out of each. On the placed and the routed lane of this
branch the east band holds, and the west band does not::

    FAIL  keepout/band_west: 2 TopMetal1 shapes in 48.80 to 327.20 um: VSS at x 325.20, pin VSS at x 325.20
    pass  keepout/band_east: 0 TopMetal1 shapes in 1250.24 to 1650.24 um

The grid script's strap offsets place a strap's centre, not its edge, so the first pair
after the west band starts 2 um inside it (VSS, 325.2 to 329.2 um). The first pair west of the band
ends at 43.8 um, 5 um short of it. The grid script is to be corrected. Until then
``make check-floorplan`` fails on this item. Tests put a strap into each band and a pin
into the east one, set a strap on each band's edge and one unit past it, and drop the file,
a band or the option.

Not checked
-----------

- Flat timing was not run after the fix, because the top stops at its clock tree. Its count
  of unannotated drivers is therefore not measured on this branch.
- The whole sign-off of the lane (gatesim, record and the rest) was not run on the changed
  lane.
- The check reads each stage's database, not ``final.v``, which the route stage writes from
  the same database just before it.
