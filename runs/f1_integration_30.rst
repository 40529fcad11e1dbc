F1, F2, M1 and M2: release 3.0 put together
===========================================

Release 2.1's layouts were first timed at 7.143 ns to find the path classes that fail
(run F1). The changes of runs S1 (SRAM leads), P9 and P10 (reset trees, port regions) were
then built together (F2), the port regions taken out again (M1), and the repair margins
derived from M1 and applied (M2). Every build ran ``make views`` at 4 layout threads.
Sign-off figures come from ``signoff run ... --only slack,clocks`` at ``-j 6``, flat figures
from ``make flat-timing`` on those runs' parasitics.

F1: release 2.1 at 7.143 ns
---------------------------

The routed databases of 0917c9f (the build of runs R9D and R10) were timed with the new
SDCs on the sign-off parasitics of run R10, per level, and the placed databases on the
flow's estimates. The specification's table (Release 3.0, Path classes at 140 MHz) is
taken from this run. Only the reads of the 512x64 and 512x32 SRAMs (-0.446 and -0.341 ns)
and the engine's rotation paths (-0.159 ns) fail. The flat session read -0.487 ns, and the
flat link paths +1.144 ns into the lanes and +0.693 ns out of them, from which the lanes'
port budgets of 4.6 and 4.9 ns are set.

F2: SRAM leads, reset trees and port regions together
-----------------------------------------------------

With the three branches merged the reads passed, but the top failed at sign-off by
-0.037 ns and flat timing by -0.211 ns, and the slow link skew of lane 0 read 0.106 ns
against the bar of 0.10. The sample registers in their region at the notch hang on a long
clock branch, 0.43 ns late at slow against the hub's link registers, so both the path from
rx_data_q into lane_down_data and the one from rx_sof_q through the hub's logic back to
rx_ready lost that much. Their inputs, with the registers beside the pins, needed hold
padding, and the global route stage's estimates added up to five delay cells on rx_data.
Release 2.1's placement had left every top port path at least +0.2 ns at 7.143 ns, so the
regions were taken out (e0e7ae7). In the same build the stages now read the SDC again
once their parasitics are in, which sign-off does too, and which moved the top's hold
repair onto a reference register chosen on the stage's wires.

M1 and M2: repair margins
-------------------------

M1 is the build of F2 without the regions, at release 2.1's margins. Its stage figures
against flat timing give the margins of the specification (Release 3.0, Repair margins),
and M2 is the build with them.

=============================  ==================  ==================
Figure                         M1                  M2
=============================  ==================  ==================
Lane sign-off setup / hold     +0.311 / +0.110 ns  +0.320 / +0.063 ns
Top sign-off setup / hold      +0.462 / +0.136 ns  +0.264 / +0.116 ns
Flat setup / hold              +0.276 / +0.094 ns  +0.189 / +0.052 ns
Lane view's minimum period     6.891 ns            not read
Link skew slow / fast          0.054 / 0.033 ns    0.053 / 0.024 ns
Gated branches slow / fast     0.095 / 0.071 ns    0.087 / 0.064 ns
Hold cells after route         2,306 / 1,142       1,023 / 502
Top overflow, router / table   65 / 111            101 / 323
=============================  ==================  ==================

The flow's own route figures were lane +0.279 / +0.078 ns and top +0.341 / +0.121 ns in
M1, so the flow reads within 0.03 ns of flat timing on the lane's setup and the top's
hold, the two figures that the route-stage margins bear on. The flat design's mean clock
arrival at fast stood 0.025 ns after the top's (reference registers
u_lane0/u_engine.window[8][28] at 0.99 to 1.19 ns and u_monitor.window_count[46] at 0.99
to 1.14 ns), where run T7 had it 0.134 ns ahead.

The smaller hold margins took about 1,900 hold cells out of the design. The top's
overflow moved from 65 to 101 by the router's count, within the scatter that the overflow
has shown on changes that do not touch the corridor (runs P2 to P6). The route budget of
M2 has 78 Metal2 and 90 Metal4 wires across the corridor beside lane 0 at 665 um, against
80 and 92 in release 2.1.

Not checked in these runs: power, EM, DRC, LVS and the gate-level runs, which the record
run covers.

F3: the merged build before the record run
------------------------------------------

The lane's grid of run E3, the removal of loadless repair buffers and the held sample nets
of run G2 were then merged onto M2 and built at 66a5069. The figures, against M2:

=============================  ==================  ==================
Figure                         M2                  F3
=============================  ==================  ==================
Lane sign-off setup / hold     +0.320 / +0.063 ns  +0.364 / +0.086 ns
Top sign-off setup / hold      +0.264 / +0.116 ns  +0.511 / +0.108 ns
Flat setup / hold              +0.189 / +0.052 ns  +0.332 / +0.069 ns
Link skew slow / fast          0.053 / 0.024 ns    0.044 / 0.046 ns
Gated branches slow / fast     0.087 / 0.064 ns    0.138 / 0.057 ns
Hold cells after route         1,023 / 502         917 / 701
Top overflow, router / table   101 / 323           16 / 603
=============================  ==================  ==================

The router's count fell to 16 with the sample bus out of the corridor. The gcell table rose,
and 449 of its tracks are on TopMetal1 in gcells of capacity 2 along lane 1's west edge and
under the sample bus over lane 1's west band, which the router's own table does not count
as over. The slowest gated branch, 0.138 ns at slow against the bar of 0.15, is a gate of
the lane's engine under the tree net that now also feeds the three SRAM clock buffers
(run S1).
