T14: the top's overflow after the merge of the RTL and timing changes
=====================================================================

On main at f798163 the global route of the top ends with a total congestion of 1,785
tracks (TopMetal1 1,043, Metal5 536). Most of it lies on vertical TopMetal1 over the
east edge of lane 0, the corridor and the west edge of lane 1, between y 600 and 1,300 um.
Run T10 had no overflow there.

Where it starts
---------------

The overflow is already there at placement, before the clock tree and the hold repair.
The congestion estimate of the placed top (``4_congestion.log``) reads::

    Metal3          285856         44465           15.56%             1 /  0 / 204
    Metal5          444040         95018           21.40%             2 /  0 / 850
    TopMetal1       257486         13805            5.36%             0 /  2 / 1091

against 6 tracks in all for T10. The cut through the middle of the corridor beside lane 0
(``place_congestion_cuts.rpt``) shows the corridor over its 83 tracks on both vertical
layers:

======================  ======  ======  =========
Corridor beside lane 0  Metal2  Metal4  TopMetal1
======================  ======  ======  =========
Tracks                  83      83      12
T10, nets               76      87      5
f798163, nets           91      99      10
======================  ======  ======  =========

The hold cells (787 at the clock tree against 362 in T10) and the tree's skew bound come
later and are not what fills the corridor.

Cause
-----

The lane's slow timing view now asks for 2.97 ns of setup at ``scan_en`` for the
smallest slew and load, where the view used in T10 asked for 2.17 ns. The top gives
``scan_en`` 25% of the clock period outside, so after the lane's clock latency and the
uncertainty only about 1.5 ns remain for the 2.5 mm from the port to lane 3. The setup
repair of the placed top starts at -0.620 ns on ``u_lane3/scan_en``. Sizing does not mend
that, so the repair moves on to its buffering step, which took out 678 buffers and put in
352. In T10 sizing alone took the worst path from -0.316 ns to +0.431 ns and no buffers
moved.

The buffering step also rebuilds the repeaters on the links of lanes 2 and 3. In T10, 14 of
lane 3's 54 outbound links turned east under the notch and crossed lane 1 to the receivers
at x 2,150 to 2,350 um, and none do now. After the step all of them run down the corridor beside lane 0 as chains
of up to 13 ``sg13g2_buf_1``. Nets with pins on both sides of y = 900 um near the corridor
rose from 203 to 234, and lane 3's outbound links among them from 30 to 48. With the
corridor full, the router takes the rest over the lanes on TopMetal1, where a 7.2 um gcell
holds two wires.

Trials
------

Each trial ran the placement stage from the same global placement and then the congestion
estimate (``flow/top/place.tcl`` and ``flow/top/congestion.tcl``). None reaches zero with
setup met, so none is in the flow.

================================================  ========  ==========  ===============
Setup repair of the placed top                    Overflow  TopMetal1   WNS after (ns)
================================================  ========  ==========  ===============
As in f798163                                     2,277     1,091       -0.11
No buffer removal                                 923       122         -0.19
No buffering and no buffer removal                273       0           -0.36
Lanes' ``scan_en`` pins on a buffer of their own  465       133         -0.15
``repair_design -max_wire_length 500``            1,538     781         -0.12
``repair_design -max_wire_length 800``            1,038     469         -0.15
================================================  ========  ==========  ===============

The trial without buffering confirms that the buffering step fills the corridor. The
TopMetal1 overflow goes and the rest sits on Metal3 and Metal5 in the south strip, but
``scan_en`` to lane 3 then misses by 0.36 ns.

Open
----

- The fix belongs with the lane's ``scan_en`` setup or with how the top drives the lanes'
  ``scan_en``, so that sizing meets it and the links keep the repeaters of repair_design.
  Why the lane's view grew by 0.8 ns (the new lane RTL, or the technology LEF's via
  resistance in the lane's estimates and extraction) was not traced.
- The global route, detailed route, routed timing, EM and flat timing were not run for
  any trial.
