R1: the release build
=====================

The release build is commit 319e080, rebuilt from a fresh clone by ``make signoff
SIGNOFF_RECORD=1``: both levels to GDS, the hand-off views, the sign-off command whole on the
lane and the top, and the project's checks on the final netlists and grids. Its figures were
recorded in runs/signoff.csv (commit fa380c8). The lane's run is R1L and the top's R1T. The
wall time was 32 minutes on top of the 10-minute rebuild, with the layout at 4 threads and
the sign-off command at 12.

Verdicts
--------

::

    make signoff: 2026-12-23T09:27Z, 319e080, 4 tool threads, signoff -j 12 --record
    check            state figure                                                         log
    build-lane       PASS  setup slow 0.391; hold slow 0.217; setup fast 1.176; hold fast 0.088;  build/signoff/logs/build
    build-top        PASS  setup slow 0.777; hold slow 0.420; setup fast 2.776; hold fast 0.138;  build/signoff/logs/build
    views            PASS  24 files under build/views                                     build/signoff/logs/views.log (4 
    signoff-ixr_lane PASS  29 passed; setup_slack_ns=0.73757 hold_slack_ns=0.07102        build/signoff/logs/signoff-ixr_l
    signoff-ixr      PASS  30 passed; setup_slack_ns=0.78387 hold_slack_ns=0.14602        build/signoff/logs/signoff-ixr.l
    flat-timing      PASS  worst setup 0.467 ns, hold 0.058 ns                            build/signoff/logs/flat-timing.l
    em-lane          PASS  worst Metal1 77.5% of the bar, 0 over                          build/signoff/logs/em-lane.log (
    em-top           PASS  worst TopMetal1 96.9% of the bar, 0 over                       build/signoff/logs/em-top.log (2
    peak-report      PASS  worst summed drop 9.61 mV (50% of 1.6%) u_lane1 VDD, worst EM 96.9% ixr TopMetal1 build/signoff
    scan-sim         PASS  9 chains, 1024 shift cycles;46 chains, 1024 shift cycles       build/signoff/logs/scan-sim.log 
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected             build/signoff/logs/bist-sim.log 
    xcheck           PASS  2 of 2 levels known after reset                                build/signoff/logs/xcheck.log (1
    check-floorplan  PASS  53.8% of 1.724 mm2;40.1% of the top's own core, 1.775 mm2 (no target) build/signoff/logs/check-
    wall time 32 min 8 s
    make signoff: SIGNED OFF

Both levels give SIGNOFF PASS: the lane 29 checks (setup +0.738 ns, hold +0.071 ns, 31.51 mW)
and the top 30 checks (setup +0.784 ns, hold +0.146 ns, 149.04 mW), with the sample latency
of 5 cycles against the locked goal of 8.

Flat timing
-----------

Both levels timed flat on the sign-off runs' parasitics, ``make flat-timing``::

    flat timing: slow  func  PASS  setup   0.467 ns (TNS    0.000)  hold   0.253 ns (TNS    0.000)  unannotated drivers 13
    flat timing: slow  shift PASS  setup   8.713 ns (TNS    0.000)  hold   0.253 ns (TNS    0.000)  unannotated drivers 13
    flat timing: fast  func  PASS  setup   2.763 ns (TNS    0.000)  hold   0.058 ns (TNS    0.000)  unannotated drivers 13
    flat timing: fast  shift PASS  setup   9.330 ns (TNS    0.000)  hold   0.058 ns (TNS    0.000)  unannotated drivers 13

IR and EM at peak load
----------------------

``make peak-report`` on runs R1L and R1T (the tap currents from the script of commit
c568954 on the same run's tables). Peak load is composed: each lane counts with the power of
its own run in a window in which it iterates, and the hub's cells take the window in which a
sweep loads while the detector runs. The drop maps are doc/images/ixr_drop.png and
doc/images/ixr_lane_drop.png. Two figures are estimates. The top's run loads each lane at
its supply pins, so the top's drop at a lane and the summed drop rest on the lane's abstract
rather than on one flat grid. Power is taken at the typical corner, where the SRAMs, most of
the peak, come from their Liberty models' tables alone.

::

    Peak load: lane run build/signoff/ixr_lane, top run build/signoff/ixr
    
    POWER AT PEAK
    Level          Power  Window
    ixr_lane    31.51 mW  activity from 186141 to 1038840 ns (852.7 us)
    ixr        149.04 mW  activity from 115841 to 124541 ns (8.7 us)
    The top counts each lane with 31.51 mW, from the lane's own run.
    
    STATIC DROP (supply 1.20 V)
    Level     Rail      Drop   Share  Limit  Worst place (ir check)               Worst node of the table
    ixr_lane  VDD    1.46 mV  0.121%   0.6%  clkbuf_leaf_189_clk (1619.5, 203.628) FILLER_52_3314 (1596.00, 204.12)
    ixr_lane  VSS    1.55 mV  0.129%   0.6%  clkbuf_leaf_189_clk (1619.4, 200.717) FILLER_52_3295 (1587.36, 200.34)
    ixr       VDD    9.40 mV  0.784%     1%  clkbuf_9_3_0_clk_root8601 (1708.08, 1265.79) FILLER_322_3495 (1684.80, 1266.3
    ixr       VSS    7.84 mV  0.653%     1%  load_slew6453 (1715.34, 1262.83)     FILLER_321_3563 (1716.48, 1262.52)
    
    SUMMED DROP, top at the lane's pins plus the lane's worst (bar 1.6%, 19.20 mV)
    Lane     Rail      Top     Lane      Sum  Share of bar
    u_lane0  VDD   4.73 mV  1.46 mV  6.18 mV        32.2%
    u_lane0  VSS   4.18 mV  1.55 mV  5.72 mV        29.8%
    u_lane1  VDD   8.16 mV  1.46 mV  9.61 mV        50.1%
    u_lane1  VSS   6.93 mV  1.55 mV  8.48 mV        44.2%
    u_lane2  VDD   5.88 mV  1.46 mV  7.34 mV        38.2%
    u_lane2  VSS   4.36 mV  1.55 mV  5.91 mV        30.8%
    u_lane3  VDD   5.09 mV  1.46 mV  6.55 mV        34.1%
    u_lane3  VSS   3.11 mV  1.55 mV  4.65 mV        24.2%
    
    EM AT 1.25 TIMES PEAK (share of 0.257 of the LEF's DC limit)
    Level     Layer        Share  Over  Worst item
    ixr_lane  Metal1       77.5%     0  VSS Metal1 wire 0.440 um wide at (1235.960, 366.660), table line 115856
    ixr_lane  Via1          9.5%     0  VSS Via1 via of 2 cuts at (1271.355, 351.540), table line 119024
    ixr_lane  Via2          9.5%     0  VSS Via2 via of 2 cuts at (1270.240, 351.540), table line 151102
    ixr_lane  Via3          9.5%     0  VSS Via3 via of 2 cuts at (1270.240, 351.540), table line 153848
    ixr_lane  Metal4        9.7%     0  VSS Metal4 wire 1.000 um wide at (1590.240, 132.300), table line 160095
    ixr_lane  Via4          6.7%     0  VSS Via4 via of 10 cuts at (1234.400, 366.660), table line 158506
    ixr_lane  Metal5       14.9%     0  VSS Metal5 wire 2.200 um wide at (1234.400, 255.150), table line 163987
    ixr_lane  TopVia1       7.3%     0  VDD TopVia1 via of 4 cuts at (1242.400, 531.090), table line 164078
    ixr_lane  TopMetal1     0.0%     0  VDD TopMetal1 wire 4.000 um wide at (562.000, 868.560), table line 165545
    ixr       Metal1       77.8%     0  VDD Metal1 wire 0.440 um wide at (1713.820, 1266.300), table line 31224
    ixr       Via1         29.2%     0  VDD Via1 via of 3 cuts at (1716.070, 1266.300), table line 31885
    ixr       Via2         29.2%     0  VDD Via2 via of 3 cuts at (1716.100, 1266.300), table line 122293
    ixr       Via3         29.2%     0  VDD Via3 via of 3 cuts at (1716.100, 1266.300), table line 124882
    ixr       Metal4       23.6%     0  VDD Metal4 wire 2.810 um wide at (3395.075, 509.502), table line 131776
    ixr       Via4         29.2%     0  VDD Via4 via of 3 cuts at (1716.100, 1266.300), table line 127471
    ixr       Metal5       34.4%     0  VDD Metal5 wire 2.000 um wide at (3383.835, 580.100), table line 136673
    ixr       TopVia1      13.3%     0  VDD TopVia1 via of 6 cuts at (3395.075, 580.100), table line 136711
    ixr       TopMetal1    96.9%     0  VDD TopMetal1 slanted link 4.000 um wide at (62.060, 1743.960), table line 137081
    ixr       TopVia2      44.8%     0  VDD TopVia2 via of 10 cuts at (63.040, 665.280), table line 137192
    ixr       TopMetal2    56.3%     0  VDD TopMetal2 wire 10.000 um wide at (95.240, 1742.000), table line 146622
    
    Drop maps: doc/images/ixr_lane_drop.png, doc/images/ixr_drop.png
    
    peak report: PASS, worst summed drop 9.61 mV (50% of 1.6%) u_lane1 VDD, worst EM 96.9% ixr TopMetal1

::

    TAP CURRENTS OF THE TOP (mA)
    Rail Tap (x, y in um)        At peak   x 1.25
    VDD  (1, 662)                  30.7     38.4
    VDD  (1, 1742)                 32.5     40.6
    VDD  (1, 2882)                 27.0     33.7
    VDD  (2293.65, 62)             18.5     23.1
    VDD  (2867.07, 62)             15.6     19.5
    VSS  (1, 642)                  32.3     40.4
    VSS  (1, 1782)                 33.7     42.1
    VSS  (1, 2862)                 27.9     34.9
    VSS  (2293.65, 42)             16.7     20.9
    VSS  (2867.07, 42)             13.6     17.0

BIST, scan and reset on the final netlists
------------------------------------------

``make bist-sim``, ``make scan-sim`` and ``make xcheck`` in the same run, on the routed
netlists of both levels. BIST runs all 16 SRAMs through the TAP on good memories, then with a
stuck bit planted in lane 2's estimate SRAM (512x64, fail bit 8) and in history SRAM 1
(512x32, fail bit 13). Scan shifts every chain of both levels, the lanes' chains through the
top, in every domain::

    scan-sim: lane build/ixr_lane/final.v, top build/ixr/final.v
    SCAN PASS: 9 chains, 1024 shift cycles
    SCAN PASS: 46 chains, 1024 shift cycles
    bist-sim: lane build/ixr_lane/final.v, top build/ixr/final.v
    BIST PASS: fail bits 0000 as expected
    BIST PASS: fail bits 0100 as expected
    BIST PASS: fail bits 2000 as expected
    xcheck: lane build/ixr_lane/final.v, top build/ixr/final.v
    XCHECK PASS: {rx_ready vid_valid vid_sof hreadyout hresp irq tdo} known in all 575 clk cycles after reset
    XCHECK PASS: {down_ready up_valid bist_done} known in all 575 clk cycles after reset

Not run or open
---------------

- The top's global route ends with 337 tracks of overflow (router's total), against the plan's
  zero; the detailed route is clean. It stands in signoff/pending (run T16).
- The top's DRC in these runs uses the kit's main rules; the extra rules ran separately on the
  same GDS (``make drc-extra``, run R1D).

Extra DRC rules of the top
--------------------------

Run R1D, ``make drc-extra`` on the GDS of the same build (the committed configuration with
the kit's extra rules turned on, 3 cores, 830 s)::

    PASS  drc          3 of 3 items passed, 830 s
          ran 862 KLayout rules; markers in build/signoff/ixr_extra/drc
          note: black boxes, not checked inside: ixr_lane (passed in build/signoff/ixr_lane/report.json)
          note: density was not checked

The lane is checked with the extra rules in its own run (R1L), so the top's run leaves it as
a black box. Density is the chip's, after fill.

Release run
-----------

Run R2: a second fresh clone, of commit fa380c8 (the record added), rebuilt both levels
(``make lane-final gds-top views``, 10 minutes, the same final DEF as R1) and ran ``make
signoff SIGNOFF_RELEASE=1``, which applies the release bars and compares every figure with
the record::

    make signoff: 2026-12-23T09:53Z, fa380c8, 4 tool threads, signoff -j 12 --release
    check            state figure                                                         log
    build-lane       PASS  setup slow 0.391; hold slow 0.217; setup fast 1.176; hold fast 0.088;  build/signoff/logs/build
    build-top        PASS  setup slow 0.777; hold slow 0.420; setup fast 2.776; hold fast 0.138;  build/signoff/logs/build
    views            PASS  24 files under build/views                                     build/signoff/logs/views.log (3 
    signoff-ixr_lane PASS  30 passed; setup_slack_ns=0.73757 hold_slack_ns=0.07102        build/signoff/logs/signoff-ixr_l
    signoff-ixr      PASS  31 passed; setup_slack_ns=0.78387 hold_slack_ns=0.14602        build/signoff/logs/signoff-ixr.l
    flat-timing      PASS  worst setup 0.467 ns, hold 0.058 ns                            build/signoff/logs/flat-timing.l
    em-lane          PASS  worst Metal1 77.5% of the bar, 0 over                          build/signoff/logs/em-lane.log (
    em-top           PASS  worst TopMetal1 96.9% of the bar, 0 over                       build/signoff/logs/em-top.log (2
    peak-report      PASS  worst summed drop 9.61 mV (50% of 1.6%) u_lane1 VDD, worst EM 96.9% ixr TopMetal1 build/signoff
    scan-sim         PASS  9 chains, 1024 shift cycles;46 chains, 1024 shift cycles       build/signoff/logs/scan-sim.log 
    bist-sim         PASS  0000 as expected;0100 as expected;2000 as expected             build/signoff/logs/bist-sim.log 
    xcheck           PASS  2 of 2 levels known after reset                                build/signoff/logs/xcheck.log (2
    check-floorplan  PASS  53.8% of 1.724 mm2;40.1% of the top's own core, 1.775 mm2 (no target) build/signoff/logs/check-
    wall time 25 min 26 s
    make signoff: SIGNED OFF
