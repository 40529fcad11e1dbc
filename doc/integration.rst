Integration notes
=================

Nordend-IXR is delivered as one hard block, ``ixr``, which contains four instances of the
hardened lane ``ixr_lane``. It runs at 1.20 V in IHP SG13G2. These notes give chip
integration what it needs to place, connect, power, time and test the block.

Figures come from the routed layouts in the runs table. Release 3.3 closes the design at
a core clock of 7.143 ns (140 MHz); a 115 MHz part is the same layout run slower. Its
record run R19 gave the scan, supply tap, power, drop and current density figures below
(that run's peak report). Outline and pin
figures are release 1.0's (runs R1T and R1L), which later releases keep: the outlines,
the partitions and the top's signal pins did not move. The peak-load figures are printed
by ``make peak-report``.

Outline
-------

=====================  ========================================  ============
Item                   Size or place (um)                        Source
=====================  ========================================  ============
Block (bounding box)   3,440.48 x 3,421.04                       R1T layout
Notch                  x above 1,720.24 and y above 1,710.52     R1T layout
Lane outline           1,650.24 x 1,058.40                       R1L layout
u_lane0                lower left (30.24, 136.08), R0            R1T layout
u_lane1                lower left (1,720.32, 622.44), R0         R1T layout
u_lane2                lower left (30.24, 1,234.38), R0          R1T layout
u_lane3                lower left (30.24, 2,332.68), R0          R1T layout
=====================  ========================================  ============

Coordinates are in um from the southwest corner. The notch is the northeast quarter, which
belongs to the receiver front end. The block holds no cell, wire or grid shape there on any
layer, from Cont to TopMetal2, and its LEF states this as obstructions.

Pins
----

Signal pins lie on the block's edges by interface. The positions are the pin centres in the
R1T layout.

==============  =====  =======  ===========================================  ==========================
Edge            Pins   Layer    Ports                                        Position (um)
==============  =====  =======  ===========================================  ==========================
Notch, upright  11     Metal3   rx_data[7:0], rx_ready, rx_sof, rx_valid     x 1,719.5, y 1,800 to 1,834
Notch, level    24     Metal2   rx_data[31:8]                                y 1,709.8, x 1,730 to 1,775
West            35     Metal3   vid_data[31:0], vid_ready, vid_sof,          x 0.4, y 39 to 96
                                vid_valid
South           94     Metal2   scan_en, scan_in[45:0], scan_out[45:0],      y 0.4, x 1,320 to 1,677
                                test_mode
South           7      Metal2   clk, rst_n, tck, tdi, tdo, tms, trst_n       y 0.4, x 1,740 to 1,787
South           97     Metal2   AHB-Lite, hclk, irq                          y 0.4, x 1,814 to 2,183
==============  =====  =======  ===========================================  ==========================

The rx pins sit at the notch's inner corner, so the front end's bus stays short. The clock
and reset pins sit by the clock root at the hub's west end.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers, in mode func.
Every input is driven by sg13g2_buf_4 and every output sees 10 fF, for budgets and
electrical checks alike. These are the assumptions of the block's constraints and its
sign-off, and the chip must meet them or time the ports again.

====================================  ======  ============  ============  ====================
Ports                                 Clock   Input delay   Output delay  Note
====================================  ======  ============  ============  ====================
rx_data, rx_valid, rx_sof, rx_ready   clk     3.5 ns        3.5 ns
vid_data, vid_valid, vid_sof,         clk     4.3 ns        4.3 ns
vid_ready
AHB-Lite inputs, hresetn              hclk    9 ns          9 ns          hrdata, hreadyout,
                                                                          hresp and irq out
tdi, tms, tdo                         tck     10 ns         10 ns         tdo launched on the
                                                                          falling edge
scan_in, scan_out, scan_en            chain   period / 4    period / 4    10 ns at the 40 ns
                                                                          shift clock
====================================  ======  ============  ============  ====================

Input hold is met with an input delay of 0 ns at every port.

Clocks
------

======  ===========  ===========  ===================================================
Clock   func period  shift        Source and relation
======  ===========  ===========  ===================================================
clk     7.143 ns     40 ns        core and lanes, from the chip's core clock (8.695 ns in the 115 MHz grade)
hclk    20 ns        40 ns        AHB-Lite, asynchronous to clk
tck     50 ns        40 ns        TAP, asynchronous to clk and hclk
======  ===========  ===========  ===================================================

The three clocks are asynchronous to each other, and every crossing inside the block is
synchronized. Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% OCV and an uncertainty of 0.26 ns (setup) and 0.05 ns (hold).

The clock root buffer stands at the hub's west end beside the clk pin. Its trunks to the
lanes are drawn at twice minimum width and spacing for RMS heating at 125 C, and the clock
tree balances each trunk with the lane's own insertion delay. The chip delivers clk to its
pin and sees the block's clock latency in the Liberty views.

Resets
------

Each reset is asserted asynchronously.

=========  ===========================  ==========================================================
Reset      Minimum length               Alone, it does the following
=========  ===========================  ==========================================================
rst_n      4 clk cycles (28.6 ns at     Clears the core and all four lanes through their own
           140 MHz, 34.8 ns at          synchronizers. rx_ready and vid_valid are low during the
           115 MHz)                     reset, and rx_ready stays low until the core has fetched
                                        its configuration again. AHB registers and the TAP keep
                                        their state.
hresetn    2 hclk cycles (40 ns)        Resets the AHB slave, irq and STATUS. It must be released
                                        synchronously to hclk. The core then runs with the reset
                                        configuration from the next sweep. Traffic continues.
trst_n     2 tck cycles (100 ns)        Puts the TAP in Test-Logic-Reset and drops the BIST
                                        request. A BIST run in progress finishes. The core and the
                                        slave are unaffected.
=========  ===========================  ==========================================================

:doc:`interface` (sections Sample streams and Requests that meet) gives when rx_ready is
high and what each reset does to transfers in flight. In test_mode every domain takes its
reset straight from its port.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. There is no boundary-scan
register.

=========  =============  ======  ====================================================
IR code    Instruction    DR      Use
=========  =============  ======  ====================================================
4'b0001    IDCODE         32      32'h1D0E_0001, selected after Test-Logic-Reset
4'b0100    MBIST_CTRL     1       BIST request, a level: 1 starts a run, 0 ends it
4'b0101    MBIST_STATUS   17      {done, fail[15:0]}, fail[0] shifted out first
4'b1111    BYPASS         1       also every other code
=========  =============  ======  ====================================================

IDCODE carries version 1, part number 16'hD0E0 and manufacturer 0 in bits 11:1, which the
chip sets. A BIST run tests all 16 SRAMs in about 45 us and holds rx_ready low meanwhile.
Fail bits [2:0] are lane 0 (measured, reconstructed, estimate), [5:3] lane 1, [8:6] lane 2,
[11:9] lane 3 and [15:12] history SRAMs 0 to 3.

Every flop is on a scan chain. The chains below were traced from the final netlists of run
R19.

=====================  ==============  ======================  ===================
Scan ports             Domain          Chains                  Longest (flops)
=====================  ==============  ======================  ===================
scan_in/out[6:0]       clk             7, top's own            451
scan_in/out[7]         hclk            1                       341
scan_in/out[8]         tck, rising     1                       95
scan_in/out[9]         tck, falling    1                       1
scan_in/out[10+9i+j]   clk             chain j of lane i       495
=====================  ==============  ======================  ===================

========  =======  =========  ==========================================================
Mode      scan_en  test_mode  Use
========  =======  =========  ==========================================================
func      0        0          normal operation, both held low by the chip
shift     1        1          every clock at 25 MHz, every clock gate open, resets held high
========  =======  =========  ==========================================================

Power
-----

TopMetal2 carries only VDD and VSS, as horizontal straps 10 um wide on a 60 um pitch over
the whole L. The chip's rings meet the block at ten taps on TopMetal2, each a pin of the
block on the die's edge:

- Three pairs on the west edge, at the strap ends beside lanes 0, 2 and 3. The pin is the
  strap's own 10 um, and the strap is 20 um wide from the edge to 50 um into its lane.
- Two pairs on the south edge under the hub, at stubs 10 um wide that run from the edge up
  to the first VSS strap (y 37 to 47) and the first VDD strap (y 57 to 67). The VSS strap
  is cut 5 um clear of each VDD stub.

The currents below are those of the top's static IR run at the composed peak load, with
an ideal supply 1 um inside the edge at each tap, taken from its current tables as the
current that leaves the tap.

=====  =====================  ========================  ===============  ===================
Net    Tap (x, y in um)       Pin on the edge (um)      Current at peak  At 1.25 times peak
=====  =====================  ========================  ===============  ===================
VDD    west (1, 662)          y 657 to 667              32.9 mA          41.2 mA
VDD    west (1, 1,742)        y 1,737 to 1,747          32.7 mA          40.9 mA
VDD    west (1, 2,882)        y 2,877 to 2,887          26.8 mA          33.4 mA
VDD    south (2,275.28, 1)    x 2,270.28 to 2,280.28    12.6 mA          15.7 mA
VDD    south (2,875.28, 1)    x 2,870.28 to 2,880.28    11.3 mA          14.1 mA
VSS    west (1, 642)          y 637 to 647              33.9 mA          42.4 mA
VSS    west (1, 1,782)        y 1,777 to 1,787          34.6 mA          43.3 mA
VSS    west (1, 2,862)        y 2,857 to 2,867          27.5 mA          34.3 mA
VSS    south (2,260.28, 1)    x 2,255.28 to 2,265.28    10.4 mA          13.0 mA
VSS    south (2,860.28, 1)    x 2,855.28 to 2,865.28    9.8 mA           12.3 mA
=====  =====================  ========================  ===============  ===================

Run R19, from ``make peak-report`` on that run's current tables, for the 139.51 mW drawn at
1.20 V and 140 MHz.

The ends of the TopMetal1 straps on the south edge are pins of VDD and VSS in the abstract
as well (6 um wide). The figures here assume that the chip feeds the block at the ten taps
alone.

Peak load is composed: every lane counts with the power of its own run in a window in which
it iterates, and the hub's cells with a window in which a sweep loads while the detector
runs. The drops are static, with ideal supplies at the taps.

==========================================  =====================  =====================  =======
Figure                                      VDD                    VSS                    Run
==========================================  =====================  =====================  =======
Power of one lane                           31.02 mW                                      R19
Power of the block, lanes included          139.51 mW                                     R19
Hub's window in the workload                66.86 to 74.06 us                             R19
Drop inside a lane (limit 0.6%)             0.62 mV (0.05%)        0.68 mV (0.06%)        R19
Drop at the top (limit 1.0%)                8.01 mV (0.67%)        6.82 mV (0.57%)        R19
Worst summed drop, tap to a lane's cells    7.98 mV (0.67%),       7.13 mV (0.59%),       R19
(bar 1.6%, 19.2 mV)                         lane 1                 lane 1
Drop left to the chip before the taps       11.22 mV               12.07 mV               R19
==========================================  =====================  =====================  =======

The block meets 2% per rail at 1.25 times peak with ideal taps, which is 1.6% at the
measured peak because the drop scales with current. The last row is what remains of that
1.6% on the worst path, and it is the most the chip's bumps and rings may drop up to the
taps at peak if the whole path from a bump to a lane's cells is held to the same limit.

In run R19 the lane's 10 um first TopMetal1 strap beside the west tap at (1, 1,742) carries
76.1% of the EM bar (0.257 of the LEF's DC limit at 1.25 times peak), the 20 um TopMetal2
strap at a west tap 52.6% and the south stubs at most 38.2% (a tap's current over the
stub's 10 um). A west tap carries up to
34.6 mA at peak, more than the 32.9 mA that 10 um of TopMetal2 may carry, so the chip's
connection there must cover the strap's full 20 um at the edge, not only the pin. At a
south tap it must cover the stub's 10 um. The block's worst item is the top's VSS Metal1
rail in the south strip at (1,411.2, 121.0), with 80.7%. The lanes' worst is a VDD Metal1 rail at
(1,049.6, 521.6) in the lane's frame, with 76.8%.

.. figure:: images/ixr_drop.png
   :width: 100%

   Static drop of the top at peak load, VDD and VSS, run R19 (drawn by ``make peak-report``).

What the chip adds
------------------

- VDD and VSS rings on TopMetal2 that meet the ten taps as the Power section states, sized
  for the currents above.
- Metal fill on every layer over the block, and the PDK's density rules checked on the
  chip. The block's GDS contains filler cells but no metal fill.
- The seal ring, which belongs to the chip's outline.
- The front end in the notch. Its wires may meet the rx pins only from the notch.
- The IDCODE manufacturer field, if the chip's TAP chain needs it.
- A chip-level DRC with the kit's extra rules that reads the block flat sees the kit's
  512x64 SRAM GDS inside the lanes: it draws 256 Metal1 pin shapes off the 5 nm grid, 3,072
  over the twelve lane SRAMs, which rule 3.1 metal1_pin_Offgrid flags (run R9D). The lanes'
  and the top's sign-off DRC take the kit's SRAMs, and at the top the lanes, as black
  boxes, and find nothing.

Hand-off views
--------------

``make views`` copies the views of both levels into ``build/views/ixr`` and
``build/views/ixr_lane``, and fails if any is missing or empty. The chip needs the top's set.
The lane's set is needed only to read the top's netlist and parasitics hierarchically.

====================================  ================================================
File                                  Content
====================================  ================================================
ixr.gds                               layout, lanes included
ixr.lef                               abstract with pins, supply straps and obstructions
ixr.v, ixr_pg.v                       netlist, without and with supply pins
ixr_slow.lib, ixr_typ.lib,            timing views at 1.08 V 125 C, 1.20 V 25 C and
ixr_fast.lib                          1.32 V -40 C
ixr_slow.spef, ixr_typ.spef,          extracted parasitics of the top level
ixr_fast.spef
ixr_func.sdc, ixr_shift.sdc           constraints of modes func and shift
====================================  ================================================

These are the views of the build of commit a9c7e66, release 3.3's layout, which passed
``signoff`` at both levels in its record run R19 and again, from a fresh clone of release
3.3 (9f6fef5), in its release run R20.
