G4 to G10: the top's global-route overflow at release 3.2
=========================================================

Release 3.1's top (runs R14, R15) ended its full global route, the one that the detailed
route follows, 46 tracks over by the router's total and 264 in the gcell table, where the
rebuilt release 3.0 ended at 16 and 257 with the same flow. We traced the overflow to its
wires first, then changed one thing a run and judged it at that global route, each run
from the floorplan through the detailed route at 4 layout threads on the RTL with the TAP
mend (18540d4).

Where the overflow lies
-----------------------

The gcell tables of R15 and of the rebuilt release 3.0 (the build of 5416121), by region:

================================================  =========  =====  ===========
Region                                            Layer      R15    3.0 rebuilt
================================================  =========  =====  ===========
Corridor's north end, y 1,160 to 1,240 um         Metal2     4      0
Corridor's north end                              Metal4     8      3
Corridor's mouth above the hub, y 612 to 640 um   Metal2     1      0
Corridor's mouth                                  Metal3, 4  3      1
Columns along the lanes' edges, y 640 to 1,160    Metal5     26     12
Strip under lane 0                                Metal3     4      0
Lane edges and over lane 1                        TopMetal1  218    241
Total                                             all        264    257
================================================  =========  =====  ===========

Every gcell is one track over. To see which wires fill them we joined the route guides to
the nets, followed each net through its buffers to the pins at its ends, and sorted the
wires by what they connect. Across the corridor beside lane 0 at y 800 um (x 1,681 to
1,719 um):

==========================  ===============  ===============
Wires                       R15 Metal2 / 4   3.0 Metal2 / 4
==========================  ===============  ===============
Lane 2's stream links       28 / 38          32 / 43
Lane 3's stream links       29 / 33          22 / 27
Lanes' scan, reset, test    12 / 4           16 / 7
Sample bus (rx ports)       1 / 3            2 / 3
Clock                       1 / 1            0 / 1
Total                       71 / 79          72 / 81
==========================  ===============  ===============

The corridor's two vertical layers have 164 tracks across its 40 um, so the far lanes'
links alone fill about 80% of them on both builds, and their repeaters stand in the
corridor's rows (74 for each far lane; lane 2's at a median height of 1,005 um in R15,
against 930 um in 3.0, nearer the north end). In the gcells of the north end R15 carries 59
of lane 2's links on Metal2 where 3.0 carried 39. The columns along the lanes' edges carry
the Metal5 steps of the links from the corridor to TopMetal1 and back (58 of lane 2's and
49 of lane 3's along lane 1's edge in run G4 below).

Release 3.1's record suspected the sample registers: 16 of the 32 rx_data_q start
west of lane 1's edge in R15 against 2 in 3.0. They stand at the hub's height (y 250 to
500 um), below every overflowed gcell but the strip's, and few sample wires use the
corridor. Of the 35 sample nets in R15, 27 run over lane 1 on TopMetal1, 4 over lane 0 and
4 down the corridor (5 in 3.0 across y 800 um), and no overflowed region holds more than 3
of them. They are not the cause.
The cause is the corridor's load, the links of both far lanes and their repeaters at about
80% of its tracks, where a small change of placement (R15's lane netlist, or the TAP mend
below) moves a few of them onto gcells already full.

Runs
----

G4 is release 3.1's flow on the TAP-mended RTL. Its changed TAP moved nothing near the
corridor, yet the route ended 91 tracks over by the router's total (Metal2 13, Metal3 2,
Metal4 18, Metal5 58): the corridor's mouth took 19 tracks on Metal2 and Metal4, and the
Metal5 columns along the two lanes' edges 56. Its gcell table read 497, 406 of them on
TopMetal1 along the lanes' edges (run again on 18540d4 for the table, with the same
router's total).

G5 takes lane 3's 74 stream wires out of the corridor beside lane 0. The placement stage
put a buffer for each in the margin above lane 1 and one above lane 3's link cells under
lane 1, in the column of the link cells' mean x, and held the net between them, so that
lane 3's wires come down the corridor only as far as the margin, turn east along it and run
down over lane 1 on TopMetal1. The router's total fell to 2 (TopMetal1), and the gcell
table to 148, all on TopMetal1 in one column at x 1,951 um over lane 1, 2 tracks of
capacity holding 3 from lane 1's north edge to its south edge. The link cells had been
placed against the west end of their box (x 2,020 to 2,166 um), so most columns clamped to
the box's edge, and the legalized buffers stood from x 1,704 to 2,124 um in the margin and
1,933 to 2,018 um below lane 1; the held wires ran diagonally and bunched. Not kept.

G6 sets the two buffers of each link before global placement instead, in columns spread
evenly over the link cells' box (305 to 695 um from lane 1's west edge) and clear of lane
1's TopMetal1 strap pairs by 2 um, one column a link, ordered by the pin's height on lane
3. The buffers are fixed through global placement, which then draws each link cell under
its own column, and the wire between them is held through every later repair. Kept
(236a967).

F5, ``make signoff`` on G6's build, passed every check but the record (wire length 2.4%
under R14's) and showed the top's worst grid wire at 96.2% of the EM bar, over release
3.0's 90%: the VSS rail at (1,824.9, 604.8) um, entering the via stack under a 16x clock
buffer in the hub's top row at the corridor's mouth. That buffer drove a 1.4 mm branch up
the corridor to sample registers. Global placement had put 4 of the 32 over lane 1's west
edge (y 965 to 1,290 um), drawn by the notch's pins, and legalizing had dropped them into
the corridor beside lanes 0 and 2. In R15 the same pull left 16 in the corridor at the
hub's height. So the sample registers were a cause after all, though of this build's EM
and not of release 3.1's overflow.

G7 held the 38 cells on the sample ports in a region of the hub's west end below lane 1
(x 1,730 to 2,020 um). Global placement fenced the whole box for them, so the hub's other
cells moved into the strip under lane 0, whose Metal3 went 82 tracks over, and route-stage
setup fell to +0.077 ns. Not kept.

G8 moves the cells on the sample ports that global placement leaves west of lane 1's edge
or less than 15 um below lane 1 (23 of 38) into the hub before legalizing, and changes
nothing else. Top EM 78.8% (a VDD rail of the margin above lane 1), power 139.46 mW
(``--only power,ir`` on the build). Its record run R16 (``make signoff SIGNOFF_RECORD=1``
from a fresh clone of 12795ea, 51 min 16 s) signed off both levels but failed flat timing
at the slow corner::

    flat timing: skew slow  u_lane1 hub to lane launch 2.503 ns ( 38) capture 2.634 ns ( 38) skew +0.131 ns, -0.037 to +0.193
    flat timing: gated slow  hub     clk  u_detect.g_read[1].u_read_gate.u_cell         32 registers at 2.739 ns, ungated 2.516 ns, offset +0.223 ns
    flat timing: slow  link skew FAIL, worst 0.131 ns of 0.10
    flat timing: slow  gated branches FAIL, worst 0.223 ns of 0.15 over 254 gates

The hub's new clock tree was 0.3 ns shorter than R15's in its west and centre (ungated
registers 2.49 to 2.55 ns against 2.79 to 2.83 ns) but not at its east end (2.72 ns beyond
x 3,200 um), where two sg13g2_buf_1 in series, placed by the tree builder to balance, drive
the last branch. Moving 23 cells had rebuilt the tree's top levels. Not kept.

G9 moves only the cells that global placement leaves above the hub, over lane 1 (5 of 38),
down into it (7757bb2). Flat timing on the flow's extraction, which reproduced R16's
figures within 0.01 ns, passed (link skew 0.060 / 0.051 ns, gated branches 0.119 /
0.061 ns), the router's total was 1, and the top's worst grid wire read 94.6% of the EM bar:
the VSS rail of the margin's lowest row at (1,715.5, 1,693.4) um. Ten of the 24 buffers of
the level sample pins stood in that row, each drawing 7 to 14 uW on its 1.1 mm wire, and
the margin over lane 1's west band had no strap of the top, so the row was fed from the
corridor alone. Not kept; its record run was stopped by hand once G10 changed the grid.

G10 takes the band's first 20 um out of the margin's TopMetal1 obstruction, so that the
grid builder puts one strap pair there (VSS at x 1,762.3 um, VDD at 1,774.3 um), beside
those buffers (x 1,720 to 1,766 um) (597c997). Top EM 82.4% (a hub VDD rail at (1,775.1, 102.1) um), the
margin's vias 20.1%, power 139.67 mW, flat timing on the flow's extraction setup +0.190 ns
(vid_ready into the collector, +0.397 on G9), link skew 0.062 / 0.051 ns, gated branches
0.114 / 0.061 ns. Its router's total and gcell table read 2, both TopMetal1 gcells of
capacity 2 at lane 1's north edge beside the new pair (x 1,771 to 1,786 um), where the
sample wires enter the band. Kept; the record run R17 is its layout.

=========================  =========================  ==============  =================
Run                        Router's total             Gcell table     Route stage setup
                                                                      / hold (ns)
=========================  =========================  ==============  =================
R15 (release 3.1)          46 (Metal2 5, Metal3 4,    264             +0.381 / +0.092
                           Metal4 11, Metal5 26)
G4, TAP mend               91 (13, 2, 18, 58)         497             +0.488 / +0.098
G5, buffers after          2 (TopMetal1 2)            148             +0.416 / +0.101
placement
G6, buffers before         1 (Metal3 1)               1               +0.464 / +0.097
placement
G7, sample region          83 (Metal3 82,             83              +0.077 / +0.096
                           TopMetal1 1)
G8, sample cells moved     5 (Metal3 4, TopMetal1 1)  5               +0.439 / +0.096
G9, only those above the   1                          not written     +0.397 / +0.095
hub moved
G10, margin strap pair     2 (TopMetal1 2)            2               +0.197 / +0.097
(kept)
=========================  =========================  ==============  =================

G6's and G8's Metal3 tracks lay in the strip under lane 0 between x 1,634 and 1,728 um,
within 80 um of the die's south edge, each gcell of capacity 17 crossed by 9 to 13 wires, 6
to 11 of them scan chains of the top and the lanes. G10 has none there. The corridor beside
lane 0 now carries lane 2's links and the far lanes' scan, reset and test wires, with no
gcell over. The router's DRC report was empty on G4, G5 and G6, and sign-off's DRC was
clean on G8 (R16) and G10 (R17); G7 and G9 were not checked.

Not checked
-----------

- The sign-off figures of G4, G5 and G7, which ran through the detailed route only, and
  those of G9 beyond power, drop, EM and flat timing on the flow's extraction.
- Why the hub's tree came out unbalanced in G8 and balanced in G9 and G10. The tree builder
  balances on placement estimates, and nothing after it corrects the hub's own skew; the
  flat timing check is what catches it.
- Whether a different order of the columns would shorten the links in the margin.
