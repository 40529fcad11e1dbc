T8: the top's global-route overflow
===================================

The global route of the top ended with 1,338 tracks of overflow on the netlist of commit
e456d32 (run T8). The global route stage now writes the router's capacity and usage of
every gcell and layer after its first route (``grt_gcells.csv``) and after the repairs
(``grt_gcells_final.csv``). ``make congestion-map`` sums them by region into
``grt_overflow.rpt`` and draws the map below with ``flow/top/congestion_map.py`` (this copy
was drawn at commit abbae4f; ``doc/images/ixr_congestion.png`` shows the current layout). The sums
by layer equal the router's own final congestion report::

    Metal2          181790         28572           15.72%             0 /  9 / 411
    Metal4          330444         84534           25.58%             0 /  4 / 817
    Total          1491146        300136           20.13%            14 / 14 / 1338

.. image:: ../doc/images/ixr_congestion_t8.png

Overflow of the first route by region, in tracks. Usage counts the wires and the tracks
that obstructions, supply wires and the adjustments take.

====================================  ======  ========  ======  ===========
Region                                Layer   Capacity  Usage   Tracks over
====================================  ======  ========  ======  ===========
Corridor beside lane 2                Metal2  13,770    13,666  222
Corridor beside lane 2                Metal4  15,912    15,965  537
Hub east margin beside SRAMs 1 and 3  Metal2  7,128     5,913   129
Hub east margin beside SRAMs 1 and 3  Metal4  8,181     5,715   178
Strip under lane 1                    all     79,566    57,857  120
South strip                           all     302,220   194,762 52
Corridor beside lane 0                all     \-        \-      33
Elsewhere                             all     \-        \-      67
Whole die                             all     \-        \-      1,338
====================================  ======  ========  ======  ===========

Four fifths of the overflow lies on the vertical layers of two 40 um channels: the
corridor beside lane 2 (y 1,230 to 2,330 um) and the hub's east margin between history
SRAMs 1 and 3 and the die edge, whose rows the placer filled with detector logic. The hub around the SRAM
pins and the rx pins at the notch overflow by a few tracks only, and the corridor beside
lane 0, where the earlier attempts moved lane 3's bus, by 33.

Cause
-----

Two things fill the corridor beside lane 2.

- Both channels hold rows, so the grid drops a stacked via from each TopMetal1 strap to
  every rail there. The stacks were 14 cuts long (via1_2_6000_440_1_14), and their Metal2
  to Metal4 pads took 12 of the 83 vertical tracks of a 40 um channel for each strap.
  Above the notch corner the VDD strap (x 1,695.5 um) and the VSS strap (x 1,705.3 um)
  both stand in the corridor, which loses 24 tracks on Metal2 and on Metal4 besides the
  adjustments. In the hub's east margin the straps at x 3,419 and 3,428 um do the same,
  and the Metal2 panel shows the same full columns under every strap pair of the hub.
- A lane's 74 stream pins lie on its east edge, 96 to 250 um above its south edge, so lane
  2's face the corridor beside lane 1, at y 1,330 to 1,485 um. The halos of lanes 0 and 1
  leave 19.8 um of that stretch, under the rows' least width of 20 um, so it has no rows.
  Lane 2's port diodes (24) and the repair buffers of its stream nets (63) were legalized
  into the first rows above lane 1, at y 1,690 to 1,800 um, and those nets ran up the
  corridor past lane 2's pins and back down.

The detailed route of this layout is clean (route_drc.rpt) and laid 89 to 93 Metal4 wires
and 78 to 81 Metal2 wires across the corridor at y 1,500 and 1,650 um, where the global
router allows 70 and 75 of the 83 tracks after the layer adjustments of 0.15 and 0.1.

Fix
---

Every idea was judged at global route first (``make congestion-map``, about a minute from
the grid), and the layout was routed only at zero.

- The rail stacks have three cuts a layer, which the rails' current needs (Electromigration
  derating, section Sizing of the top's grid), so a strap costs a 40 um channel about 3
  vertical tracks.
- The corridor beside lane 1 has rows 2 um from each lane, and the grid's VDD strap at
  x 1,717.28 um runs the whole corridor beside lane 1 to feed them. The strap had been cut
  there because the grid builder kept it clear of the TopMetal1 block over lane 1, which
  now stops 2 um inside each lane's sides.
- The corridor has no rows over the hub's top 60 um below lane 1, where the far lanes'
  buses turn out of the hub.
- Metal2 and Metal4 keep all their tracks outside the hub, on the evidence of the detailed
  route above. The hub keeps 0.65 on Metal2 and 0.5 on Metal3, and its southeast box now
  starts at the first gcell edge east of lane 1. A region adjustment takes every gcell it
  touches, so the corridor's last gcell column, of which 0.48 um lies in the hub, had lost
  half its Metal3 and overflowed at the mouth.

====================================================  ========
Global route of the top (first route)                 Overflow
====================================================  ========
T8, e456d32                                           1,338
Three-cut rail stacks                                 302
and Metal4 0.15 by region, outside the corridor only  1,144
and Metal4 without adjustment instead                 53
and Metal2 without adjustment outside the hub         97
and rows and VDD strap beside lane 1                  24
Same, with T8's adjustments                           1,205
Same, with Metal2 at 0.1                              217
Rows, strap, Metal2 and Metal4 free; mouth cleared    9
and the hub's box from a gcell edge (T9)              0
====================================================  ========

The region adjustment of Metal4 added 10 to 20 tracks of usage in the die's last gcell
column, which is 13.3 um wide, so Metal4 is set by a layer adjustment.

Result
------

======================================  =========  =========
Figure                                  T7, T8     T9, T10
======================================  =========  =========
Overflow, first global route            1,338      0
Overflow after repair and reroute       2,848      561
Router violations                       0          0
Nets that gave up their rule            10         0
Setup, flow report (ns)                 +0.489     +0.702
Setup, sign-off (ns)                    +0.673     +1.047
Hold, sign-off (ns)                     +0.134     +0.137
======================================  =========  =========

Run T10 (``signoff run signoff/ixr.toml --only routing,drc,lvs,antenna,grid,placement,macros,ir,slack,electrical,clocks -j 4``)
passed all eleven checks. Left open or unchecked:

- After the repairs of the global route stage (about 400 buffers) the incremental route
  ends with 561 tracks, one in each of about 560 gcells, most in the corridor beside lane 0
  (``grt_overflow_final.rpt``; 2,848 in T8). The detailed route that follows is clean.
- The kit's extra DRC rules, density, and the checks of the whole run that this layout
  does not change (function, logic, record) were not run, nor flat timing.
