N1 to N3: the top laid out with the snapshot mend
=================================================

The monitor's mend adds a 2-bit count and its logic to the hub (top synthesis 10,366 logic
cells with 3,588 registers, two more than release 3.2, and 514 buffers). The lane was kept. Each run built the top from
synthesis to the routed database at 4 threads in about 2.5 minutes, on a copy of release
3.2's build, and was judged at the route stage's full global route of the repaired netlist.

N1: release 3.2's flow
----------------------

The global route ended 6 tracks over: release 3.2's 2 on TopMetal1 at lane 1's north edge,
and 4 on Metal3 in three gcells of the column at x 1,641.6 um, y 0, 57.6 and 93.6 um.

::

    Metal3          293606         43110           14.68%             2 /  0 /  4
    TopMetal1         301604         17360            5.76%             0 /  1 /  2
    Total          1823375        264288           14.49%             2 /  1 /  6

That column stands at lane 0's southeast corner, in the south strip under the west arm.
Lane 0 blocks Metal1 to Metal5 above the strip, and TopMetal1 runs upright, so every wire
from a cell in the strip to the rest of the hub crosses the column on Metal3 or Metal5,
within the strip's 136 um. The columns from x 1,634.4 to 1,648.8 um used 629 to 646 of
their 650 tracks, those 20 um further west or east about 560.

We counted the hub cells placed in the strip west of the column and the nets whose Metal3
or Metal5 guides cross it (each net's west ends are hub cells in the strip; lane 0's ports
and the scan pins account for under 20 nets). The nets are counted over the strip's height;
the message of commit d884285 gives the counts up to y 108 um (360 for N1, 301 for N2).

=========================  ==============  ==============  ==============
Run                        Cells west      Nets crossing   Tracks used
=========================  ==============  ==============  ==============
Release 3.2 (R17)          3,078           400             617 of 650
N1 (density 0.6)           2,975           431             646 of 650
N2 (density 0.65)          2,418           372             612 of 650
=========================  ==============  ==============  ==============

The cells in the strip are the hub's spill, mostly the AHB slave, the monitor, the core's
configuration copy and their repair and hold cells, which serve the hub east of the column.
Global placement spreads the hub to its target density, so a higher target keeps more of it
east of lane 0. Release 3.2's placement had left the cut 33 tracks. N1's netlist differs
from release 3.2's by the new cells only, but its placement is a new one, and the cut went
over.

N2: target density 0.65
-----------------------

Global placement at 0.65 in both of its passes (commit d884285). The global route ended
2 tracks over, both on TopMetal1 at lane 1's north edge (y 1,670 um), one at x 1,771 um
beside the margin's strap pair as in release 3.2 and one at x 2,254 um, where a column of
lane 3's stream wires crosses the edge beside a strap of lane 1. Metal3 and Metal5 are not
over anywhere.

::

    Metal3          293606         40703           13.86%             0 /  0 /  0
    TopMetal1         301604         16881            5.60%             0 /  1 /  2
    Total          1823375        255842           14.03%             0 /  1 /  2

N2's quick checks, before the record run (flat timing on the route stage's extraction; EM
from sign-off's power and ir checks on N2's views), against release 3.2's record run:

===========================================  ===============  ===============
Figure                                       Release 3.2 R17  N2
===========================================  ===============  ===============
Global route, router / gcell table           2 / 2            2 / 2
Placement HPWL                               1,584,137 um     1,564,857 um
Route stage slack, setup slow / hold fast    +0.197 / +0.097  +0.391 / +0.094
Flat setup / hold                            +0.197 / +0.071  +0.328 / +0.071
Link skew, slow / fast                       0.069 / 0.052    0.068 / 0.046
Gated branches, slow / fast                  0.111 / 0.061    0.101 / 0.061
Top hold cells after route                   696              700
EM worst, top                                82.4%            80.7%
===========================================  ===============  ===============

N2's worst EM item is a VSS Metal1 rail in the strip at (1,411.2, 121.0) um.

N3: routability-driven placement
--------------------------------

Global placement at 0.6 with the routability mode gave N1's placement exactly (the same
HPWL, 1,621,777 um), so that mode did nothing here. It was not kept.

Not checked
-----------

N1 and N3 were not taken past the route stage. N2's figures above are the quick checks';
the record run R19 gives the sign-off figures.
