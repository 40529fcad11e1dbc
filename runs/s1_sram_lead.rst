S1: the SRAMs clocked ahead of their read data registers
========================================================

At 7.143 ns the reads of all seven SRAMs missed setup. An SRAM's read data leaves the
macro 6.80 ns after its clock at the slow corner and goes straight into a read data
register, while the tree builder balanced the SRAMs' clock pins against the registers. We
now clock each SRAM early by construction in the tree stage of both levels. All figures are
of working builds at four layout threads. Before means the build of 64a0273 (release 3.0's
constraints, no change of ours), after means commits 00df1bc and b688c4d. Slacks are taken
on sign-off's parasitics from ``signoff run ... --only slack,clocks``.

Cause
-----

The tree builder gave each SRAM clock pin a leaf like a register's. In the lane, A_CLK
and A_BIST_CLK each had a leaf of their own (buf_1 or buf_4). The pins therefore arrived
with the read data registers, and after the 5% OCV on the branches below the last shared
buffer the registers came 0.07 to 0.15 ns before the SRAMs at the slow corner. A leaf
buffer can only add delay, so we build the lead after the tree rather than ask the tree
builder for it.

Fix
---

A procedure in ``flow/common/sram_lead.tcl`` runs in both tree stages after the trees are
built and the SDC is read with propagated clocks, so that the timing repairs after it,
hold repair among them, see the new clocking. For each SRAM it proceeds as follows.

- One new buffer drives A_CLK and A_BIST_CLK together.
- Its input is tried on every net above the old leaf whose clock rises where the leaf's
  does, with 8 loads at most counting the new buffer. It is tried with buf_2 to buf_16,
  placed at the net's driver, halfway or at the old leaf.
- We keep the trial whose slow lead comes nearest at or above 0.65 ns, with the SRAM's clock
  slew at slow at most 0.15 ns. Sign-off holds clock pins to 150 ps at the typical corner.
- Leaves left without a load are removed. The lane lost 7, namely six SRAM leaves and the
  buffer above two of them. The top lost 4.

The lead is measured from the timer's arrivals. At slow it is the earliest read data
register's early arrival less the SRAM's late arrival, plus the pessimism removed at the
pin where the branches part. At fast it is the lead that hold of the read sees. Once every
SRAM has moved, each lead is measured again. A lead under 0.55 ns, a clock slew over
0.15 ns or a net over 8 loads then fails the stage. The leads go to the stage log and to
``sram_lead.rpt``. On the lane with the floor set to 2.0 ns, the stage exited 1 with a FAIL
line for each SRAM.

The first columns of the lane's report::

    u_estimate.u_macro       -0.128/+0.068   +0.650/+0.352   0.073/0.037  clknet_2_1__f_clk   8 sg13g2_buf_4
    u_measured.u_macro       -0.115/+0.074   +0.809/+0.450   0.070/0.034  clknet_2_1__f_clk   8 sg13g2_buf_4
    u_reconstructed.u_macro  -0.167/+0.075   +0.664/+0.381   0.073/0.037  clknet_2_1__f_clk   8 sg13g2_buf_4

At the top, history0 hangs on ``clknet_8_2__f_clk_root7132`` (4 loads), history1 and
history3 on ``clknet_9_6__f`` (3) and history2 on ``clknet_9_5__f`` (2).

We chose the target from both sides. The worst read of release 2.1, re-timed at 7.143 ns,
needed 0.55 ns for +0.10 ns. The other 0.10 ns covers the change from the tree stage's
estimates to sign-off. Against that, the worst setup into an SRAM pin was +2.217 ns before
(lane, A_BIST_DIN). Hold into the SRAM pins gains the lead. Hold of the read has the
macro's 2.3 ns clock-to-output at fast against a lead of under 0.45 ns. No register stage
was needed.

The first top built with the lead stopped in its route stage on the no-load check. The
route stage's repair had put ``load_slew8259`` in front of an antenna diode alone. The
route stage now moves such a diode back to the buffer's input net and removes the buffer,
before the nets are routed again (b688c4d).

Leads
-----

Lead at slow / fast in ns. Tree stage figures come from estimates. Routed figures come
from sign-off's parasitics, taken from the worst read path's clock delays (capture plus
pessimism removed, less launch).

=================  ==================  ==================  ==================
SRAM               Before, routed      Tree stage, after   After, routed
=================  ==================  ==================  ==================
u_measured         -0.070 / +0.095     +0.809 / +0.450     +0.799 / +0.411
u_reconstructed    -0.089 / +0.108     +0.664 / +0.381     +0.727 / +0.407
u_estimate         -0.087 / +0.097     +0.650 / +0.352     +0.674 / +0.361
u_history0         -0.113 / +0.056     +0.747 / +0.426     +0.793 / +0.413
u_history1         -0.079 / +0.046     +0.650 / +0.374     +0.659 / +0.360
u_history2         -0.149 / +0.050     +0.650 / +0.357     +0.695 / +0.349
u_history3         -0.068 / +0.050     +0.655 / +0.366     +0.674 / +0.348
=================  ==================  ==================  ==================

Slacks
------

The worst slack of each class in ns, in func, from a timing session of our own on
sign-off's parasitics. On the lane this session reads 0.04 ns under the sign-off command's
own worst setup and hold.

==========================================  ===============  ===============  ===============
Class                                       2.1 at 7.143     Before           After
==========================================  ===============  ===============  ===============
Lane read, refill_data (setup, slow)        -0.446           -0.328           +0.449
Lane read, measured_data                    -0.430           -0.306           +0.555
Lane read, estimate_data                    -0.359           -0.340           +0.416
Top read, history_read (worst of four)      -0.341           -0.341           +0.469
Lane into SRAM pins (setup, slow)           +1.369           +2.217           +1.989
Top into SRAM pins (setup, slow)            +4.07            +2.935           +2.511
Lane into SRAM pins (hold, fast)                             +0.019           +0.111
Top into SRAM pins (hold, fast)                              +0.124           +0.129
Lane read (hold, fast)                                       +2.149           +1.846
Top read (hold, fast)                                        +2.190           +1.831
==========================================  ===============  ===============  ===============

The top's four reads now read +0.469 to +0.594 ns. The worst paths into the SRAM pins are
A_BIST_DIN of u_reconstructed in the lane and A_BIST_EN of history0 and history2 at the
top.

Both levels
-----------

==============================================  ======================  ======================
Figure                                          Before                  After
==============================================  ======================  ======================
Sign-off slack, lane setup / hold               -0.307 / +0.038 ns      +0.439 / +0.125 ns
Sign-off slack, top setup / hold                -0.314 / +0.131 ns      +0.132 / +0.144 ns
Flat setup at slow / hold at fast               -0.344 / +0.019 ns      +0.052 / +0.110 ns
Gated branches, slow / fast                     0.079 / 0.035 ns        0.136 / 0.040 ns
Link skew, slow / fast                          0.031 / 0.027 ns        0.038 / 0.047 ns
Hold cells after route, lane / top              2,622 / 1,390           2,303 / 1,480
Top's global route, router's total / gcell      265 / 681               127 / 545
Route stage setup at slow, lane / top           -0.329 / -0.341 ns      +0.421 / +0.036 ns
==============================================  ======================  ======================

Before, the top's sign-off also failed min_period on ``u_lane0/clk`` by 0.340 ns. After,
it passes. The read data registers' own gates stay within 0.063 ns of the ungated
registers at slow.

Trials
------

S2, not kept. Among the trials within 0.2 ns above the target, the kept trial is the one
that delays the other loads of the chosen net least. In S1 the lane's three buffers stand
at the old leaves. The long wires from ``clknet_2_1__f_clk`` to them delayed that net's
other loads by 0.02 to 0.04 ns each, and the lane's gated branches moved by up to 0.09 ns
against its ungated registers. The worst is the engine's accumulator gate, -0.050 ns before and
-0.136 ns after. S2 put the buffers beside the net's driver (buf_16, buf_8, buf_16), which
added 0.006 to 0.009 ns each. Its lane leads were +0.720, +0.835 and +0.732 ns at the tree
stage, and its gated branches 0.102 ns at slow. Lane sign-off read +0.443 / +0.127 ns.

The top then failed sign-off setup by 0.046 ns, from ``scan_in[38]`` to
``u_lane3/scan_in[1]``. On that path a buf_1 drives 156 fF with a 0.98 ns slew, and flat
timing read -0.166 ns. The top's input port paths moved by up to 0.35 ns from one of
these builds to the next. On sign-off's parasitics the worst paths read as follows (ns):

===============  ======  ======
From             Before  After
===============  ======  ======
``rx_data*``     +0.410  +0.055
``scan_in*``     +0.363  +0.126
``vid_ready``    +0.021  +0.291
===============  ======  ======

S2's selection is the better one for the tree. We did not keep it while the top's port
paths decide the outcome.

What failed or went unchecked
-----------------------------

- Flat setup at slow is +0.052 ns, under the +0.10 ns target. The path runs from
  ``rx_data[16]`` to ``u_dispatch.rx_data_q[16]``, where a buf_2 drives 0.425 pF and a
  1.19 ns hold delay cell follows. It does not pass through an SRAM. The top's sign-off
  slack of +0.132 ns is the same path.
- The gated branches pass at 0.136 ns at slow, against a bar of 0.15 ns (0.079 before).
- The top's global route ends 127 tracks over by the router's total and 545 in the gcell
  table, against the targets of 31 and 111. Before our change it was 265 and 681.
- EM, power, DRC, LVS, the gate-level simulations and the equivalence of the final netlist
  were not run. The new buffers change only clock nets.
- The check of routed wires in the route stage found nothing over its limits. The diode
  repair acted once, on the top of S1, and was not tried on a planted case.
- Our own timing session read the lane 0.04 ns under the sign-off command's worst setup
  and hold. Why was not found.
