P1 to P6: tracks, bands and the top's global route in the respin
=================================================================

Release 1.1's top ends its global route with 337 tracks over (router's total, run T16), on
TopMetal1 over lane 1's west part and in the corridor beside lane 0. Every TopMetal1 figure
of that route rests on tracks laid 2.28 um apart, the pitch that the flow platform's copy
of the technology LEF gives. The kit's LEF gives 3.28 um, which is the layer's width and
spacing of 1.64 um each, so the router counted about 44% more TopMetal1 capacity than
exists. These runs put the tracks right, give the sample wires a band of their own, and
then chase the overflow that remains. All are on the 2.0 RTL at 4 threads, top through the
detailed route; figures are the flow's.

Tracks and the west band (P1)
-----------------------------

flow/common/tracks.tcl lays TopMetal1 at 3.28 um from an offset of 1.64 um at both levels.
The lane's grid leaves out the three strap pairs after the first (flow/lane/pdn.tcl), so a
west band from 43.8 to 325.2 um (85 tracks) lies under the sample route over lane 1, with
short Metal4 straps under it as under the east band. The first pair takes a west tap's
current and is 10 um wide. The top's half-capacity cut over lane 1's west 200 um, set
against shorts at the old pitch, went.

The first global route read 12 tracks over, 8 of them on TopMetal1 in one row of gcells
just inside lane 1's north edge (y 1,670 um), under x 1,771 to 2,080 um. Each sat under a
TopMetal1 strap of the top's grid in the margin above lane 1, where the sample wires reach
TopMetal1::

    TopMetal1 1771.2 1670.4  capacity 2 usage 3     top strap VDD at x 1,777.28 (y 1,682 to 1,705)
    TopMetal1 1828.8 1670.4  capacity 2 usage 3     top strap VDD at x 1,837.28

Fix (P2): the margin above lane 1 gets no top strap over the band; its rows take supply along
the rails from the straps on either side.

The route that the detailed router follows (P2)
-----------------------------------------------

The global route stage repairs the netlist and routes the changes incrementally. The gcell
table that it leaves keeps the usage of the old routes, so it read 58 tracks over where the
router's own table read 7. The route stage now starts with a full global route of the
repaired netlist in a session of its own, writes its gcell table and guides, and the
detailed router follows these guides. make signoff judges that route, in the router's own
table and in the gcell table (make congestion-map).

==============================================  ===========  ============  ============
Run                                             First route  Final route,  Final route,
                                                (router)     router        gcell table
==============================================  ===========  ============  ============
T16 (release 1.0 and 1.1, tracks at 2.28 um)    337          n/a           n/a
P1, tracks at 3.28 um and the west band         12           n/a           n/a
P2, no top strap in the margin over the band    1            7            18
==============================================  ===========  ============  ============

P2's detailed route was clean, with setup +1.022 ns at slow and hold +0.130 ns at fast
(flow). Its remaining overflow lay on Metal5 and Metal2 at the corridor's edges and on
TopMetal1 in the first gcell column inside lane 1's west edge.

The lane and the tree change the picture (P3, P4)
-------------------------------------------------

Two later changes of the respin moved the figure by far more than any routing setting:

- P3: the lane built again with its scan tie-offs removed ahead of placement (run H1), and
  the lanes' clk-pin diodes taken out of the top's tree. Router's total 286 after the
  repairs, gcell table 759. The same two changes on the P2 lane, tried apart, gave the
  diode change a total of 5, so the new lane's views drive the jump, through the top's
  repairs. The tree stage added 745 hold cells, 311 of them in the strip under lane 0.
- P4: the balanced tree (run C1) on that lane. Hold cells fell to 367 at the tree stage
  and 444 after global route (strip under lane 0 75 and 103, hub 291 and 338), but the
  router's total stayed at 101 (Metal2 18, Metal3 9, Metal4 20, Metal5 44, TopMetal1 10).

The gcell table and the router disagree on TopMetal1 in P3 and P4: the table finds 303
gcells one track over in the two columns beside the corridor (x 1,656 to 1,670 um over lane
0, x 1,721 to 1,735 um over lane 1), where the guides hold two wires in two tracks, and the
router reports 10. The cause was not found; make signoff reports both.

Where the overflow lies
-----------------------

The router's congestion report of P4 puts most of it at the two ends of the corridor beside
lane 0: where the buses turn from the hub into the corridor (y 600 to 700 um) and where they
leave it for the channel under lane 2 and the corridor beside lane 2 (y 1,100 to 1,200 um),
and on Metal5 in the gcells on the lanes' edges beside them. The guides across y 665 um::

    Band over lane 0                    TopMetal1     121 tracks    56 nets   46%
    Corridor beside lane 0              Metal2         82           75        91%
    Corridor beside lane 0              Metal4         82           86       105%
    Band over lane 1's west part        TopMetal1      85           34        40%
    Lane 1 between its straps           TopMetal1     282           16         6%

The plan puts lane 3's buses on lane 0's band and lane 2's in the corridor. The router puts
about 66 of lane 3's links into the corridor too, because they reach lane 0's band only by
climbing to TopMetal1 in the strip under lane 0, whose east end holds the hub's cells, and
it does not take the longer route over lane 1, which has room.

Lane 3's link cells under lane 1 (P6)
-------------------------------------

The hub's 117 cells on lane 3's ports (registers, and the repeaters and diodes on those
nets) stood at the corridor's mouth beside lane 2's, and both lanes' buses turned into the
corridor there. P6 holds them in a region of the hub under lane 1, 300 to 700 um east of
its west side (flow/top/gpl.tcl), with two smaller fixes read off the overflow that
remained:

- The top's straps in the margin above lane 1 stop one strap pitch east of the band too, as
  a bus entering lane 1 just east of the band met the strap at x 2,077 um (one track over).
- The strip's Metal3 cut ends at the last gcell edge below lane 0's halo. The row of gcells
  along lane 0's south edge holds no cell row, and kept too few Metal3 tracks for the wires
  to lane 0's south pins (five gcells one track over).

=================================================  ===========  ============  ============
Run                                                First route  Final route,  Final route,
                                                   (router)     router        gcell table
=================================================  ===========  ============  ============
P4, balanced tree                                  104          101           394
P6a, lane 3's link cells under lane 1              1            4             4
P6b, and the margin stops a pitch east of the band 0            5             5
P6, and the strip's cut ends below lane 0's halo   3            2             2
=================================================  ===========  ============  ============

P6's detailed route is clean, with setup +0.946 ns at slow and hold +0.128 ns at fast
(flow). The two tracks left: Metal3 in the hub's first column at the corridor's mouth
(x 1,721 um, y 583 um, 8 nets) and Metal5 in the gcell over lane 2's east edge beside its
stream pins (y 1,454 um), where a guide reaches the pin through the lane's column. The
gcell table and the router agree again. Hold cells by region (make hold-cells)::

    6_cts.odb: 298 (strip under lane 0 70, corridor 1, hub 227)
    7_grt.odb: 413 (strip 105, corridor 1, hub 307)
    8_route.odb: 862 (strip 275, corridor 4, hub 583)

The guides of P6 across lane 0's middle: 36 nets over lane 0's band, 38 over lane 1's band
(35 sample wires), 21 between lane 1's straps, and in the corridor 163 on Metal2 and Metal4
and 8 on TopMetal1 (the count takes every guide that touches the corridor's x range, the
gcells on the lanes' edges included). Most of lane 3's buses still take the corridor.

Attempts that were not kept
---------------------------

Each was judged at the full global route of the same repaired netlist.

=======================================================================  ================
Trial                                                                    Router's total
=======================================================================  ================
P5: lane 3's 117 link cells held in the strip under lane 0's band        3,954 (first)
Corridor Metal2 and Metal4 cut by 0.2, whole corridor (on P2)            5,320
Corridor Metal2 and Metal4 cut by 0.35 (on P2)                           3,551
TopMetal1 blocked in lane 1's west edge column (on P2)                   3
TopMetal1 blocked in both lanes' edge columns beside the corridor (P4)   133
TopMetal1 blocked in lane 1's west edge column (P4)                      104
Corridor mouth (y 600 to 720 um) Metal2 and Metal4 cut by 0.3 (P4)       1,348
Corridor mouth and top cut by 0.3 (P4)                                   2,676
Corridor mouth cut by 0.5 (P4)                                           1,541
=======================================================================  ================

Two trials on P6's placement were not kept either. Starting the hub's Metal3 cut one gcell
further east, to free the column at the corridor's mouth, ended at 8 tracks. Keeping lane
3's buses to Metal5 and TopMetal1 (a per-net layer range from the hub's registers through
the repeaters to the pins, 289 nets) gave a global route of 1 track over, but its detailed
route still had 6,053 violations after five rounds and was stopped.

Holding lane 3's link cells under lane 0's band crowded the strip with their wires back to
the hub. Every cut of the corridor sent the overflow up, not over lane 1: the nets with pins
or diodes in the corridor have no other way, and the rest do not move.

Not checked
-----------

- The TopMetal1 disagreement between the gcell table and the router in P3 and P4 was not
  traced; in P6 the two agree.
- The global route's overflow moved by several tracks with changes that touched no
  congested place (P6b to P6, and the trial above), so the two tracks left are within that
  scatter and not a designed margin.
