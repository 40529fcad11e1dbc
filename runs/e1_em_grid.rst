E1 to E3: the supply grid's current density at 140 MHz
======================================================

Release 3.0 runs the core clock at 7.143 ns, and power follows the clock. We measured the
grid of release 2.1 on the 140 MHz build first (run E1), then changed the lane's grid
twice (runs E2 and E3). The top's grid is unchanged. Each level was built by ``make views``
at 4 layout threads, its tables made by the sign-off command's power and ir checks at
``-j 4``, and judged by ``make em`` (0.257 of the LEF's limit at 1.25 times peak).

The top's power run takes each lane's power from the lane's own whole run on the same GDS.
A power and ir run alone does not count as one, and the top's tables then carried no lane
current (14.13 mW in all). For E1 and E3 the top ran from a copy of ``signoff/ixr.toml``
under ``build/signoff/config`` with ``power.macro_mw.ixr_lane`` set to the lane's measured
power of the same build, the figure that the lane's whole run reports from the same power check.

Cause
-----

In E1 the lane failed the check, with 14 Metal1 items over the bar, all on one VDD rail
at y 491.4 um from the last TopMetal1 pair (x 1,242.4 um) 60 um into the east band. Three
16x clock drivers sit on that rail at 1,255, 1,271 and 1,305 um::

    Metal1      261586    0.257    0.2840 mA/um       110.5%    14  VDD Metal1 wire 0.440 um wide at (1243.350, 491.400)

The east band has no TopMetal1, and its rails reach Metal5 only through 1 um Metal4 links
every 40 um. Such a link has two cuts a layer, about 30 ohm from rail to Metal5, against
about 9 ohm for the stack under a 4 um TopMetal1 strap, so the rails drew the band's
drivers from the last pair's stacks.

With 2 um links (five cuts) every 20 um in the east band and links halfway between the
pairs (E2), the drop halved and 2 items stayed over the bar, on another VDD rail in the
band at 1,349 um (103.7%). The rail carried about 90 uA past three links that each gave
it under 20 uA. The band takes its current sideways from the last pair, and the rails
share that current with the Metal5 straps by conductance: four rails of a net (3.3 each,
in um of width over ohm a square) beside one 2.2 um strap (21.4) every 30.24 um, so the
rails carried about 38% of it.

Fix
---

- The east band's Metal4 links are 2 um wide at a pitch of 20 um (were 1 um at 40). The
  west band keeps its links.
- A pair of 2 um Metal4 links stands halfway between each two TopMetal1 pairs, from 362
  to 1,199.6 um.
- The Metal5 straps lie at 15.12 um (were 30.24), in the same gaps between the rails, so
  the rails carry about 23% of the band's sideways current.
- The bands keep no TopMetal1. The floorplan check passes on the placed and the routed
  lane (both bands 0 shapes, 50.5% placed, 53.6% routed).

Result
------

=====================================  ======================  ======================  ======================
Figure                                 E1, 2.1 grid            E2, links               E3, links and Metal5
=====================================  ======================  ======================  ======================
Lane power (sign-off)                  31.31 mW                30.70 mW                31.03 mW
Lane Metal1                            110.5% (14 over)        103.7% (2 over)         87.1%
Lane Via1 to Via3                      24.9%                   6.8%                    7.9%
Lane Metal4 / Via4                     7.3% / 13.3%            6.2% / 6.0%             6.2% / 7.4%
Lane Metal5 / TopVia1                  14.9% / 9.8%            15.2% / 11.7%           11.4% / 9.1%
Lane drop, VDD / VSS                   1.88 / 2.00 mV          0.88 / 0.88 mV          0.68 / 0.78 mV
Lane route, setup slow / hold fast     -0.329 / +0.043 ns      -0.334 / +0.098 ns      -0.325 / +0.098 ns
Lane hold cells after route            2,622                   2,530                   2,513
Lane global route, overflow            0                       3 (Metal2)              1 (Metal2)
Block power (sign-off)                 139.35 mW               not run                 138.77 mW
Top Metal1                             86.2%                   not run                 74.5%
Top TopMetal1 / TopVia2 / TopMetal2    75.8% / 24.9% / 51.8%   not run                 75.2% / 24.7% / 51.5%
Top drop, VDD / VSS                    7.62 / 6.49 mV          not run                 8.16 / 6.87 mV
Top route, setup slow / hold fast      -0.341 / +0.122 ns      stopped at the tree     -0.337 / +0.125 ns
Top hold cells after route             1,390                   stopped at the tree     2,074
Top global route, router / gcells      265 / 681               stopped at the tree     102 / 481
=====================================  ======================  ======================  ======================

The lane's worst item in E3 is a VDD rail at (1,206.5, 476.3) um, between the last
halfway link and the last pair, where the gated tree has put two 16x buffers and two 16x
inverters within 45 um of one rail. The top's worst in E1 is a VDD rail in the hub's
southwest corner at (1,955.0, 109.6) um, where the hub's gated trees put about a dozen
16x buffers, and in E3, on the same grid and a new placement, a rail in the same corner
at (1,950.1, 147.4) um. Release 2.1's worst, the corridor rail at (1,705, 1,270) um, is
not among the top's rails over 50% at 140 MHz. The static drop stays inside its budget:
in E3 the lane drops at most 0.07% and the top 0.68%, and the two worst figures added
give 8.9 mV, 0.75% of 1.2 V against 1.6%.

What failed or went unchecked:

- The top's grid was not changed. Its layout reran only because the lane's views changed,
  and its figures move with that. In E2 the top's tree stage stopped on its no-load check
  (``rebuffer7322`` from setup repair drove nothing). In E3 it passed, and the top's hold
  cells after route rose from 1,390 to 2,074 (1,622 of them in the hub), over the
  release's 1,775. The lane's port arcs at the fast corner moved by up to 0.19 ns with its
  new placement (hold constraints by -0.10 to +0.17 ns, against a rebuild of E1's lane);
  we did not trace the top's count further.
- The top's global route was already far over its 31 tracks and 111 gcells on the
  140 MHz build with the 2.1 grid (E1). It came out lower in E3, with the same top grid.
- The lane's margin in E3 is 2.9 points. The hottest rails of both levels lie under
  clusters of 16x clock drivers, which the tree stages place.
- Only power and ir ran; no whole sign-off run, flat timing, DRC or LVS was made on E3.
