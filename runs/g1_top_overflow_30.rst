G1 to G3: the top's global-route overflow at release 3.0
========================================================

At 7.143 ns the top's full global route of the repaired netlist (the route stage) ended 65
tracks over by the router's total, where release 2.1 ended at 31. The detailed route was
clean. Each attempt below changes one thing, runs the top from the changed stage through
the detailed route at 4 layout threads, and is judged at that global route. All start
from the layout of 6af0fa1.

Where the overflow lies
-----------------------

The router's final table of 6af0fa1::

    Metal2          224116         22617           10.09%             0 /  1 / 13
    Metal3          293610         41714           14.21%             3 /  0 /  6
    Metal4          459017         78147           17.02%             0 /  1 / 15
    Metal5          545076         96279           17.66%             1 /  0 / 31
    Total          1823445        258831           14.19%             4 /  2 / 65

Metal2 and Metal4 are over in every column of the corridor beside lane 0 at its north end
(y 1,174 to 1,195 um), where the buses turn into the channel under lane 2. Metal5 is over by
one track in the gcell columns just inside the lanes' edges (x 1,656 to 1,677 um in lane 0,
1,714 to 1,735 um at lane 1) between y 655 and 1,195 um. There the wires step sideways
from the corridor to TopMetal1 over the lanes, since the corridor's own TopMetal1 holds
the supply straps and trunks. The gcell table of this build reads 323, not 111, and 258
of them are TopMetal1 in the same two columns, which the router's table does not count.

The corridor is full along its whole length, with 14 to 15 of the 15 Metal2 tracks and 16
to 18 of the 17 or 18 Metal4 tracks used in each column between lane 1's south edge and
lane 0's top. Only 11 of
the 164 nets that cross y 665 um there run from end to end. The rest end at one of 204
cells that stand in the corridor's rows beside lane 0:

==========================  =====
Cells beside lane 0         Count
==========================  =====
Lane 2's links              85
Lane 3's links              55
Lanes' scan nets            35
Sample bus (rx ports)       25
Clock and reset             4
==========================  =====

The sample bus should not be there at all. The plan runs it from the notch's pins down
over lane 1's west band on TopMetal1. The placement stage's first repair cut each 1.1 mm
port net at its middle, over lane 1's west edge, and the legalizer moved the repeater into
the corridor.

Attempts
--------

G1 kept the corridor's rows only from lane 2's south edge up, so that no repeater could
stand beside lane 0. The corridor beside lane 0 cleared (Metal2 one track), but the
repeaters moved up beside lane 2's stream pins and the overflow moved with them. Not kept.

G2 holds the sample ports' nets through the first repair (flow/top/place.tcl) and releases
them before the antenna diodes, so later repairs may still pad them for hold. Our first
try held the nets behind the port buffers, which were the wrong ones. The repair had put
its repeaters on the port nets themselves, 20 of them stayed in the corridor, and the
route ended at 334. Holding the port nets left one sample repeater in the corridor. The
cut at y 665 um still reads 77 and 88 wires on Metal2 and Metal4, but lane 1's west band
now carries 41 (33 before), and the corridor's north end and the lanes' edge columns lost
nearly all of their overflow. Kept.

G3 eased the strip under lane 0 from 0.56 to 0.72 of its Metal3, on 6af0fa1's placement.
The band over lane 0 is a third used, and the router reaches it only through that strip.
The corridor lost a few tracks, but the strip's own Metal3 went 41 tracks over. Not
kept.

===============================  ==========  =========  ========  =========  ==========
Run                              Router      Gcell      Setup /   Sign-off   Hold cells
                                 (M2 M3 M4   table      hold,     setup /    after
                                 M5 TM1)                flow      hold       route
                                                        (ns)      (ns)
===============================  ==========  =========  ========  =========  ==========
6af0fa1                          65 (13 6    323        +0.341 /  +0.462 /   1,142
                                 15 31 0)                +0.121   +0.136
G1, rows from lane 2 up          133 (12 4   466        +0.089 /  not run    not run
                                 19 84 14)               +0.124
G2, first try                    334 (26 5   1,086      +0.308 /  not run    not run
                                 41 262 0)               +0.113
G2, port nets held (8ccaae0)     11 (0 0 4   33         +0.283 /  +0.422 /   1,535
                                 7 0)                    +0.124   +0.144
G3, strip Metal3 at 0.72         94 (10 48   184        +0.273 /  not run    not run
                                 11 25 0)                +0.118
===============================  ==========  =========  ========  =========  ==========

The flow's figures are the route stage's report after the routed repair, at slow for setup
and fast for hold. The sign-off figures come from ``--only slack,clocks``, both PASS. The
worst setup path is vid_ready into the collector's skid gate before and after G2.

G2's eleven tracks left are Metal4 at the corridor's mouth (x 1,685 um, y 619 to 634 um)
and at its north end (x 1,699 um, y 1,174 to 1,188 um), and Metal5 one track over in seven
gcells of the lanes' edge columns. Hold cells by stage are 518, 625 and 1,535 (342, 418
and 1,142 before), 1,261 of them in the hub. The route stage's routed-wire check found no
pin over its capacitance or slew limit, and the detailed route was clean after two calls.

Not checked
-----------

- Flat timing (link skew, gated branches), EM, IR drop, power and sign-off's electrical
  check were not run on G2.
- G1 and G3 were judged on 6af0fa1's placement, not on G2's. The overflow moved by tens of
  tracks in each, well beyond the scatter seen in run P6.
- The gcell table's TopMetal1 count in the lanes' edge columns is still not traced.
  It fell from 258 to 22 with G2.
