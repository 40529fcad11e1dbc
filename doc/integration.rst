Integration notes
=================

Nordend-IXR is delivered as one hard block, ``ixr``, which contains four instances of the
hardened lane ``ixr_lane``. It runs at 1.20 V in IHP SG13G2. These notes give chip
integration what it needs to place, connect, power, time and test the block.

Figures come from the routed layouts in the runs table. Release 3.0 closes the same
design at a core clock of 7.143 ns (140 MHz); a 115 MHz part is the same layout run
slower. Its record run R12 gave the grid, power, tap and scan figures below (R12's peak
report). Outline and pin figures are release 1.0's (runs R1T and R1L), which releases 2.0
to 3.0 keep: the outlines, the partitions and the top's pins did not move.
The peak-load figures are printed by ``make peak-report``.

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
R12.

=====================  ==============  ======================  ===================
Scan ports             Domain          Chains                  Longest (flops)
=====================  ==============  ======================  ===================
scan_in/out[6:0]       clk             7, top's own            450
scan_in/out[7]         hclk            1                       341
scan_in/out[8]         tck, rising     1                       95
scan_in/out[9]         tck, falling    1                       1
scan_in/out[10+9i+j]   clk             chain j of lane i       483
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
the whole L. The chip's rings meet them at ten taps on TopMetal2, three pairs on the west
edge and two pairs on the south edge. The currents below are those of the top's static IR
run at the composed peak load, taken from its current tables as the current that leaves
each 10 um tap.

=====  =====================  ===============  =======================
Net    Tap (x, y in um)       Current at peak  At 1.25 times peak
=====  =====================  ===============  =======================
VDD    west (1, 662)          31.1 mA          38.8 mA
VDD    west (1, 1,742)        32.1 mA          40.2 mA
VDD    west (1, 2,882)        26.6 mA          33.3 mA
VDD    south (2,293.65, 62)   13.8 mA          17.3 mA
VDD    south (2,867.07, 62)   11.7 mA          14.6 mA
VSS    west (1, 642)          31.4 mA          39.3 mA
VSS    west (1, 1,782)        33.6 mA          42.1 mA
VSS    west (1, 2,862)        27.3 mA          34.1 mA
VSS    south (2,293.65, 42)   12.7 mA          15.8 mA
VSS    south (2,867.07, 42)   10.3 mA          12.8 mA
=====  =====================  ===============  =======================

Run R12, from ``make peak-report`` on that run's current tables: the current in the grid's
TopMetal2 node nearest each tap, for the 138.38 mW drawn at 1.20 V and 140 MHz.

Peak load is composed: every lane counts with the power of its own run in a window in which
it iterates, and the hub's cells with a window in which a sweep loads while the detector
runs. The drops are static, with ideal supplies at the taps.

==========================================  =====================  =====================  =======
Figure                                      VDD                    VSS                    Run
==========================================  =====================  =====================  =======
Power of one lane                           30.98 mW                                      R12
Power of the block, lanes included          138.38 mW                                     R12
Hub's window in the workload                95.16 to 102.46 us                            R12
Drop inside a lane (limit 0.6%)             0.82 mV (0.07%)        0.79 mV (0.07%)        R12
Drop at the top (limit 1.0%)                7.72 mV (0.64%)        6.12 mV (0.51%)        R12
Worst summed drop, tap to a lane's cells    7.89 mV (0.66%),       6.91 mV (0.58%),       R12
(bar 1.6%, 19.2 mV)                         lane 1                 lane 1
Drop left to the chip before the taps       11.31 mV               12.29 mV               R12
==========================================  =====================  =====================  =======

The block meets 2% per rail at 1.25 times peak with ideal taps, which is 1.6% at the
measured peak because the drop scales with current. The last row is what remains of that
1.6% on the worst path, and it is the most the chip's bumps and rings may drop up to the
taps at peak if the whole path from a bump to a lane's cells is held to the same limit.

In run R12 the lane's 10 um first TopMetal1 strap beside the west tap at (1, 1,742)
carries 74.8% of the EM bar (0.257 of the LEF's DC limit at 1.25 times peak) and the widest
TopMetal2 strap 51.1%, so the chip's connection to each west tap must cover the full width
of its strap. The block's worst item is a VDD Metal1 rail in a lane, at (1,370.2, 499.0)
in the lane's frame, with 83.0% of the bar; the top's own worst is a VDD Metal1 rail in
the hub at (1,993.0, 64.3), with 77.4%.

.. figure:: images/ixr_drop.png
   :width: 100%

   Static drop of the top at peak load, VDD and VSS, run R12 (drawn by ``make peak-report``).

What the chip adds
------------------

- VDD and VSS rings on TopMetal2 that meet the ten taps, sized for the currents above.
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

The views of the release build (commit 319e080) passed ``signoff`` at both levels.
