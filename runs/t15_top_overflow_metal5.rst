T15: the top's overflow on Metal5 and TopMetal1 after the scan_en change
========================================================================

On main at d8a0c6b the global route of the top ended with a total congestion of 684 in the
router's report and 1,414 tracks in the first-route table (``grt_overflow.rpt``)::

    south strip                        Metal3         77675     56981   73%         102         147
    south strip                        Metal5         77675     46526   60%         151         233
    over the lanes                     TopMetal1     269304    156701   58%        1026        1026

The TopMetal1 overflow lies in seven gcell columns over lane 1 between x 1,800 and
2,200 um, each one track over along the lane's whole height (y 622 to 1,681 um). It is a
handful of wires, since 1,026 tracks are seven wires over 147 gcells.

Where it comes from
-------------------

We read the guides of the global route (``7_grt.guide``) against those of run T10.

- 58 nets use TopMetal1 over the west part of lane 1 (T10: 38). Traced through their
  repeaters, they are the links of lanes 2 and 3 (up_data, down_data, scan_in and scan_out
  of lane 3 the most). No hold cell is on them.
- 252 nets cross the line y = 1,000 um, as many as in T10 (246). The corridor beside
  lane 0 carries about 164 of them on Metal2, Metal4 and TopMetal1 and is full in both
  runs. The rest go over the lanes on TopMetal1. T10 put 47 over lane 0, 27 over the east
  of lane 1 and 29 over its west part, and now it is 35, 13 and 57.
- A link reaches TopMetal1 over lane 0 through the strip under lane 0, on Metal3 and
  Metal5. The east end of that strip (x 1,500 to 1,720 um) now overflows on both layers.
  Its last 520 um hold 409 hold cells against 115 in T10, and about 1,900 cells in all
  against 1,270. The hold cells pad the paths from ``u_regs.code_*`` and ``u_core_config.*`` into the
  registers behind the clock gates, whose branches come about 0.5 ns late at the fast
  corner.
- Metal5 is still cut by 0.15 everywhere (``parasitics.tcl``). The top's routing settings
  free Metal2 and Metal4 outside the hub and had left Metal5 at that cut.

With the strip's east end full the router cannot reach lane 0's TopMetal1 from the hub, so
it puts the links onto the narrower free tracks over lane 1, one wire too many in each of a
few columns. The hold cells add to it, but they are not its main part: the global route
of the tree's own database before the hold repair reads 1,540 tracks, and one with 618
hold cells (tree without the skew bound) 1,390.

Fix
---

- Metal5 keeps all its tracks. No cell of the top has a pin on Metal5, and the SRAM straps
  and the rail stacks count as obstructions already. This alone took the first route from
  1,414 to 41 tracks, with 38 left on Metal3 at the strip's east end.
- The strip under lane 0 keeps 0.56 of its Metal3 in place of 0.5. T10's clean detailed
  route laid up to 181 Metal3 wires across that 136 um strip (323 tracks), where the global
  router had allowed 161.
- The tree stage pads hold with delay cells alone (the buffers are set dont_use for that
  repair only). The count hardly changes (776 against 807, 285 of them in the strip's east
  end against 288), and the first route moved from 3 tracks to 0, which is within the
  router's scatter. The gain is at the global route stage, which then adds 290 hold cells
  in place of 439, and whose table after the repairs falls from 763 tracks to 118.

==================================================  ===========  =============  ===========
Global route of the top                             First route  Report, total  After repair
==================================================  ===========  =============  ===========
d8a0c6b                                             1,414        684            1,547
Metal5 free                                         41           41             781
and the strip's Metal3 at 0.56                      3            3              763
and delay cells for the tree's hold repair (T15)    0            0              118
==================================================  ===========  =============  ===========

Trials that were not kept, each judged at the first route:

=============================================================  ===========
Trial                                                          First route
=============================================================  ===========
Tree without -max_skew (618 and 344 hold cells)                1,390
Delay cells for hold at both stages, settings as before        1,217
Routability-driven global placement                            2,146
No TopMetal1 cut at lane 1's west edge, with Metal5 free       0, and 160 with delay cells
Metal5 free outside the hub only                               1,971
Metal3 free outside the hub, with the fix's other settings    6
Gated trees built ahead of the root tree                       13, setup -4.26 ns
=============================================================  ===========

Building the gated trees in a call of their own, ahead of the root's, balanced them and
cut the tree's hold cells to 342, but the global route stage then read -4.26 ns on
``scan_in[43]`` into lane 3, so it was not pursued. Taking the trunks' rule off took the
first route before the hold repair from 1,540 to 426 tracks, and a rule of double width
alone changed nothing. The rule stays, because the trunks need the width.

Result
------

==============================  ========  ========
Figure                          d8a0c6b   T15
==============================  ========  ========
Overflow, first global route    1,414     0
Router's report, total          684       0
Overflow after repair           1,547     118
Hold cells, tree / global       807/571   776/290
Setup at global route (ns)      +0.924    +1.029
Hold at global route (ns)       +0.101    +0.100
==============================  ========  ========

``make gds-top`` routed the layout clean. The detailed route began with 10,024 violations
and ended with none, and ``route_drc.rpt`` is empty. The antenna check found no
violation after the repair, and ``route_electrical.rpt`` lists no slew, load or fanout
violator. The flow's routed timing (``route_timing.rpt``)::

    setup slow 0.998
    hold slow 0.387
    setup fast 2.882
    hold fast 0.140

After the repairs and the incremental route of the global route stage the table still has
118 tracks over in 106 gcells: 59 on Metal3 in the strip under lane 0, 40 on Metal2 and
Metal4 in the corridor beside lane 0, 16 in the corridor beside lane 2 and 3 on Metal5
(T10: 561).

The sign-off check of the routed top (``signoff run signoff/ixr.toml --only
routing,drc,lvs,antenna,ir,slack,electrical -j 4``, with the lane sign-off run of an earlier
lane build copied into ``build/signoff/ixr_lane``) gave:

==========  ======  ==============================================================
Check       Result  Note
==========  ======  ==============================================================
routing     PASS    6 of 6
antenna     PASS    1 of 1
electrical  PASS    19 of 19
slack       FAIL    47 of 48; setup +1.032 ns slow, hold +0.147 ns fast
lvs         ERROR   11 of 12; no clean evidence for the lane macro
drc         \-      not finished after 20 minutes
ir          \-      not finished after 20 minutes
==========  ======  ==============================================================

The slack failure is the lane's own view. The lane's slow Liberty view built from this
commit gives ``clk`` a minimum period of 8.789 ns (7.657 ns in T10's view), which the
check reads against the 8.695 ns clock at each lane's pin. The layout of the top does not
enter that figure. The LVS error is the same kind of mismatch: the copied lane sign-off
belongs to another lane GDS than the one in ``build/ixr_lane``.

Open
----

- The margin is thin. By its own count the router stalls at about 25 tracks over and lays
  those wires at a closer pitch on the upper layers, and in the trials the first route of
  nearly the same layout moved by a few tracks either way. A change of placement can bring
  the overflow back.
- The registers behind the clock gates come about 0.5 ns late, and padding that skew is
  most of the hold cells. Balancing the gated trees is the lasting fix.
- Metal5 at full capacity rests on this run's clean detailed route alone.
- The lane's view from this commit asks for a period of 8.789 ns, and the lane has no
  sign-off run of its own GDS, so slack and LVS of the top cannot pass until the lane is
  signed off again. The sign-off DRC and IR checks had not finished when this record was
  written. EM, flat timing and the checks of the whole run were not run.
