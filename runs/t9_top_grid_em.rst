T9: current density on the top's grid
=====================================

``make em EM_LEVEL=top`` on the current tables of run T7 failed in two ways. It found 26
Metal1 rail segments and 2 TopMetal2 segments over the bar of 0.257 of the LEF's limit at
1.25 times peak, and it could not map 1,503 Metal2 segments of the stacked vias in the
north margin::

    Metal1      224196    0.257    0.3935 mA/um       153.1%    26
    TopMetal2    29131    4.112    4.1200 mA/um       100.2%     2
      over the bar: VSS Metal1 wire 0.440 um wide at (3328.595, 604.800), 0.3935 (153% of the bar)
    778 segments cannot be mapped

Cause
-----

The worst rails lie in the rows between history SRAM 3 and lane 1 (y 593 to 612 um). The
VSS strap in the east margin (x 3,385 um) carries about 5 mA of lane 1's current down to
the hub, so at the rails' height it stands 0.31 mV above the hub's straps at x 3,325 um.
The rails joined the two through stacks of 14 cuts (about 6 ohm), and the solver links
each cell's supply pin to the rail at several points, which shorts the rail under wide
cells. A rail so carried up to 0.14 mA of strap current, while all the cells of those rows
over 160 um draw 0.16 mA. Rails near the south taps carried the same kind of current, up to
78% of the bar. The TopMetal2 excess is the first 60 um of a west tap's strap, which takes
the tap's whole 33 mA.

The check indexed vias by their cut arrays alone. The solver splits the long Metal2 pads
of a stack into segments of their own, and those segments lay on no wire the check knew.
It also passed, unjudged, any segment whose two ends lay on two different shapes.

Fix
---

- The rail stacks have three cuts a layer, sized from the most that a rail can bring
  (Electromigration derating, section Sizing of the top's grid). At about 28 ohm a stack
  the rails no longer carry the straps' current.
- The three west taps' straps are drawn 20 um wide from the die edge to the lane.
- The VDD strap of the corridor beside lane 1 and that stretch's rows come from the overflow
  fix (T8 record).
- ``scripts/em_check.py`` maps segments on via pads and links between touching shapes,
  takes the nearest via within 3 um of a via segment's nodes, and names the worst item of
  every metal and cut layer. On run T7's tables every segment now maps, and the lane's
  tables pass as before (Metal1 71.2%). ``make em-cases`` still fails the bad table.

Result
------

The layout was built by ``make lane-final`` and ``make gds-top``, and run T10 made the
tables. The top's power run counts each lane with the power of the lane's own whole run, read
from ``build/signoff/ixr_lane`` (a copy of LB3). With the rebuilt lane GDS, which differs
from LB3's in its time stamps alone, the lanes counted 0 mW and the top 23.3 mW; with LB3's
GDS they counted 31.48 mW each and the top 149.2 mW, as in T7.

==========================  ==============  =============  =============
Layer (share of the bar)    T7              T10            Worst place in T10
==========================  ==============  =============  =============
Metal1                      153.1% (26)     63.2%          rail beside the corridor VDD strap, y 1,440 um
Via1 to Via4                4.5%            25.6%          three-cut stack, same place
Metal5                      44.2%           34.8%          SRAM strap, x 3,384 um
TopVia1                     17.1%           13.4%          SRAM strap to TopMetal1
TopMetal1                   53.8%           96.7%          lane 2's first strap at the west tap
TopVia2                     48.4%           44.8%          lane 0's first strap at the west tap
TopMetal2                   100.2% (2)      56.2%          10 um strap past the widened part
Unmapped segments           1,503           0
Static IR drop, VDD / VSS   0.80% / 0.62%   0.74% / 0.61%
==========================  ==============  =============  =============

T7's TopMetal1 figure left out the links that the old check passed unjudged; judged by
the new check, T7's tables give 97.8% at the same strap.

Left open or unchecked:

- The lane's first TopMetal1 strap beside a west tap stands at 96.7%. The check holds the
  solver's slanted link there to the strap's 4 um width, while the current divides up and
  down the strap from the via.
- The per-cut reading of the cut layers' limit is an assumption of the check.
- The solver's links between a cell's pin and the rail are a property of its model, not of
  the metal; rails are judged on its currents as they stand.
