E4 and E5: the south supply taps at the die's edge
==================================================

The requirements ask for five VDD and five VSS TopMetal2 taps where the chip's rings cross
the south and west edges. The west taps are the ends of straps that run out to the edge.
The south taps were not: the grid script put each one on the strap of its net nearest the
south edge, at (2,293.65, 42) and (2,867.07, 42) on the first VSS strap and at y 62 on the
first VDD strap, and sign-off fed ideal supplies there. No TopMetal2 crossed the south edge,
the VSS strap lay between the edge and the VDD strap, and the abstract closes TopMetal2 over
the die except at its pins, so a ring south of the block could reach neither strap. In run
R12 those four points carried 25.5 mA of VDD and 23.0 mA of VSS, about 22% of the block's
current, and the top's drop, the west taps' currents and the EM figures of the hub's
straps all rested on them.

Both runs use the build of b47aa2d, made by ``make views`` at 4 layout threads. E4 is that
build as it stands. E5 is the same build after the grid change, whose ``make views`` reran
the top from the grid stage. The two final DEFs have the same COMPONENTS and NETS
sections, so the layouts differ in the grid alone. Each top ran the sign-off command's
power and ir checks at ``-j 6`` (``--only power,ir``, an ``--out`` folder of its own),
then ``make em`` and ``make peak-report``. The top took the lane's power (31.02 mW) from a
whole sign-off run of the lane on the same GDS, copied into ``build/signoff/ixr_lane`` of
both builds.

Fix
---

- Each south tap is a pair of TopMetal2 stubs, 10 um wide, from the die's south edge to
  the first VSS strap (y 37 to 47) and the first VDD strap (y 57 to 67). Each stub is a pin
  of the block, 2 um deep at the edge, like the straps' own pins on the west edge.
- The VDD stub crosses the VSS strap, which is cut 5 um clear of it on each side (the
  wide-metal spacing). The VDD stub stands halfway between two TopVia2 stacks of the VSS
  strap, so that the cut takes no via, and the VSS stub meets the west end of the cut.
- pdngen draws each strap as a pin over its whole length too, and the stream draws pin
  shapes as metal. The grid script cuts that pin with the strap, and it fails if any VSS
  shape or pin comes within 5 um of a VDD stub.
- Sign-off feeds every tap 1 um inside the edge, as on the west edge. The south points are
  VSS at (2,260.28, 1) and (2,860.28, 1) and VDD at (2,275.28, 1) and (2,875.28, 1), in
  ``signoff/ixr_top.toml`` and in ``build/ixr/power_sources.txt``, which agree.

The abstract written by ``make views`` shows each stub as a pin on the edge::

    PIN VDD ...  LAYER TopMetal2 ;  RECT  2270.28 0 2280.28 2 ;  RECT  2870.28 0 2880.28 2 ;
    PIN VSS ...  LAYER TopMetal2 ;  RECT  2255.28 0 2265.28 2 ;  RECT  2855.28 0 2865.28 2 ;

A south tap carried at most 14.2 mA at peak in E4, and a 10 um stub may carry 32.9 mA at
peak (0.257 of the LEF's limit at 1.25 times peak, as for the west taps). The stubs read
30.2% to 38.4% of the bar in E5.

Result
------

================================  ==========================  ==========================  ==========================
Figure                            R12 (66a5069)               E4, points on the straps    E5, stubs at the edge
================================  ==========================  ==========================  ==========================
Power, lane / block               30.98 / 138.38 mW           31.02 / 139.84 mW           31.02 / 139.84 mW
Top drop, VDD / VSS (1.0%)        7.72 / 6.12 mV              8.01 / 6.56 mV              8.23 / 6.87 mV
Lane drop, VDD / VSS (0.6%)       0.82 / 0.79 mV              0.62 / 0.68 mV              0.62 / 0.68 mV
Worst sum, VDD / VSS (1.6%)       7.89 / 6.91 mV, lane 1      7.74 / 6.83 mV, lane 1      7.99 / 7.15 mV, lane 1
EM worst, top                     77.4% (Metal1)              91.2% (Metal1)              86.7% (Metal1)
EM worst, lane                    83.0% (Metal1)              76.8% (Metal1)              76.8% (Metal1)
Top TopMetal1 / TopMetal2         74.8% / 51.1%               75.0% / 51.3%               76.0% / 52.7%
Top Metal5 / TopVia1              not in its record           30.2% / 11.6%               36.5% / 17.9%
VDD west (1, 662)                 31.1 mA                     31.1 mA                     33.0 mA
VDD west (1, 1,742)               32.1 mA                     32.2 mA                     32.7 mA
VDD west (1, 2,882)               26.6 mA                     26.7 mA                     26.8 mA
VDD south, first / second         13.8 / 11.7 mA              14.2 / 12.3 mA              12.6 / 11.4 mA
VSS west (1, 642)                 31.4 mA                     31.5 mA                     34.1 mA
VSS west (1, 1,782)               33.6 mA                     33.8 mA                     34.6 mA
VSS west (1, 2,862)               27.3 mA                     27.3 mA                     27.5 mA
VSS south, first / second         12.7 / 10.3 mA              13.0 / 10.9 mA              10.4 / 9.9 mA
================================  ==========================  ==========================  ==========================

Tap currents are at the measured peak, from the peak report. The south taps of R12 and E4
are the points on the straps at x 2,293.65 and 2,867.07 um, those of E5 the stubs. The
sum of each net's taps is 116.5 mA in E4 and E5.

The stubs add about 57 um of TopMetal2 in front of each south tap, so the south taps take
24.0 mA of VDD and 20.3 mA of VSS (26.5 and 23.9 mA in E4) and the west taps the rest. The
top's worst drop stays in the corridor beside lane 1, at the same cells, and rises by
0.22 mV on VDD and 0.31 mV on VSS. Along the hub's south edge (its cells below y 70 um) the
median drop rises from 1.22 to 1.97 mV on VDD and from 1.17 to 2.29 mV on VSS, since E4's
ideal points held the first straps themselves at the supply. Every drop stays inside its
share::

    ixr       VDD    8.23 mV  0.686%     1%  clkbuf_leaf_0_clk_root7042 (1687.75, 1243.18)
    ixr       VSS    6.87 mV  0.572%     1%  rebuffer4544 (1716.78, 1126.13)
    peak report: PASS, worst summed drop 7.99 mV (42% of 1.6%) u_lane1 VDD, worst EM 86.7% ixr Metal1

The top's worst EM item is the same VDD Metal1 rail in both runs, at (2,123.2, 102.1) um
beside a 16x clock buffer of the hub, 170 um west of the first south tap. It reads 91.2% in
E4, over release 3.0's 90%, and 86.7% in E5. The Metal5 and TopVia1 worst items of E5 lie
at (2,845.7, 45.0) um, where the second south tap's VSS current leaves the cut strap for the
nearest VSS stack. The grid needed no further change.

The sign-off command's grid, routing, LVS and DRC checks (main rules), each run alone at
``-j 6`` with its own ``--out`` folder, pass on E5's layout, in 25 s, 88 s, 339 s and
453 s. LVS and DRC take the lanes as black boxes by their own passing run.

A window DRC trial (E5D) cut two 240 x 160 um windows of the top's GDS around the south
taps and ran the kit's KLayout deck on them (main rules, no density, no extra rules). Every
marker lies on a window's cut edge, 249 and 325, as on E4's GDS at the same windows, and
none inside. A 1 um gap planted between the VDD stub and the cut strap gave one TM2.b
marker.

What failed or went unchecked:

- The first layout of the stubs cut the VSS strap but left its pin whole, and the GDS
  then held a VSS pin shape on TopMetal2 across both VDD stubs. The window DRC showed
  nothing, since the pin merged with the metal and a short is no DRC rule. It was seen in
  the GDS's shapes, and its power run was stopped. The grid stage's check for VSS shapes
  near a VDD stub fails on that layout.
- No whole sign-off run was made on E5. Its antenna, timing and electrical checks, the
  kit's extra DRC rules and density were not run.
- The lane's whole run that both tops took their lane power from verdicts FAIL on its record
  check alone, since the RTL of b47aa2d moves its figures from R12's.
- The abstract also has pins at the south ends of the TopMetal1 straps, 57 a net, 6 um
  wide. A chip could feed the straps through them, which no run models.
- The west taps' pins are their straps' 10 um, while the strap is 20 um wide at the edge,
  and a west tap carries up to 34.6 mA at peak in E5, over the 32.9 mA that 10 um may carry.
  The integration notes ask the chip to cover the full 20 um. The pins were not widened.
- ``signoff/ixr_top.toml`` and ``power_sources.txt`` were compared by hand. No check holds
  them together.
- The chip's rings and bumps are not modelled. The drops are static, with ideal supplies at
  the ten points.
