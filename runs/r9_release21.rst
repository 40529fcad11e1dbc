R9: the release run of release 2.1
==================================

``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of 0917c9f, with the build folder
empty, an empty HOME, 4 layout threads and the sign-off command at -j 12. It differs from
run R8's commit by the route stage's recheck of capacitance and slew on the routed wires
(9af12f4), by R8's figures in ``runs/signoff.csv`` and by documents. Wall time 73 min
59 s. The summary::

    build-lane       PASS  setup slow 1.108; hold slow 0.188; setup fast 3.805; hold fast 0.089;
    build-top        PASS  setup slow 1.189; hold slow 0.334; setup fast 3.112; hold fast 0.121;
    views            PASS  24 files under build/views
    signoff-ixr_lane PASS  30 passed; setup_slack_ns=1.1055 hold_slack_ns=0.075988
    signoff-ixr      PASS  31 passed; setup_slack_ns=1.2109 hold_slack_ns=0.13495
    flat-timing      PASS  worst setup 1.065 ns, hold 0.061 ns
    em-lane          PASS  worst Metal1 73.6% of the bar, 0 over
    em-top           PASS  worst Metal1 80.0% of the bar, 0 over
    peak-report      PASS  worst summed drop 6.83 mV (36% of 1.6%) u_lane1 VDD, worst EM 80.0% ixr Metal1
    power-lane       PASS  flops 4312 10.98 mW, clock buffers 830 6.40 mW, idle free-running 402 flops 1.93 mW
    power-top        PASS  flops 3586 6.02 mW, clock buffers 848 3.82 mW, idle free-running 636 flops 2.60 mW
    scan-sim         PASS  9 chains, 1024 shift cycles;46 chains, 1024 shift cycles
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected
    xcheck           PASS  2 of 2 levels known after reset
    check-floorplan  PASS  53.9% of 1.724 mm2;39.2% of the top's own core, 1.775 mm2 (no target)
    global-route     PENDING router's total 31 (Metal1 0, Metal2 6, Metal3 2, Metal4 7, Metal5 16, TopMetal1 0), gcell table 111
    hold-cells       PASS  6_cts.odb: 596 (strip 110, corridor 1, hub 485); 7_grt.odb: 731 (strip 155, corridor 1, hub 570); 8_route.odb: 1775 (strip 420, corridor 3, hub 1347);
    make signoff: SIGNED OFF, open in signoff/pending: top-overflow

Both levels passed at the release bars, the lane with 30 checks and the top with 31,
among them the power goals (lane 25.46 mW of 26.0, block 114.23 mW of 122) and the record
check against R8's figures (37 of 37 at the lane, 38 of 38 at the top, all within 2%).
The top's electrical check, which failed in R8, passed: no pin over its capacitance limit,
the worst a history SRAM's output at 18.47 fF of 64. The route stage's recheck found one
pin over its limit on the routed wires and resized two cells (route log of run R10's
rebuild). The top's worst EM item reads 80.0% of the bar against R8's 79.5%, on Metal1 in
both; in R10 it is a VSS rail in the corridor between lane 2 and lane 1 at (1,705,
1,270) um (R8's place was not recorded). Every other figure is R8's. The bench figures are those of 2.0, as the function is.

At the release bars only the design's own bench counts for coverage and mutants, so the
meeting runs of run B7 are not in this run's figures: top lines 99.6%, branches 96.9%,
mutants 96.7%, control 75%; lane 100%, 99.3%, 96.7%, 85%.

Tap currents at the composed peak (mA, at peak and at 1.25 times)::

    VDD  (1, 662) 25.5 / 31.9     (1, 1742) 26.6 / 33.2     (1, 2882) 21.9 / 27.4
         (2293.65, 62) 11.5 / 14.4                          (2867.07, 62) 9.7 / 12.1
    VSS  (1, 642) 25.8 / 32.3     (1, 1782) 27.8 / 34.8     (1, 2862) 22.5 / 28.1
         (2293.65, 42) 10.6 / 13.2                          (2867.07, 42) 8.5 / 10.6

The run printed SIGNED OFF with the project item top-overflow open, as ``signoff/pending``
lists it. R9's build folder did not outlive its session, so the extra DRC rules ran on a
rebuild of the same commit (runs R9D and R10D below).

R9D: the extra DRC rules before any sign-off run
------------------------------------------------

A fresh clone of 0917c9f with an empty build folder, ``make views`` at 4 layout threads,
then ``make drc-extra-lane SIGNOFF_JOBS=6`` and ``make drc-extra SIGNOFF_JOBS=8`` side by
side. The lane passed: 862 rules, 0 markers, 891 s. The top failed::

    FAIL  drc          3 of 4 items passed, 10157 s
            fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1651.13, 3229.56) in ixr, ...
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)

With no run of the lane under ``build/signoff``, the sign-off command took the lanes' GDS
as part of the top and checked it flat, the kit's 512x64 SRAMs inside them included; at
the lane's own level the same SRAM is a black box. The markers are the 4 vertices of each
of the 256 Metal1 pin shapes, 0.6 um square, that the kit's GDS of
RM_IHPSG13_1P_512x64_c2_bm_bist draws off the 5 nm grid (the first at x = 1.471 um in the
macro, which is x = 36.511 um in lane 0's estimate SRAM at the top), in each of the 12
lane SRAMs: 256 x 4 x 12 = 12,288. They were counted with the layout library's Python
module on the kit's GDS, and their eight rows of y match the SRAMs' places in the four
lanes. None is a shape of the design. Release 2.0's R7D ran after its release run on the
same build, as R10D below did. ``make drc-extra`` now stops with a
message when the lane's sign-off run is missing from the build (seen to fail in a clean
checkout).

R10: the release run again on R9D's build
-----------------------------------------

``make signoff SIGNOFF_RELEASE=1`` in the same checkout. The stamps kept every layout
stage, so the run judged R9D's layouts; wall time 49 min 5 s. It printed the summary of R9
line for line (lane 30 and top 31 checks, slack, flat timing, EM 73.6% and 80.0%, summed
drop 6.83 mV, power census, scan, BIST, reset, floorplan, overflow 31 and 111, hold cells)
and ``make signoff: SIGNED OFF, open in signoff/pending: top-overflow``. Its peak report
gives the tables that the integration notes take::

    STATIC DROP (supply 1.20 V)
    ixr_lane  VDD    0.96 mV  0.080%   0.6%
    ixr_lane  VSS    1.12 mV  0.093%   0.6%
    ixr       VDD    7.11 mV  0.592%     1%   diode_302 (1686, 1266.3)
    ixr       VSS    6.80 mV  0.566%     1%   diode_302 (1686, 1270.08)
    SUMMED DROP, worst: u_lane1 VDD 6.83 mV (35.6% of 19.20 mV), u_lane1 VSS 6.19 mV
    EM, top: Metal1 80.0% (VSS rail at 1705.005, 1270.080), TopMetal1 61.8% (VDD 10 um
    strap at 69.040, 1743.960), TopMetal2 42.3% (VSS 20 um strap at the west tap, 1777)

R10D: the extra DRC rules after the release run
-----------------------------------------------

``make drc-extra SIGNOFF_JOBS=12`` after R10 on the same build::

    PASS  drc          3 of 3 items passed, 837 s
            note: black boxes, not checked inside: ixr_lane (passed in .../signoff/ixr_lane/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)

862 rules, 0 markers, 13 min 58 s. With R9D's lane result (862 rules, 0 markers) the
kit's extra rules find nothing on either level's release GDS of 2.1.
