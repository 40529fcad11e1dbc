Nordend-IXR specification
=========================

Nordend-IXR removes the pulses of other radars from the receiver data of a marine radar and
refills the samples they spoiled. Sweeps of 1,024 complex cells arrive from the front end.
The top (``ixr``) deals them round-robin to four identical hardened lanes (``ixr_lane``,
instances ``u_lane0`` to ``u_lane3``), collects the cleaned sweeps and sends them on to the
video processor in arrival order. The unit is built in IHP SG13G2 on one core clock of
140 MHz (115 MHz up to release 2.1), with about 78,000 placed cells and 16 SRAMs in an
L-shaped outline.

A lane owns a sweep for up to four sweep periods. It compresses the sweep with the 32-chip
quadriphase code and sends the magnitudes to the detector in the top, which compares every
cell with the median of the three previous sweeps and returns up to eight ridge intervals.
The lane then blanks the raw samples behind each ridge and refills them by repeated
compression, target thresholding and reconvolution.

Ports, stream protocols, the register bit fields and the TAP are specified in
:doc:`interface`. Figures marked *(estimate)* rest on the planned cell counts and are
corrected from the first synthesis.

Parameters
----------

The package ``ixr_pkg`` holds the sizes that the lanes and the top share.

================  ==============  ==================================================
Name              Value           Meaning
================  ==============  ==================================================
ACCUMULATORS      12              P, complex accumulators of a lane's engine (even, 12 to 24)
CODE_LENGTH       32              chips in the code
CELLS             1024            cells (samples) of a sweep
WORDS             512             64-bit SRAM words of a sweep, two samples or cells each
ITERATIONS        2P              refill iterations of a sweep (24 at P = 12)
MAX_INTERVALS     8               ridge intervals of a sweep
CAP_BLOCKS        ceil(512/P)     reconvolution blocks of an iteration (43 at P = 12)
ACC_WIDTH         22              bits of an accumulator component
LANE_SCAN_CHAINS  9               scan chains of a lane
TOP_SCAN_CHAINS   10              scan chains of the top's own flops
SCAN_CHAINS       46              scan ports of the top
IDCODE            32'h1D0E_0001   TAP identification, also the ID register
================  ==============  ==================================================

P must be even so that the outputs of a block pack into whole 64-bit words. P is set to the
value in its range whose lane comes nearest the planned 17,000 cells. The first synthesis
gave 18,651 logic cells at P = 12, 20,296 at 14 and 21,308 at 16 (buffers and ties aside),
so P = 12.

Function
--------

Number formats
~~~~~~~~~~~~~~

- A sample is 32 bits, {Q[15:0], I[15:0]} in two's complement, with I in bits 15:0. The same
  format is used on rx, vid and the lane streams.
- The code has 32 chips of 2 bits. Chip k sits at bits [2k+1:2k] of the 64-bit code, so
  CODE_LO holds chips 0 to 15 and CODE_HI chips 16 to 31. A chip value c stands for the
  factor j\ :sup:`c` (0: 1, 1: j, 2: -1, 3: -j).
- A rotation of x = I + jQ by j\ :sup:`r` gives (I, Q) for r = 0, (-Q, I) for r = 1,
  (-I, -Q) for r = 2 and (Q, -I) for r = 3. It is done in 22 bits, so negating -32768 does not
  overflow.

Compression of a sequence x at cell n (0 to 1023) is

  y[n] = sum over k = 0..31 of x[n+k] * j\ :sup:`-c_k`, with x[m] = 0 for m > 1023.

Each term is at most 32,768 in magnitude, so a component of y lies within plus or minus
32 x 32,768 = 2\ :sup:`20`. The value +2\ :sup:`20` can occur (32 terms of +32,768), so a
component needs 22 bits and the sum is exact.

From y the lane forms three values:

- magnitude, sent to the detector after the first compression:
  mag[n] = min(65535, (\|yI\| + \|yQ\|) >> 5), unsigned 16 bits
- estimate: e[n] = (sat16(yI >>> 5), sat16(yQ >>> 5)), where >>> is an arithmetic shift
  (rounding towards minus infinity) and sat16 clamps to -32768..32767
- thresholded estimate: T[n] = e[n] when \|eI\| + \|eQ\| > target_threshold, else 0. The sum
  is compared in 17 bits (\|-32768\| = 32768).

Reconvolution of gap sample m is r[m] = sat16 of each component of the sum over
k = 0..31 of T[m-k] * j\ :sup:`c_k`, with T[i] = 0 for i < 0. There is no shift. The scaling
is chosen so that a point target of amplitude A gives y = 32A at its cell and e = A, and the
reconvolution of that single cell rebuilds x[n+k] = j\ :sup:`c_k` A exactly.

Lane processing
~~~~~~~~~~~~~~~

1. Load. The lane receives 1,024 samples and then three configuration words on its down
   stream. H0 = {ridge_threshold, target_threshold}, H1 holds chips 0 to 15 and H2 chips 16
   to 31. Sample 2k goes to bits 31:0 and sample 2k+1 to bits 63:32 of word k of the
   measured SRAM. Each sample is written on its own, with the bit mask on its half of the
   word, so it never waits for the other sample of its word. The gap registers are cleared
   at sample 0, and the first compression starts once H2 has arrived.
2. First compression. The lane compresses all 1,024 cells of the measured sweep without any
   gap. It sends the echo of H0 (kind 0, sof) and then 512 magnitude words {mag[2k+1],
   mag[2k]} (kind 0, last on the 512th) on its up stream. When P does not divide 1,024 the
   last block produces cells from 1,024 upwards, and those outputs are dropped.
3. Intervals. The lane receives the interval list from the detector (kind 1, last on the
   final word). A list holds at most eight valid words, sorted by start and disjoint. An
   empty list is one word with valid = 0.
4. Widening. A compressed cell n is fed by raw samples n to n+31, so interval [s, e] blanks
   the raw gap [s, min(1023, e+31)]. Widened intervals may overlap. The reconvolution of a
   sample does not depend on its interval, so an overlap writes the same value twice.
5. Cap. A widened interval [a, b] needs ceil((b-a+1)/P) reconvolution blocks. Intervals are
   admitted in start order while the running total stays within CAP_BLOCKS. The first
   interval that does not fit and every later one are beyond the cap, even if a later one
   would fit. Each interval beyond the cap gives one beyond_cap pulse.
6. Iterations. When at least one interval is admitted the lane runs exactly ITERATIONS
   iterations, otherwise none. An iteration compresses all 1,024 cells under the gap reading
   rule and writes T to the estimate SRAM (cell 2k in bits 31:0 as {eQ, eI}). Then, for each
   admitted interval [a, b] in order, it reconvolves blocks from its first sample a. Block i
   covers samples a+iP to a+iP+P-1, and only the samples inside [a, b] are written to the
   reconstructed SRAM (per-sample write mask). The lane pulses
   iteration_done at the end of each iteration.
7. Output. The lane sends 1,024 samples (kind 1, sof on sample 0, last on sample 1023), each
   read under the gap reading rule, and is then idle.

Gap reading rule. A sample m is read from the reconstructed SRAM only when m lies in an
admitted interval and the current phase is not the compression of the first iteration.
Otherwise a sample inside any widened interval (admitted or beyond the cap) reads as zero,
and a sample outside every interval reads from the measured SRAM. The reconstructed SRAM is
never cleared, and this rule keeps its power-up content and the refill of earlier sweeps
away from the output.

Detector
~~~~~~~~

The detector takes the lanes' magnitude streams in dispatch order (lane 0, 1, 2, 3, 0, ...).
The ridge threshold of a sweep comes from the echo of its own H0.

- History. Four 512x32 SRAMs hold the magnitudes of four sweeps, slot s = detector sweep
  number mod 4, word k = {mag[2k+1], mag[2k]}. For each magnitude word the detector reads the
  other three slots and writes the current one.
- hist_count counts sweeps written since the core reset or the end of a BIST run and
  saturates at 3. Detection is on only at hist_count = 3, so the first three sweeps after
  either event get the empty list.
- From release 1.1 hist_count also restarts at the first sweep with a code that is not all
  zeros after a sweep under the all-zero reset code (History restart below); changes between
  real codes and threshold-only commits restart nothing.
- Cell n is flagged when mag[n] > median3(h1, h2, h3) + ridge_threshold, with the sum in
  17 bits. A threshold of 16'hFFFF never flags.
- Runs of flagged cells in cell order form intervals [start, end].
- A ninth run. With eight intervals held, the detector takes the nine intervals (eight held
  and the new run), finds the pair of neighbours with the smallest gap
  (next.start - prev.end - 1, ties to the lowest pair) and merges that pair into
  (prev.start, next.end). The new run stays the last interval and may keep growing. This
  excises only the cells between two close ridges and keeps a clean target far from both.
- After cell 1023 the detector sends the list on that lane's down stream, and then the
  slot and hist_count advance.

History restart (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the reset configuration (code all zeros, ridge threshold 16'hFFFF) the unit passes
sweeps through, but in release 1.0 the detector still writes their magnitudes, compressed
with a code that the front end did not send, into the history. After the first commit of a
real code the next two sweeps meet that history: a target compresses to about zero there and
to 32 A in the sweep, so it is flagged, widened to exactly its 32 raw samples, excised and
not refilled. This happens after power-up and after hresetn alone whenever a sweep started
under the reset values.

A change between two real codes needs no restart. Each sweep is compressed with the code it
was sent with, so a target shows at the same cell and height under either code and only the
range sidelobes differ. A restart at every code change would cost three sweeps of excision at
each change, and with a code changed before every sweep (A, B, A, B) the count would never
reach 3.

From release 1.1:

- The history count restarts at the first sweep whose code is not all zeros when the sweep
  dispatched before it used the all-zero code. That sweep and the next two get the empty
  list, and detection resumes with the fourth.
- A commit between two real codes, a threshold-only commit and a recommit of the same code
  restart nothing.
- The mark belongs to the sweep. The dispatcher decides it in the cycle in which it starts a
  sweep and loads its configuration words, from the same code words that the load takes
  (code_real: any bit of the 64 set; code_real_last: the same for the sweep started before).
  It holds the mark one deep: by the pacing rule a sweep starts only once the detector has
  begun the sweep before it, so at most one dispatched sweep is ahead of the detector. The
  detector takes the mark in a cycle in which it waits for a header (busy low). That cycle
  comes after the sweep before has advanced hist_count in its last list word, and before the
  marked sweep's header is taken, so the restart lands between the two.
- The mark joins the end-of-BIST restart on the detector's restart input. The lanes are
  unchanged and nothing new travels on the links.
- The two new registers are reset by rst_n and are scan flops at the end of one of the
  top's clk chains. No port changes.
- Which sweeps used the reset values, and so whether hresetn alone in mid-traffic leads to a
  restart, follows from when each sof is taken against the completion of the slave's commit
  of its reset values and of software's next commit (:doc:`interface`, History restart).

Release 1.0 (the RTL and layout of that release) restarts only at a core reset and at the
end of a BIST run. Release 1.1 brought the change into the routed database of 1.0 as a
functional ECO, and release 2.0 has it in the RTL (Release 2.0, at the end of this plan).

Sweep policing
~~~~~~~~~~~~~~

The dispatcher polices the rx stream. A sweep starts at a word with rx_sof taken between
sweeps.

- A sof taken before the sweep's 1,024th sample ends the sweep short (sticky short). The
  sweep is padded with zero samples up to 1,024, gets its configuration words and is
  processed as usual. The word with the early sof is dropped, and so are the words the
  source offers after it up to its next sof (sticky headless).
- Samples past the 1,024th are dropped until the next sof (sticky long).
- Other words without a sof between sweeps are dropped as headless: those before the first
  sof after a core reset, and those after a sweep padded for BIST.

The early sof cannot start the next sweep. In back-to-back traffic its lane is still busy,
and the pacing rule (see Lane window) waits until the detector has begun the short sweep.
Holding the word until then would break the sample path of at most 8 cycles (see I/O
budgets), so it is dropped.

Sweep n goes to lane n mod 4, where n counts sweeps started since the core reset. The
dispatcher reads the core's configuration copy once, when the sweep starts, so a sweep never
mixes two configurations. The collector forwards the lanes' output sweeps to vid in dispatch
order.

Dispatcher
~~~~~~~~~~

Every word taken at rx is sent on toward its lane in the next cycle or dropped at once.
Nothing waits inside the unit, because rx_ready is high only in a cycle in which a word
taken could go straight through. The dispatcher has four states.

=============  ===================================================================
State          Words sent to the lane
=============  ===================================================================
idle           none, between sweeps. A sof taken starts a sweep and goes out as
               sample 0 (down_sof) to the next lane in round-robin order.
samples        each sample taken, in the cycle after it is taken
padding        one zero sample a cycle up to sample 1,023, after an early sof or
               at a BIST hold
configuration  H0, H1 and H2 on three cycles, down_last on H2
=============  ===================================================================

All 1,027 words of a sweep carry down_kind = sweep. rx_ready is a register. Its input looks
at rx_valid and rx_sof of the same cycle, so that it falls in the cycle after the word that
closes a sweep (its 1,024th sample or an early sof). rx_ready is high in a cycle only

- during a sweep's samples, until the 1,024th sample or an early sof is taken, or
- between sweeps, once the previous sweep's H2 has been sent, the next lane is free (not
  owned, status idle, its ready high), the detector has begun the sweep before it and the
  core's configuration copy is valid.

It is low during a BIST hold. The dispatcher counts as busy for BIST while rx_ready is high,
so a sof taken in the first cycle of a hold starts a sweep that is padded and sent on vid
before BIST starts.

Engine and cycle budget
-----------------------

The engine holds P complex accumulators of 22 bits. The code is quadriphase, so each term is
a rotated sample and there is no multiplier. All accumulators use the same chip in a cycle
while a window register of P + 31 samples shifts by one, and a block of P outputs takes
32 cycles. A block reads at most (P + 32)/2 words, 24 at P = 16, within its 32 cycles, so one
read port keeps up. The next block's window is loaded while the current one runs. The
accumulate loop is one cycle by architecture.

In the first compression each block sends its P/2 magnitude words up. The lane reserves
them in its up queue when it takes the block, two block slots before it pushes them, so
three blocks' words are reserved at once. The up queue therefore holds 3 x P/2 + 1 entries,
19 at P = 12, with one for the echoed H0. With up_ready high the lane then takes one block
every 32 cycles at every P.

Each single-port SRAM is either read or written in a phase, never both:

======================  ==============  ==================  ====================
Phase                   Measured        Reconstructed       Estimate
======================  ==============  ==================  ====================
Load                    write           idle                idle
First compression       read            idle                idle
Compression             read            read (gap)          write
Reconvolution           idle            write (gap)         read
Output                  read            read (gap)          idle
======================  ==============  ==================  ====================

An iteration takes ceil(1024/P) compression blocks and at most CAP_BLOCKS reconvolution
blocks of 32 cycles, plus a fixed overhead of at most 128 cycles for the pipeline fill and
drain of both phases and the start of each interval. The bound is

  iteration cycles <= (ceil(1024/P) + ceil(512/P)) x 32 + 128

which is (86 + 43) x 32 + 128 = 4,256 at P = 12 and 3,200 at P = 16. Because of the rounding and the fixed
overhead the iteration time does not scale as 1/P, so throughput is held by the lane window,
never by the product of P and the iteration time.

Lane window
~~~~~~~~~~~

A lane's window runs from its first down word to its last up word. At the 4 kHz maximum
PRF four sweep periods are 4 x 28,750 = 115,000 cycles at 115 MHz, and the same cycles at
4.87 kHz in the 140 MHz grade (Release 3.0).

The worst window occurs at start-up, when sweeps are offered back to back to four free
lanes. The detector serves the lanes one at a time and is busy for one first compression
(C cycles) and its own tail after it for each sweep, while a load takes only L = 1,027
cycles. The dispatcher therefore starts a sweep only once the detector has begun the sweep
before it. A lane then waits at most C + tail - L cycles for the detector, however many
sweeps are queued at rx. Without that rule the fourth lane would wait three times as long,
and the next sweep's lane would wait again for that sweep's output on vid, which ran to
116,339 cycles in the first workload run. A lane that takes a sweep back to back after
start-up can wait in the same way. At the real 4 kHz rate, where sweeps arrive 28,750
cycles apart, there is no wait at all.

We measured each phase at the lane's ports (runs W2 and W3):

- First compression, from the edge at which the lane takes H2 to the edge at which it
  presents the 512th magnitude word. The lane takes one block every 32 cycles. The fixed
  term covers the engine's fill and the words of the last block, so it depends on how many
  cells that block holds. It measured 40 to 47 cycles over the even values of P from 12
  to 24 (2,793 cycles at P = 12, 2,095 at 16 and 1,423 at 24), and the table takes 47 at
  every P.
- Detector tail and interval list, from the 512th magnitude word to the rise of the lane's
  refill status. The detector's share, up to the lane's taking of the last list word, is
  14 cycles and one more for each further list word, 21 with eight words. A ninth-run merge
  holds the run builder for 3 cycles, and at P = 12 the last block's four cells can begin
  two runs, so we take 27 cycles. The lane's share is its cap count, one block a cycle and
  a step or two for each interval. It is longest, CAP + 20 cycles, when the first interval
  takes all but one block of the cap and the other seven lie beyond it (63 cycles at
  P = 12, 52 at 16 and 42 at 24). The detector's share is an estimate at P = 16 and 24,
  where the last block carries eight words.
- Output, from the fall of the refill status to the hub's receipt of the last output word:
  the 1,024 words, 6 cycles before the first of them and 2 cycles on the up link.

The start-up wait is counted as C + tail - L, which bounds it. A run waits less, because a
waiting lane fills its up queue before the detector takes it. The workload run measured
1,664 cycles at P = 12 as the largest difference between the port windows of its second
and third sweeps and that of its first. All three are clean and offered back to back.

=============================================  ===========  ===========  ===========
Phase (cycles)                                 P = 12       P = 16       P = 24
=============================================  ===========  ===========  ===========
Load: 1,024 samples and 3 configuration words  1,027        1,027        1,027
Detector wait at start-up: C + tail - L        1,862        1,147        465
First compression: ceil(1024/P) x 32 + 47      2,799        2,095        1,423
Detector tail and interval list                90           79           69
Iterations: 2P x iteration bound               24 x 4,256   32 x 3,200   48 x 2,208
                                               = 102,144    = 102,400    = 105,984
Output: 1,024 words and 7 cycles               1,031        1,031        1,031
Total                                          108,953      107,779      109,999
Margin to 115,000                              6,047        7,221        5,001
=============================================  ===========  ===========  ===========

The workload run measured a window of 107,637 cycles at P = 12 (run W3), within the table's
108,953, because its iterations took at most 4,214 cycles against the bound of 4,256. The
measured margin is 115,000 - 107,637 = 7,363 cycles. After start-up the run measured
windows of 102,997 to 106,869 cycles, so the mean interval between accepted sweeps with
back-to-back input is about a quarter of that. The run measured 25,749 cycles, within the
28,750 of 4 kHz. The margin absorbs back-pressure on vid. The measured SRAM is read until
the output ends, so the lane's next load starts after it.

The workload run checks three goals: window_cycles at most 115,000, sweep_cycles at most
28,750 and iterations at least 2P. iteration_cycles is reported.

Slow source
~~~~~~~~~~~

A front end need not offer a sweep at full rate. When it spreads the 1,024 samples over T
cycles, a lane's window is its load of T + 3 cycles (the samples and the three configuration
words, as in the table's first row) plus a remainder. Once T exceeds C + tail = 2,889 cycles
the detector has finished the sweep before, so the remainder does not depend on T, and by
the table it is at most

  2,799 + 90 + 24 x 4,256 + 1,031 = 106,064 cycles at P = 12

for the first compression, the detector's tail and list, the iterations at their bound and
the output. A run's window stays below this bound whenever its iterations are shorter than
their bound, so the longest offering time is taken from the bound and not from a measured
window.

A lane takes a sweep every four sweep periods at 4 kHz, so its window and what lies between
two of its windows must fit in 115,000 cycles. We keep 121 cycles for the latter:

- The release, 4 cycles. The collector frees the lane when it passes the last up word on
  to vid, and the next sof can be taken once the ownership has cleared and rx_ready has
  risen. In run W3 the window at the ports is WINDOW_MAX + 3 (slow_source and workload),
  and the workload takes the sof four sweeps on in the cycle after the lane's last vid word.
- Back-pressure on vid, 117 cycles (1.02 us at 115 MHz, 0.84 us at 140 MHz). Every cycle
  with vid_ready low while a sweep leaves makes its window a cycle longer.

T may therefore be at most 115,000 - 3 - 106,064 - 4 - 117 = 8,812 cycles, which is
76.6 us at 8.695 ns and 62.9 us at 7.143 ns. This is the longest offering time of the
interface, and it is stated in cycles, since the window is. A slower source,
or a video processor that holds vid_ready low for longer while a sweep leaves, can make a
lane's turn longer than four sweep periods, and a 4 kHz source then falls behind by the
excess every four sweeps.

The testbench's slow_source run offers every sweep over 7,705 cycles unless
``+offer_cycles`` sets another time. It fails a window over 115,000 cycles, a sweep interval
over 28,750 cycles and a remainder over its own bound of 107,171 cycles, which lies above
this one. ``make slow-source`` runs it at the core clock over 8,812 cycles and fails a
remainder over 106,064 cycles. In run W3 it measured a window of 113,821 cycles (remainder
105,006, below the bound because its iterations stay under 4,256 cycles), a sweep interval
of 27,883 cycles and at most 112,290 cycles between two sweeps of one lane.

Units
-----

=================  ===================================================  ====================
Unit               Function                                             Memories
=================  ===================================================  ====================
``ixr_dispatch``   rx input register, policing, lane choice,            none
                   configuration words
``ixr_detect``     history ring, median, runs, ninth-run merge          u_history0..3, 512x32
``ixr_collect``    vid output in dispatch order                         none
``ixr_regs``       AHB-Lite slave, commit, replay and snapshot (hclk)   none
``ixr_tap``        IEEE 1149.1 TAP (tck)                                none
``ixr_mbist``      March engine of the history SRAMs, BIST sequencer    none
``ixr_lane`` x4    port registers, loader, engine, gap logic, March     u_measured,
                   engine of its own SRAMs                              u_reconstructed,
                                                                        u_estimate, 512x64
=================  ===================================================  ====================

SRAMs, clock gates and synchronizers sit behind wrappers: ``ixr_sram_512x64`` and
``ixr_sram_512x32`` (kit macros RM_IHPSG13_1P_512x64_c2_bm_bist and _512x32_, A_DLY tied
high, the BIST clock pin on clk), ``ixr_clock_gate`` (sg13g2_slgcp_1 with its test enable on
scan_en), ``ixr_sync`` (two flops) and ``ixr_reset_sync``. An SRAM's clock-to-output is about
6.5 ns at the slow corner, so its read data goes straight into a register placed at the
macro's pin edge, and its inputs come from registers.

Clocks, modes and crossings
---------------------------

======  =====================  =========  ===========  ====================================
Clock   func period            shift      Domain       Uncertainty (setup / hold)
======  =====================  =========  ===========  ====================================
clk     7.143 ns (140 MHz)     40 ns      core, lanes  0.26 / 0.05 ns
hclk    20 ns (50 MHz)         40 ns      AHB slave    0.26 / 0.05 ns
tck     50 ns (20 MHz)         40 ns      TAP          0.26 / 0.05 ns
======  =====================  =========  ===========  ====================================

The three clocks are asynchronous to each other. Setup is closed at the slow corner (1.08 V,
125 C) and hold at the slow and fast corners, with 5% OCV on cells and nets. In mode
``func`` scan_en and test_mode are 0. In mode ``shift`` both are 1 and every clock runs at
25 MHz.

Every crossing keeps its data in registers that do not change while the request that
publishes them is high, so a receiver never samples moving data.

====================  =============  ======================================================
Crossing              Direction      Scheme
====================  =============  ======================================================
Configuration commit  hclk to clk    held registers, four-phase request and acknowledge,
                                     each synchronized by ixr_sync
Replay request        clk to hclk    level, synchronized, answered by a commit of the held
                                     registers
Status snapshot       clk to hclk    held registers in the core, four-phase request and
                                     acknowledge
BIST request          tck to clk     level (MBIST_CTRL), synchronized, four-phase
BIST done and fail    clk to tck     done synchronized, fail sampled only while the
                                     synchronized done is high
rst_n release         to clk         ixr_reset_sync in the top and in each lane
Lane links            clk to clk     registered at both ends, 8-entry receiver FIFO
====================  =============  ======================================================

The held registers follow three rules, which make every crossing safe against a reset of
either side in any cycle:

- The held configuration registers in the slave are not reset by hresetn. They are loaded
  only while the commit request is low and the core's acknowledge is seen low.
- The held snapshot registers in the core are not reset by rst_n. They are loaded only while
  the snapshot request is low and the hclk side's acknowledge is seen low, and not during a
  core reset or before the fourth clk edge after it, when the acknowledge's synchronizer
  shows the real acknowledge. A request raised before the reset is taken at most two hclk
  cycles (40 ns) after the reset begins, so it finds them unchanged.
- The BIST fail bits are not reset by rst_n. They are cleared when a run starts, and done is
  reset. Under a core reset done therefore falls while fail holds, and a capture in the TAP
  still pairs done with the results of the same run.

Resets
------

There are three resets, each asserted asynchronously.

- rst_n resets the core. It is released through ixr_reset_sync in the top, and every lane has
  its own ixr_reset_sync on its rst_n port, which the top drives from the chip rst_n port.
- hresetn resets the AHB slave. The system releases it synchronously to hclk, so the slave
  uses it directly and it is timed as an AHB input. A synchronizer here would lose a transfer
  in the first cycle after the reset.
- trst_n resets the TAP directly. The TAP is released in Test-Logic-Reset with tms high, so
  no tck edge after the reset is lost.
- In test_mode every domain takes its reset straight from its port, so the synchronizer flops
  can sit on scan chains without clearing their domain during shift.

A reset of one domain alone does the following.

rst_n alone
  Every core register and all four lanes are cleared. Sweeps in progress are lost, and a
  sweep being sent on vid stops short. rx_ready, vid_valid and every lane link are low during
  the reset. The sweep counter, the history count and the detector slot return to 0, the
  core's event accumulators and counters are cleared, and the register copies read 0 after
  the first snapshot that follows the reset. The core's configuration copy is invalid after
  the reset, so the core asks for a replay and rx_ready stays low until the slave has re-sent
  the held set. A commit in flight completes with the held set. A BIST run in progress stops,
  done falls and the core ignores the request until it has seen it low, so no BIST hold keeps
  rx_ready low even while MBIST_CTRL still reads 1. SRAM contents are undefined after the
  reset, and no SRAM word is read before it is written again. The AHB registers, STATUS and
  the TAP are unchanged.

hresetn alone
  The slave's registers return to their reset values, irq falls and STATUS is cleared. The
  copies of core values read 0 until the next snapshot. The held registers keep their
  values, so a commit that the core is copying reads stable data. When hresetn ends the
  slave commits its registers as soon as it sees the core's acknowledge low, in the fourth
  hclk cycle, and the core runs with that set from the next sweep that starts. The set is
  the reset configuration unless software has written a register in the first three
  cycles, whose value the commit then carries. A commit queued
  before the reset is dropped. Core traffic and BIST continue.

trst_n alone
  The TAP goes to Test-Logic-Reset with IDCODE selected, and the MBIST_CTRL request returns
  to 0. A BIST run is never aborted by the request falling. It finishes, done rises and falls
  again at once, and the BIST hold keeps rx_ready low until done has fallen. The core, the
  slave and the traffic are otherwise unaffected.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Every control flop clears asynchronously, so the lengths are set by what must happen on
clock edges while a reset is asserted. The clock-gate latches have no reset and take their
(cleared) enable only on a low phase of the clock, and each domain's reset tree needs a full
cycle to reach its last flop at the slow corner. Handshakes with the other domains need no
minimum of their own, because of the held-register rules above. At the rst_n minimum the
core's first snapshot capture after a reset comes at least nine clk cycles (64 ns at 140 MHz)
after the reset begins, later than the take of any request raised before it.

=========  ================  ==================================================================
Reset      Minimum           Reason
=========  ================  ==================================================================
rst_n      4 clk cycles      at least three rising edges of clk inside any pulse that is
           (28.6 ns at       asynchronous to clk: every gate latch settles, every SRAM sees an
           140 MHz, 34.8 ns  edge with its enables low, and the reset reaches the five
           at 115 MHz)       synchronizers (top and lanes) through its tree before any of
                             them releases
hresetn    2 hclk cycles     at least one full hclk cycle inside the reset, whatever the phase
           (40 ns)           of its asynchronous assertion, for the gate latches and the
                             registered hreadyout before the synchronous release
trst_n     2 tck cycles      at least one rising and one falling edge of tck inside the reset,
           (100 ns)          for the gate latches and the falling-edge tdo register
=========  ================  ==================================================================

The reset_min run applies exactly these lengths, alone and together, from a random state and
in each cycle of a commit and a snapshot.

Registers
---------

The registers sit in the hclk domain behind an AHB-Lite slave with word accesses only. Bit
fields, reset values and access rules are in :doc:`interface`.

=======  ===============  ===============================================================
Offset   Name             Purpose
=======  ===============  ===============================================================
0x000    ID               identification, equal to IDCODE
0x004    CODE_LO          chips 0 to 15
0x008    CODE_HI          chips 16 to 31
0x00C    THRESHOLDS       ridge and target thresholds
0x010    COMMIT           commit request and its state
0x014    STATUS           sticky events, write 1 to clear
0x018    IRQ_ENABLE       interrupt mask of STATUS
0x01C    SWEEPS           sweeps sent on vid
0x020    CAP_COUNT        intervals beyond the cap
0x024    WINDOW_MAX       longest lane window
0x028    ITERATION_MAX    longest iteration
0x02C    ITERATIONS_LAST  iterations of the last refilled sweep
0x030    PARAMS           ITERATIONS and ACCUMULATORS
0x034    ACTIVITY         phase of each lane and unit
=======  ===============  ===============================================================

Test
----

Scan
~~~~

Every flop of every domain is a scan flop. Each chain holds one clock domain and one clock
edge and at most about 500 flops, and chains of one domain are balanced.

- The top has 46 scan ports. scan_in[9:0] and scan_out[9:0] carry the top's own chains.
  scan_in[10+9i+j] feeds chain j of lane i and scan_out[10+9i+j] comes from it.
- A lane has 9 chains of its clk domain. The first synthesis at P = 12 gave 4,373 flops, or
  about 486 a chain.
- The top's ten chains are seven of clk (3,421 flops at the first synthesis of the top, about
  490 a chain), one of hclk (341), one of the rising-edge tck flops (95) and one of the
  falling-edge tck flops.
- Every clock gate opens when scan_en is high (SCE pin), so each gated register shifts.
- In test_mode each reset comes straight from its port. During shift rst_n, hresetn and
  trst_n are held high.
- No chain ends on the first stage of a synchronizer.

A shift at 25 MHz loads a 500-flop chain in 20 us. A scan shift simulation through every
chain checks the stitching on the final netlists.

Memory BIST
~~~~~~~~~~~

All 16 SRAMs are tested through their BIST ports with March C- and solid backgrounds
(all zeros and all ones on every bit):

  up or down (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up or down (r0)

That is 10 x 512 = 5,120 accesses a memory. The three SRAMs of a lane run in parallel in the
lane's engine, and the four history SRAMs run in parallel in ixr_mbist, so a run takes about
5,200 clk cycles, or 45 us *(estimate)*.

A run goes as follows.

1. The TAP writes 1 to MBIST_CTRL. The core accepts the request only when it sees it high
   after having seen it low since its own reset, so neither reset alone starts BIST.
2. The hold begins. rx_ready falls in the next cycle, and no new sweep is accepted until
   the hold ends. A sweep part-loaded at that point, or begun by a sof taken in the hold's
   first cycle, is ended with zero padding as for an early sof, sticky short is set, and
   the sweep is processed and sent on vid.
3. BIST starts once every lane is idle, the detector is idle and the collector has forwarded
   every dispatched sweep.
4. ixr_mbist raises each lane's bist_start (four-phase) and runs its own engine. Each lane
   raises bist_done when its bist_fail bits are stable.
5. ixr_mbist sets fail[15:0] and then raises done last. MBIST_STATUS captures {done, fail}.
6. The TAP writes 0 to MBIST_CTRL. bist_start stays high until the core sees the request
   low. The core then drops bist_start, waits for every lane's bist_done to fall and drops
   done. The hold ends there, and rx_ready can rise in the next cycle.

The hold always ends with the fall of done, not with the request. When trst_n clears the
request during the hold, the run still starts once the unit is quiet and completes, and
done rises and falls again at once. A core reset ends the hold and the run together. The
core then waits to see the request low, so with MBIST_CTRL still 1 there is no hold, and
rx_ready returns as after any core reset once the configuration copy is valid. A new hold
begins only after the request has been written 0 and then 1.

fail[2:0] belongs to lane 0 (measured, reconstructed, estimate), [5:3] to lane 1, [8:6] to
lane 2, [11:9] to lane 3 and [15:12] to history slots 0 to 3. The history count restarts
after a run. A_BIST_EN changes only with A_MEN and A_BIST_MEN low in the cycle before and
the cycle after, as the macro requires. An assertion in the SRAM wrappers checks this rule,
and it is the reason for the pin's timing exception, since A_BIST_EN has no timing arc. A
core reset cuts a run with the enables and A_BIST_EN falling together, so the rule cannot be
kept there and the assertion must not count a reset as a failure. The SRAM contents are
undefined afterwards, which is harmless by the gap reading rule and the history count.

Floorplan
---------

Sizes
~~~~~

The SRAM sizes come from the kit's LEF views.

=================================  =================  ==========  ==========  ===========
Macro                              Size (um)          Area (um2)  Count       Total (mm2)
=================================  =================  ==========  ==========  ===========
RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34    150,102     3 a lane    0.450 a lane
RM_IHPSG13_1P_512x32_c2_bm_bist    416.64 x 191.34    79,720      4 in hub    0.319
=================================  =================  ==========  ==========  ===========

A lane is planned at 17,000 cells *(estimate)*. At an average of 19.4 um\ :sup:`2` a cell
(about one flop in six, a flop being 52.6 um\ :sup:`2` and a two-input gate
7.3 um\ :sup:`2`) that is 0.330 mm\ :sup:`2` as synthesized. Scan flops add
16.3 um\ :sup:`2` each, or 14% for about 2,800 flops, and the clock tree and timing repair
about 15% more, so we size from the synthesized area times 1.3, which gives
0.429 mm\ :sup:`2`.

At 53% utilization of macros and cells over the core, a lane needs
(0.450 + 0.429) / 0.53 = 1.66 mm\ :sup:`2`. Its width is set by the two 512x64 SRAMs side by
side on the north edge (2 x 784.48 = 1,569 um plus halos), so the lane is
1,650 x 1,000 um *(estimate)*, which is 53.3% at the estimate. The height is corrected from
the first synthesis.

The top's own logic is planned at 10,000 cells *(estimate)*, or 0.252 mm\ :sup:`2` after the
factor of 1.3, and with the history SRAMs 0.571 mm\ :sup:`2`. The 53% target applies to the
lane partitions. The top's own cells and SRAMs fill the hub and the strip south of lane 0
(1.19 mm\ :sup:`2`) to about 48% *(estimate)*.

Lane
~~~~

- Two 512x64 SRAMs (measured and reconstructed) sit on the north edge with their pins facing
  down (R0), and the estimate SRAM sits on the south edge with its pins facing up (MX).
- The engine fills the middle band, about 1,650 x 600 um.
- The port logic and the port pins form a cluster at the southeast corner. The 74 stream
  pins (down and up groups) are on the east edge, 96 to 250 um above the corner. The other 29
  (clk, rst_n, scan_en, test_mode, scan, status, BIST) are on the south edge within 400 um of
  the corner.
- Signals route on Metal1 to Metal5. The grid is Metal5 horizontal straps, which cross the
  SRAMs' Metal4 supply pins, and TopMetal1 vertical straps, which are the lane's supply pins.
- Two bands carry no TopMetal1 strap, so that the top can route over every instance there:
  the east band (1,250.24 to 1,650.24 um from the lane's west edge) takes the far lanes'
  buses over lane 0, and the west band (43.8 to 325.2 um) the sample wires over lane 1.
  Under both bands short Metal4 straps join the rails to Metal5, and the lane's grid feeds
  the cells there through Metal5.
- The first strap pair (VSS at 19.8 um, VDD at 33.8 um) is 10 um wide, because it takes
  the whole current of a west tap from the top's TopMetal2 strap in lanes 0, 2 and 3. The
  other pairs are 4 um wide with 4 um between them, at a pitch of 75.6 um from 325.2 um to
  the east band. The grid builder starts the first pair's pattern once more east of the
  estimate SRAM's halo, which adds one short 10 um pair at 813 um above that SRAM (y 828.6
  to 1,054.8 um); it lies outside both bands and is left in place.
- Antenna diodes sit at the lane's input pins, because the top can place no repeater over a
  lane.

Top
~~~

The die is the bounding box of the L, 3,440.48 x 3,421.04 um in the placed layout, with the
northeast quarter (x > 1,720.24 um, y > 1,710.52 um) blocked for cells, wires and grid on
every layer. The first plan below gave 3,440 x 3,300 um; the flow derives the die from the
lanes' routed size (1,650.24 x 1,058.40 um) and the hub's content, which added a strip under
the west arm. The front end
fills that quarter. Coordinates are in um from the southwest corner, x east and y north.

=========================  ====================================  ===========  ===============
Item                       Lower left to upper right             Orientation  Note
=========================  ====================================  ===========  ===============
Lane 0                     (30, 190) to (1,680, 1,190)           R0           next to the hub
Lane 2                     (30, 1,230) to (1,680, 2,230)         R0           far lane
Lane 3                     (30, 2,270) to (1,680, 3,270)         R0           far lane
Lane 1                     (1,720, 620) to (3,370, 1,620)        R0           ports at its SE
Hub                        (1,720, 30) to (3,410, 580)           none         top logic, history
South strip                (30, 30) to (1,680, 190)              none         top logic, vid bus
Corridor                   x 1,680 to 1,720, y 30 to 3,270       none         40 um channel
=========================  ====================================  ===========  ===============

The sizes follow from the lanes. The west arm is 30 + 1,650 + 40 = 1,720 um wide, and the
southeast arm is 30 + 550 + 40 + 1,000 + 30 = 1,650 um high, which places the notch. The west
arm holds three lanes and two 40 um channels in 3,080 um, and the 160 um left over becomes
the south strip, which joins the hub along the whole south edge. The L covers
3,440 x 3,300 - 1,720 x 1,650 = 8.51 mm\ :sup:`2`. Every channel is 40 um wide. The margins
of 30 um hold the pins, the edge straps and the supply taps.

Lane 1 was first planned mirrored (MY), so that its port cluster would face the hub and the
corridor. The first global route of the top showed that its stream pins, on the lane's east
edge, then faced into the corridor beside lane 0 and crowded it with the far lanes' buses.
Upright, lane 1 reaches the hub down its east margin, and the corridor keeps its tracks for
lanes 2 and 3 (runs T5 and T6 in the runs table).

Lane 2's stream pins face the corridor beside lane 1. The lanes' 10 um halos would leave
too narrow a strip there for rows, so the corridor beside lane 1 has rows of its own 2 um
from each lane, and lane 2's port diodes and repair buffers stand beside its pins. Over
the hub's top 60 um the corridor has no rows, because lane 2's buses turn there from
the hub into the corridor (run T9).

Data flow sets the plan. The hub sits on the south edge, where the AHB, test and clock pins
and two supply taps are, and its west end meets the corridor that comes down from the
sample pins at the inner corner. Lanes 0 and 1 border the hub, and lane 1's stream pins drop
straight into it. The ports of lanes 2 and 3 are about 1.2 and 2.2 mm from the hub's west
end.

Pins
~~~~

=================  ==================================================================  ====
Edge               Ports                                                               Pins
=================  ==================================================================  ====
Notch inner edges  rx_data[31:0], rx_valid, rx_sof, rx_ready                           35
West edge          vid_data[31:0], vid_valid, vid_sof, vid_ready                       35
South edge         AHB (hresetn, hsel, haddr, htrans, hwrite, hsize, hburst, hprot,    96
                   hmastlock, hready, hwdata, hrdata, hreadyout, hresp) and irq
South edge         clk, rst_n, hclk                                                    3
South edge         tck, trst_n, tms, tdi, tdo                                          5
South edge         scan_en, test_mode, scan_in[45:0], scan_out[45:0]                   94
Total                                                                                  268
=================  ==================================================================  ====

The sample pins lie near the inner corner on both inner edges: rx_valid, rx_sof, rx_ready and
rx_data[7:0] on the upright edge 90 to 124 um above the corner, where the corridor beside
them is least crowded, and the other 24 on the level edge east of the corner. Their
registers stand in the hub's west end below lane 1. The pins draw some of them over lane 1
in global placement, which keeps to no soft blockage, so the placement stage moves every
cell on the sample ports that lies west of lane 1's edge or within 15 um of its south edge
into the hub before legalizing. The
video pins lie at the south end of the west edge. The clock and reset pins sit near the
hub's west end, by the clock root. The AHB and TAP pins lie under the hub. The lanes' scan
pins lie west of the hub and the top's own chains under it.

Lane links
~~~~~~~~~~

A lane has 103 pins: 102 signals and clk. Lane 2's buses run from the hub up the corridor.
Lane 3's 74 stream wires come down the corridor from its pins only as far as the margin
above lane 1, turn east along it and run straight down over lane 1 on TopMetal1 to its link
cells under lane 1. Each has a buffer in the margin and one above the link cells, in one
column of its own between 305 and 695 um from lane 1's west edge, clear of lane 1's straps.
The wire between them is held through the whole flow, so that no repair moves it. Lane 3's
other 28 signals (scan, status, BIST, reset and test) run the whole corridor to the hub
and the scan pins on the south edge. Track counts come from the kit's LEF pitches (Metal2 and Metal4 0.48 um, Metal3 and
Metal5 0.42 um, TopMetal1 3.28 um).

Release 1.0 laid the router's TopMetal1 tracks 2.28 um apart, the pitch in the flow
platform's copy of the technology LEF. That pitch lies under the layer's own width and
spacing of 1.64 um each, so the global router counted about 44% more TopMetal1 tracks than
fit, and wires packed at that pitch over lane 1 left shorts that the detailed router had to
clear (run T5). Release 2.0 lays them at 3.28 um at both levels (flow/common/tracks.tcl).
With these tracks and the lane's west band the first global route read 12 tracks over, 8
of them on TopMetal1 at lane 1's north edge under the sample wires, where the top's straps
in the margin cut the tracks (run P1).

=====================================  ==============  ======  ============================  =====
Route                                  Layers          Tracks  Planned wires                 Use
=====================================  ==============  ======  ============================  =====
Corridor beside lane 0                 Metal2, Metal4  164     lane 2 (102), lane 3 (28)     79%
Corridor                               TopMetal1       12      supply straps (6 tracks),     83%
                                                               trunks to lanes 2 and 3
Corridor from lane 2's ports up        Metal2, Metal4  164     lane 3 (102)                  62%
Margin above lane 1 (30 um)            Metal3, Metal5  140     lane 3's streams (74)         53%
Lane 1, 305 to 695 um (330 um clear)   TopMetal1       100     lane 3's streams (74)         74%
Band over lane 1's west part (281 um)  TopMetal1       85      sample wires (35)             41%
Channel under lane 2 or lane 3         Metal3, Metal5  190     one lane's streams (74)       39%
South strip (160 um)                   Metal3, Metal5  760     vid (35), lane 0's streams    14%
                                                               (74)
=====================================  ==============  ======  ============================  =====

The hub's own cells fill the south strip as well, and every wire between them and the rest
of the hub crosses the strip's east end at lane 0's southeast corner, on Metal3 and Metal5.
In the placed layout the strip is 136 um high there, which gives 650 tracks, not the first
plan's 760. Global placement therefore spreads the hub at a target density of 0.65. In release 3.3's layout about 370 such wires cross there and 612 of
the 650 tracks are in use (run R19).

Lane 1 stands R0, so its port cluster sits above the hub and none of its wires enter the
corridor. The sample wires from both inner edges turn the inner corner and run down over
lane 1's west band on TopMetal1, which keeps them out of the corridor. The band has no
strap, and the margin above lane 1 has one strap pair of the top over the band's first
20 um and none over the rest, so the wires enter the band on all but those tracks. The pair
feeds the margin's rows where the 24 buffers of the level sample pins stand, whose current
the corridor's straps alone carry at over the 90% EM target. Release 1.0 ran the wires between three
strap pairs, which took 15 of the 60 tracks, and cut the rest by half against the shorts
at the old pitch.

Lane 3's streams leave the corridor beside lane 0 because that stretch cannot carry both
far lanes. With lane 2's and lane 3's buses and their repeaters it held about 150 wires
across its 164 tracks, and small changes of placement tipped its gcells over by one track
each, at its mouth above the hub, at lane 0's north corner and in the columns along the
lanes' edges (make congestion-map prints the guides against these routes).

The table checks capacity and is not a route. The global route of the top must finish with
zero overflow. Each link is one cycle between registered ports. The longest stretch without
a repeater is lane 3's run down over lane 1, about 1.1 mm on TopMetal1, or about 0.12 pF at
0.11 fF/um (area and edge capacitance from the LEF, coupling aside) *(estimate)*, driven by
a sg13g2_buf_4 at either end. No repeater can stand over a lane.

Power and current
~~~~~~~~~~~~~~~~~

- The top routes signals up to TopMetal1. TopMetal2 carries only power: horizontal straps
  over the whole L, fed from the west and south edges, with TopMetal1 verticals in the hub,
  the channels and the margins. Lanes join the TopMetal2 straps at their TopMetal1 supply
  straps.
- Five VDD and five VSS taps on TopMetal2, each a pin of the block on its edge: three pairs
  on the west edge at lanes 0, 2 and 3, and two pairs on the south edge under the hub. A
  west tap feeds its lane's share into one strap, which is drawn 20 um wide from the edge
  across the lane's first strap pair. The lane takes the current there on that pair, 10 um
  wide, since release 1.1's 4 um strap beside a west tap carried 96.9% of the EM bar.
- No strap reaches the south edge, because the first VSS strap lies 37 um and the first VDD
  strap 57 um inside it. A south tap is therefore a pair of 10 um stubs from the edge to
  those two straps. The VDD stub crosses the VSS strap, which is cut 5 um clear of it
  between two of its via stacks. A south tap carries up to 12.6 mA at peak, 38% of what
  10 um may carry at the EM bar. Sign-off feeds every tap 1 um inside the edge.
- The TopMetal1 verticals reach the rails through stacked vias of three cuts a layer, which
  carry the most that a rail can bring from both sides. Longer arrays took 12 of the 83
  vertical tracks of a 40 um channel under each strap. VDD and VSS verticals both run the
  whole corridor beside lane 1.
- Peak load is all lanes iterating while a sweep enters and the detector runs. It never
  occurs in one window, because a lane loads only when it is not iterating, so it is
  composed. Each lane's own run takes its power from a window in which that lane iterates
  (lane_peak_start_ns to lane_peak_end_ns of the workload). At the top every lane counts with
  that power, and the hub's cells take a window in which a sweep loads and the detector runs
  (hub_peak_start_ns to hub_peak_end_ns). We take the first such window after the history
  is full, where sweep 4 loads while sweep 3 is detected, 66.9 to 74.1 us into the
  workload (run R19). A window at start-up is lighter, because the history SRAMs still
  read back zeros. In release 2.0's workload the hub toggled in the chosen window 98% as
  often as in the busiest window of the same length and 43% in the first one
  (tb/run_activity.sh). That count was not repeated, since the script's traced build stops
  with an internal error of the installed Verilator.
- Static IR drop is at most 2% per rail at 1.25 times peak power, which is 1.6% at the
  measured peak because drop scales with current. The drops of the two levels add along the
  path from a tap to a lane's cells, so we share the 1.6% as 0.6% inside a lane (7.2 mV at
  1.20 V) and 1.0% at the top (12.0 mV). The top's thick TopMetal2 (0.0145 ohm/sq) carries the
  current of all four lanes over up to 3.4 mm, while a lane's grid spreads a quarter of it
  over Metal5 (0.103 ohm/sq) and TopMetal1, with no TopMetal1 straps in its band.
- On release 3.3's layout at 140 MHz (run R19) a lane's peak is 31.02 mW and the block's
  139.51 mW. The top drops 8.01 mV on VDD and 6.82 mV on VSS, a lane 0.62 mV and
  0.68 mV, and the worst sum from a tap to a lane's cells is 7.98 mV (lane 1, VDD), 42% of
  the 1.6%. The run's record gives every figure with its place.
- Current density on every grid wire and via stays under 0.257 of the LEF's
  DCCURRENTDENSITY at 1.25 times peak power. :doc:`em_derating` derives the factor and lists
  the limit of each layer.

Clock trunks
~~~~~~~~~~~~

The clock root buffer sits at the hub's west end, next to the clk pin. Trunks run from it to
each lane's clk pin at twice minimum width and spacing, for RMS heating at 125 C. The trunks
to lanes 0 and 1 are about 0.3 mm long. Those to lanes 2 and 3 run up the corridor on
TopMetal1, about 1.1 and 2.2 mm *(estimate)*.

The lane's timing view gives its clk pin one insertion delay, that of the lane's latest
register, while the 83 port registers behind the links are clocked about 0.1 ns earlier
(1.163 ns mean at slow against 1.271 ns). A tree balanced on the view therefore leaves
the lanes' port registers 0.07 to 0.16 ns ahead of the hub's link registers. The clock
gates were built in the same call as the root and taken as plain sinks, so their branches
ended late by the gate and its own tree, 0.30 to 0.36 ns at the fast corner, and the hold
repair padded every path into them (run C1). Release 2.0 builds the tree so:

- The gated trees are built first, in a call of their own, so that the root's tree takes
  each gate with its delay.
- The port registers' arrival behind the clk pin is timed in the routed lane at each
  corner over a range of pin slews. At the tree stage every lane gets a buffer at its clk
  pin, sized on placement estimates, and more while its port registers lead the hub's link
  registers by over 0.03 ns and that clock lead shrinks.
- The tree's skew bound is 0.10 ns.
- The route stage, once the detailed route is clean, sizes each lane's buffer again on the
  extracted wires at both corners, or removes it, and routes the changed nets again.

The estimates of the tree stage miss in two ways, both measured on the routed 2.0 top
(run P7). The platform's wire values give clock nets the capacitance that the slow
corner's extraction gives them, at both corners, so at the fast corner the hub's link
registers came 0.16 ns later on estimates than on extracted wires; the tree stage
therefore gives the fast corner's wires 0.88 / 1.12 of their capacitance for its lane step,
the ratio of the corners' scaling of extraction, though the layout tool's estimates take
that value at the slow corner too, so the step's slow estimates come out light. And the
repairs, hold cells and routes after
the tree moved the leads by a further 0.02 to 0.07 ns at the slow corner. The route stage
corrects both on extracted wires. Its target at the slow corner is a lead of 0.01 ns. In
release 2.0 it was 0.03 ns, because the flow's extraction then gave the top's clock nets
7% more capacitance than sign-off's (16% on the trunks). The cause was the router's
default extraction engine, which keeps coupling to neighbours beyond the kit's minimum
spacing where the kit's tables give none, and the clock nets run at double spacing. From
release 2.1 the flow extracts with the engine that reads the tables as sign-off's
extractor does, and the clock nets then agree within 1% (run C2). What is left is on the
trunks, whose double width the kit's rules of one width per layer do not know: sign-off
gives them 0.875 of the flow's capacitance and 1.48 times its resistance, which reads the
leads 0.011 ns lower at the slow corner on average.
Release 1.1's and run R5's lane buffers, sized at the tree stage alone, left lane 0's port
registers 0.114 ns late at the slow corner.

Flat timing reports, for each lane and direction, the mean skew between the hub's link
registers and the lane's port registers, and for each clock gate the mean arrival of its
registers against the ungated registers of its clock in the same level and lane. Each link
skew must be within 0.10 ns at both corners, and each gated branch, the lanes' included,
within 0.15 ns at both corners.

I/O budgets
~~~~~~~~~~~

Budgets hold in mode func and count from the mean clock arrival at the port registers. The
time left inside is the period less the budget and the setup uncertainty.

=================================  ======  ===================  ============================
Interface                          Clock   Budget in / out      Left inside
=================================  ======  ===================  ============================
Samples (rx_*)                     clk     3.5 / 3.5 ns         7.143 - 3.5 - 0.26 = 3.38 ns
Video (vid_*)                      clk     4.3 / 4.3 ns         7.143 - 4.3 - 0.26 = 2.58 ns
AHB-Lite, hresetn and irq          hclk    9 / 9 ns             20 - 9 - 0.26 = 10.74 ns
scan_in, scan_out (mode shift)     each    10 / 10 ns           40 - 10 - 0.26 = 29.74 ns
tdi, tms in, tdo out               tck     10 / 10 ns           tdo launched on the falling
                                                                edge: 25 - 10 - 0.26 = 14.74 ns
=================================  ======  ===================  ============================

The requirements allow at most 8 cycles from the rx port to a lane's measured SRAM write,
counted from the edge at which rx_valid and rx_ready are both high. The path has five
register stages, so every accepted sample is written 5 cycles after that edge.

=====  ==========================================  =====================
Edge   Register loaded                             Where
=====  ==========================================  =====================
0      rx input register                           hub, west end
1      down port register of the hub               hub
2      down port register of the lane              lane, port cluster
3      entry of the lane's down FIFO               lane
4      measured SRAM input registers               lane, at the macro
5      write into the measured SRAM                macro
=====  ==========================================  =====================

The rx input register sits in the hub's west end, about 1.1 mm from the sample pins, and
the 3.38 ns left at 140 MHz (4.94 ns at 115 MHz) covers that run. The rx_ready register also takes rx_valid and rx_sof,
four gates deep after synthesis. The video output register is placed at the hub's west end,
about 1.8 mm from the video pins along the south strip, and the 2.58 ns left at 140 MHz
(4.14 ns at 115 MHz) covers a buffered run of that length.

Release 2.0
-----------

Release 1.1 brought the history restart in as an ECO on the routed top of release 1.0. In
release 2.0 the restart is part of the RTL, and both levels are built again from it. The
ECO stage and its configuration have left the project; release 1.1 is rebuilt from its own
commit. What else changed, and why:

- TopMetal1 tracks lie at the kit's pitch of 3.28 um at both levels (Lane links).
- The lane has a second strap-free band, under the sample route over lane 1, and its first
  strap pair is 10 um wide for a west tap's current (Lane, Power and current).
- The top's tree is balanced against the lanes' port registers and builds the gated trees
  first, and the route stage sizes or removes the buffers at the lanes' clk pins on the
  extracted wires (Clock trunks).
- The full global route of the repaired top runs in the route stage, in a session of its
  own, and its guides are the ones the detailed router follows. The overflow of that route
  is judged from the router's own table and from the gcell table.
- No driver stands without a load in either level's final netlist. The report stage of the
  tree, global route and route stages fails on one, except the nine AHB inputs that the
  slave does not read (hburst, hprot, hmastlock, and htrans[0], since the slave decides a
  transfer on htrans[1] alone). The lane's repair buffer without a load came from the scan
  outputs' tie cell, which the placement's repair had buffered before the scan stitch took
  the ports over, so the tie-offs are now removed ahead of placement. The tree builder took
  the antenna diodes on the lanes' clk pins as sinks and gave them leaf buffers that drove
  nothing else, so those diodes leave the clock nets for the tree and join their lanes' clk
  nets after it.
- No spare cell is added, since every cell must serve the function.

Release 2.1
-----------

Release 2.1 recovers clock power. In release 2.0 a flop on the free-running clock drew
about 4.9 uW at the composed peak whether it changed or not, and flops took 55% of a lane's
31.05 mW and 62% of the top's own 22.91 mW. The goals at the same peak and on the same
workload are a lane at most 26.0 mW and the block at most 122 mW. The function, the lanes'
ports, P = 12, the outlines, the floorplan, the pins, the grid and every target of release
2.0 stay as they were. Release 2.0 is rebuilt from its own commit.

Clock gating
~~~~~~~~~~~~

The held banks of both levels sit behind ``ixr_clock_gate``, the kit's latch-based gate, so
that a bank is clocked only in the cycles whose load is used. The link FIFO's entries, in
each lane's down FIFO and in the hub's four receivers, have one gate an entry that opens
in the cycle that writes the entry.

Every gate is a ``sg13g2_slgcp_1``. Its SCE pin takes the lane's scan_en, so every gated
register shifts in scan. A gate drives at least 8 flops. Registers that had an
asynchronous reset keep it on the gated clock.

Lane banks
^^^^^^^^^^

The first group keeps the load condition that the register had as an enable in 2.0, so
every loaded value and its cycle are unchanged and the enable muxes go away.

=======================================  =====  =====  ==========================================  ========
Register                                 Flops  Gates  Enable                                      Per gate
=======================================  =====  =====  ==========================================  ========
u_output.entries (one gate per entry)    560    16     push_valid and write_pointer == entry       35
measured_data                            64     1      measured_pending                            64
refill_data                              64     1      refill_pending                              64
estimate_data                            64     1      estimate_pending                            64
u_sequencer.push_data                    32     1      echo_pending, output word fetched, or       32
                                                       split_pending
u_sequencer.split_sample                 32     1      output word fetched                         32
=======================================  =====  =====  ==========================================  ========

The pending flags of the read data registers include the BIST read, as before. The up
queue's entries keep the name ``entries`` in a generate loop, as the link FIFO does, and keep
their reset.

The second group loaded in every cycle in 2.0. Each now has a new enable, argued below.

=======================================  =====  =====  ==========================================  ========
Register                                 Flops  Gates  Enable                                      Per gate
=======================================  =====  =====  ==========================================  ========
measured_din                             32     1      measured_write                              32
refill_din                               64     1      result_write and result_write_refill        64
estimate_din                             64     1      result_write and not result_write_refill    64
u_results.write_data                     64     1      second_valid                                64
u_results.first_value                    88     1      drain_valid                                 88
=======================================  =====  =====  ==========================================  ========

In all, 1,128 flops move onto 26 new gates, and the lane has 41 gates. In synthesis at
P = 12 the flop count is unchanged at 4,312, the flops with an enable mux fall from 1,498 to
682, and the logic cells from 18,128 to 16,421.

In the bench's workload run, over each lane's first refill stretch (the lane's peak window,
about 98,000 cycles), the up queue and the sequencer's push words never load and the measured
SRAM is never written. The read data registers load in 45% (measured), 43% (reconstructed)
and 21% (estimate) of the cycles, and first_value, write_data and the two result din
registers in about 19%. No gated bank loads in most cycles of the window.

Each enable is timed to the gate's clock pin, not to the flops' clock. The gate's branch
of the tree puts its clock pin ahead of the registers it drives, so an enable has less time
than a data path between the same registers. In synthesis the worst enable slack is
5.1 ns (measured_din's gate, from the sequencer's phase), on ideal clocks.

Lane registers left on the free clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- down_entry and u_output.up_data, with the other port registers. The top's clock step
  aligns their clock arrival against the hub's link registers, so they stay on the lane's
  clk with no gate in front of them.
- Groups of fewer than 8 flops (the SRAM masks, valid and pointer registers).
- Registers outside the table, such as u_results.push_data, u_results.carried and the
  sequencer's fetched word, are left as they were in 2.0.

New enables in the lane
^^^^^^^^^^^^^^^^^^^^^^^

For each new enable we show that every value that reaches a lane port, or that an SRAM
takes, is the value that release 2.0 gave in the same cycle. Between the uses the gated
register can hold an older value than in 2.0, and nothing reads it then.

- SRAM din. A macro takes A_DIN only in a write, that is with A_MEN and A_WEN high at the
  clock edge. In BIST mode it takes A_BIST_DIN instead. For the measured SRAM, A_MEN and
  A_WEN come from measured_enable and measured_write_reg, which load
  measured_write or measured_read and measured_write. A write at an edge therefore means
  measured_write was high in the cycle before, and in that cycle measured_din loaded
  measured_write_data, as in 2.0. The reconstructed and estimate SRAMs are the same with
  result_write and result_write_refill (refill_enable, refill_write) or result_write and
  not result_write_refill (estimate_enable, estimate_write). Write data, address, mask and
  cycle of every SRAM write are unchanged.
- u_results.write_data. Its only reader is the pair of din registers, which now load only
  in a cycle with write_valid (result_write). write_valid is cleared in every cycle and set
  only in a cycle after second_valid. The gate opens on second_valid, so in that cycle
  write_data loads the same word as in 2.0, and that word is the one a din register takes.
- u_results.first_value. Its readers are second_value and second_sum, which load in every
  cycle. Their own readers use them only under second_valid: carried and write_data load
  only on second_valid, and u_results.push_data reaches the up queue only with push_valid,
  which is set only in a cycle after second_valid. second_valid in a cycle means
  first_valid in the cycle before and drain_valid in the cycle before that, the cycle in
  which first_value now loads. The stage 2 values in a cycle with second_valid, and so every
  word written or pushed, are those of 2.0.

The lane's ports, P and the function are unchanged. The lane test at P = 12 and 16 and the
bench runs pass with the gates in place. We also logged every change at the four lanes'
ports and every SRAM write (address, data, mask and edge) in the workload, backpressure,
bist_traffic, commit_header and ridges runs, and the logs of 2.0 and 2.1 are identical.

In four-state simulation a bank with a new enable stays X after reset until its first load,
where in 2.0 it followed its source in every cycle. No bank is read before its first
load, so no X reaches an SRAM write or a port.

The top's own register banks that hold for most of the hub's peak window run on gated
clocks. Each bank has an ``ixr_clock_gate``, the kit's latch-based gate, placed in the
module that owns the bank. The gate opens in the cycle in which the bank loads and stays
closed otherwise. scan_en opens every gate during shift. The gated banks keep their names,
their widths and their asynchronous resets, so the crossing rules and the scan chains find
them as before.

We gate a bank under three rules:

- The gate's enable is exactly the bank's load condition before gating. Every value the bank
  loads, and the cycle in which it loads it, is unchanged.
- A bank that loaded in every cycle is gated only with a new enable and the argument below
  that the values seen at the ports are unchanged.
- A gate drives at least 8 flops. A bank that loads in most cycles of the peak window stays
  on the free-running clock.

The link receivers' FIFO entries were gated one gate an entry before this change and are
not repeated here.

Top banks
^^^^^^^^^

The load fractions were measured in the workload run's hub peak window (115841 to
124541 ns, 1001 cycles). Banks marked *new* loaded in every cycle before gating.

==========================================  =====  =====  ===================================================  ==========  ======
Register                                    Flops  Gates  Enable                                               Flops/gate  Loads
==========================================  =====  =====  ===================================================  ==========  ======
**Core clock**
u_monitor.sweeps                            16     1      sweep_sent                                           16          0%
u_monitor.cap_count (*new*)                 16     1      any beyond_cap pulse (cap_new != 0)                  16          0%
u_monitor.iteration_count                   64     4      refill start, iteration pulse, or refill below max   16          0%
u_monitor.iteration_number                  32     4      refill start or iteration pulse                      8           0%
u_monitor.window_result                     80     4      window_end of the lane                               20          0%
u_monitor.iteration_result                  64     4      iteration pulse of the lane                          16          0%
u_monitor.window_max                        20     1      scanned lane ready and above the maximum             20          0%
u_monitor.iteration_max                     16     1      scanned lane ready and above the maximum             16          0%
u_monitor.iterations_last                   8      1      end of refill on any lane                            8           0%
u_detect.ridge_threshold                    16     1      header_pop and head_sof                              16          0%
u_detect.memory_address, memory_write_data  41     1      accept                                               41          12%
u_detect.history_read                       128    4      read_pending of the macro                            32          0-12%
u_detect.word_at_read                       32     1      memory_enable[0]                                     32          12%
u_detect.word_at_cell                       32     1      word_valid                                           32          12%
u_detect.order_low, high, third, magnitude  64     1      read_valid or cell_high (*new*)                      64          25%
u_detect.median, median_magnitude           32     1      order_valid (*new*)                                  32          25%
u_detect.new_start                          10     1      run_begin with the interval list full                10          0%
u_detect.gap                                80     1      merge_step == 1                                      80          0%
u_detect.pair_gap_low/high, pair_index_*    26     1      merge_step == 2                                      26          0%
u_collect.skid_data, skid_sof, skid_last    34     1      pop while the output register is full                34          0%
u_mbist.bist_write_data (*new*)             32     1      bist_write_data[0] != write_value                    32          0%
u_mbist.fail                                16     1      clear, check[2] or lane results                      16          0%
**AHB clock**
u_regs.code_lo                              32     1      AHB write to CODE_LO                                 32          n/a
u_regs.code_hi                              32     1      AHB write to CODE_HI                                 32          n/a
u_regs.thresholds                           32     1      AHB write to THRESHOLDS                              32          n/a
==========================================  =====  =====  ===================================================  ==========  ======

That adds 37 gates on the core clock with 859 flops behind them, and 3 gates on hclk with
96 flops. The register count of the top in synthesis is unchanged at 3586.

Top registers left on the free clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================================================  =====  ==================================================================
Register                                           Flops  Reason
=================================================  =====  ==================================================================
lane link and port registers in ``ixr``            n/a    lane_down_data, up_data_q, up_*_q, status_q, bist_done_q,
                                                          bist_fail_q, down_ready_q and lane_up_ready. The skew step aligns
                                                          their clock arrival with the lanes'.
u_monitor.window_count                             80     Counts in every cycle of a lane's window. Three of the four lanes
                                                          count through the whole peak window.
u_dispatch.rx_data_q, rx_sof_q                     33     Input register at rx. A word is taken in 994 of the 1001 cycles.
u_collect.vid_data, vid_sof, vid_last              34     Output register at vid. It loads in every cycle of the window.
u_mbist.bist_address                               9      Loads in every cycle. A new enable would need a 9-bit compare for
                                                          fewer than 10 flops.
u_regs.hrdata                                      32     Read data port. It loads a value or zero in every AHB cycle.
Valid, pointer, state and small flag registers     <8     Below the 8 flops that a gate must drive.
=================================================  =====  ==================================================================

The TAP's registers on tck are outside this change and are not gated.

New enables in the top
^^^^^^^^^^^^^^^^^^^^^^

**u_monitor.cap_count.** The count loaded its saturating sum of cap_count and cap_new in
every cycle. With cap_new at zero that sum is cap_count itself and cannot saturate, so a load
leaves the count as it was. Loading only when cap_new is not zero gives the same value in
every cycle.

**u_mbist.bist_write_data.** The word loaded {32{write_value}} in every cycle. A load
changes it only when it differs from that value, so loading only then gives the same word
at the history SRAMs' BIST data pins in every cycle. Release 2.1 compared bit 0 alone,
which holds only while the bits are equal: they reset together and every load writes all
of them alike, but a scan shift can leave them unequal, and the word then loaded only when
bit 0 differed. From release 3.0 the enable compares the whole word with
{32{write_value}}, which is exactly the condition under which a load changes it, whatever
the word holds.

**u_detect order and median stages.** The order stage now loads when read_valid or
cell_high is high, which is the condition that sets order_valid in the next cycle. The median
stage loads when order_valid is high, which sets median_valid in the next cycle. The only
reader of median and median_magnitude is the flag, and the flag queue takes it only in a
cycle with median_valid high. In such a cycle the median stage was loaded in the cycle before
from an order stage that was itself loaded in the cycle before that, from the same history
words and cell as without the gates. Every flag that enters the queue is therefore
unchanged, and so are the queue, the run builder and the interval lists at the lane ports.
Between cells the two stages now hold instead of following the history read registers.

Power at the composed peak
^^^^^^^^^^^^^^^^^^^^^^^^^^

On the same workload and windows as release 2.0, the record run of release 2.1 (run R8)
gives:

=============================  ===================  ===================
Class                          Lane, 2.0 / 2.1      Top's own, 2.0 / 2.1
=============================  ===================  ===================
Flops                          17.19 / 10.98 mW     14.17 / 6.02 mW
Clock buffers                  5.96 / 6.40 mW       6.32 / 3.82 mW
Clock gates                    0.03 / 0.10 mW       0.01 / 0.16 mW
SRAMs                          4.53 / 4.52 mW       0.33 / 0.33 mW
Hold cells and other logic     3.34 / 3.45 mW       2.09 / 2.06 mW
Total                          31.05 / 25.46 mW     22.91 / 12.38 mW
=============================  ===================  ===================

The block draws 114.23 mW (147.11 mW in 2.0). The lane's clock buffers rose because its
gated trees are now built ahead of the root's, each with buffers of its own. The idle
flops on the free clock fell from 1,615 to 402 in a lane and from 2,250 to 636 in the top,
most of them link and port registers that stay on the free clock.

Timing modes in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 2.0 the flow left scan_en and test_mode free and timed them at the core
clock, so that the shift paths got hold repair in the same pass. The new gates' SCE pins
are reached by scan_en a gate and a buffer level before the flops' SE pins, and the
merged timing would have asked 2.4 to 2.9 ns of setup at the lane's scan_en pin (run T20).
From release 2.1 the flow times the two modes that sign-off times:

- func, with scan_en and test_mode at 0, is read in every stage that places or repairs,
  and setup is repaired in func alone.
- shift, with both at 1 and every clock at 40 ns, gets scenes of its own on the same
  libraries after the setup repair, and hold is repaired in both modes at the tree and
  global route stages and on the extracted wires of the top's route stage. The stage
  reports give the hold slack of shift at both corners.
- scan_en and test_mode are constants in both modes, so no setup is asked of them. Their
  buffer trees are kept out of setup repair, which had taken the scan_en tree apart in
  func and left a buffer of it driving nothing at the top. repair_design still sizes them.
- The lane's timing views are written with both pins free, so that they carry the arcs of
  both modes for the top's shift timing.

Trees and lane pins
~~~~~~~~~~~~~~~~~~~

The lane builds its gated trees ahead of the root's, as the top does, so that the root's
tree takes each gate with the delay of its own tree. The flat timing judges the gated
branches of both levels, every lane instance included, at both corners.

The lane's pins stand where release 2.0 had them. The pin placer orders the pins of an edge
by the netlist, and the gated lane moved 67 of them along the east and south edges, which
crossed the links in the corridor beside lane 0. The places are a generated list
(``flow/lane/pin_positions.tcl``, from release 2.0's lane abstract), and the floorplan
fails on a signal pin without a place.

Release 3.0
-----------

Release 3.0 is a 140 MHz grade of the same block for the short-range modes. The lane
window, the sweep interval and the iteration count are budgets in cycles (115,000, 28,750
and 24), so at a core clock of 7.143 ns the block keeps every one of them at a maximum PRF
of 4 kHz x 140 / 115 = 4.87 kHz. The function, the lanes' ports, P = 12, the outlines, the
partitions, the channels, the pins, the layers, the taps and the trunks stay as in release
2.1, and so do the fabric, TCK and shift clocks, the port budgets of the top in ns, the
uncertainty and the OCV. A 115 MHz part is the same layout run slower. Release 2.1 is
rebuilt from its own commit.

Path classes at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's routed databases were timed again at 7.143 ns (func, slow corner, sign-off
parasitics of run R10, per level; the placement column on the flow's estimates). Every
slack falls by 1.552 ns from 2.1's.

=================================================================  ============  ===========
Path class                                                         Placement     Routed
=================================================================  ============  ===========
Lane, 512x64 read, A_DOUT to refill_data                           -0.479 ns     -0.446 ns
Lane, 512x64 read, A_DOUT to measured_data                         -0.420 ns     -0.430 ns
Lane, 512x64 read, A_DOUT to estimate_data                         -0.400 ns     -0.359 ns
Top, 512x32 history read, A_DOUT to history_read                   -0.225 ns     -0.341 ns
Lane, engine rotation flops to result_q and result_i               -0.072 ns     -0.159 ns
Lane, engine rotation flops to acc_q and acc_i                     +0.027 ns     +0.048 ns
Top, collector's vid_data, vid_sof and vid_valid from vid_ready    -0.134 ns     +0.311 ns
Top, rx_ready out and rx_data in to rx_data_q                      +0.760 ns     +0.217 ns
Top, vid_data out                                                  +0.214 ns     +0.714 ns
Lane, into the SRAM pins (A_BIST_DIN the least)                    n/a           +1.369 ns
Top, into the SRAM pins (A_BIST_REN the least)                     n/a           +4.071 ns
Lane, reset recovery (rst_n through 15 repair buffers)             n/a           +1.786 ns
Top, reset recovery (core reset to u_mbist)                        n/a           +1.534 ns
Flat, both levels, worst register path                             n/a           -0.487 ns
Flat, link paths hub to lane / lane to hub                         n/a           +1.144 / +0.693 ns
=================================================================  ============  ===========

Only the SRAM reads and the engine's rotation paths fail. The accumulators keep +0.048 ns,
under the release's +0.10 ns, and hang on the same rotation flops. The top's port paths
keep at least +0.2 ns once routed, although the collector's enables read -0.134 ns on the
placement's estimates. The rest meet with room, so only the reads and the rotation flops
are changed, and the port paths are read again after the changes.

SRAM clock lead
~~~~~~~~~~~~~~~

An SRAM's read data leaves the macro 6.8 ns after its clock at the slow corner and goes
straight into a read data register at the macro's pin edge, so the read needs the SRAM's
clock early. The tree builder takes no latency target on a pin and a leaf buffer only adds
delay, so the early clock is built by construction. In the tree stage of both levels, after the
trees and before any timing repair, each SRAM's A_CLK and A_BIST_CLK get one new buffer of
their own, fed from a net higher up the tree (``flow/common/sram_lead.tcl``). The step tries
every net above the old leaf whose clock rises where the leaf's does and that keeps 8 loads
at most, with buf_2 to buf_16 at three places, and keeps the trial whose clock lead at slow
comes nearest at or above 0.65 ns with the SRAM's clock slew within 0.15 ns. The clock lead is
measured from the timer's arrivals against the read data registers, after the 5% OCV on the
branches that no longer share buffers, at both corners. The stage fails on a clock lead under
0.55 ns, a slew over 0.15 ns or a net over 8 loads, and writes the leads to
``sram_lead.rpt``.

The target is set from both sides. The worst read of release 2.1 at 7.143 ns (-0.446 ns)
needs 0.55 ns to reach +0.10 ns, and 0.10 ns more covers the change from the tree stage's
estimates to sign-off. The paths into the SRAMs' address, data, enable and BIST pins lose
what the read gains. Their least slack at 7.143 ns was +1.37 ns in the lane (A_BIST_DIN) and +4.07 ns
at the top, so both keep more than +0.8 ns. Hold into the SRAM pins gains as much, and
hold of the read has the macro's clock-to-output of about 2.3 ns at fast against an early
clock of under 0.45 ns. The read data registers keep their own gated branches, balanced against the
free registers within the 0.15 ns bar, so the capture side is not delayed. No register
stage is added to the read.

Engine rotation
~~~~~~~~~~~~~~~

swap, negate_i and negate_q were one flop each and drove the rotation muxes, inverters and
carry inputs of all P accumulators, so every accumulator and result word hung on three
nets with several hundred loads. Each accumulator now has its own copy of the three flops,
all loaded with the same value in every cycle, and the accumulate loop stays at one cycle.
Synthesis keeps the copies, since registers are kept one for one, and equivalence and the
locked testbench hold unchanged.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lanes' ports are registered at both ends. At 115 MHz each side took 4.0 ns outside,
about half the period. The flat link paths of release 2.1 at 7.143 ns give the split:

=====================  ================  ================  ==========  ==========
Direction              Hub's side        Lane's side       Slack       Budget
=====================  ================  ================  ==========  ==========
Hub to lane (inputs)   up to 4.04 ns     up to 1.46 ns     +1.144 ns   4.6 ns
Lane to hub (outputs)  up to 4.58 ns     up to 1.37 ns     +0.693 ns   4.9 ns
=====================  ================  ================  ==========  ==========

The hub's side counts from the mean clock arrival of the hub's link registers to the lane's
pin, and includes the capture setup for the outputs. Each budget is the hub's side plus
about half the slack, so the lane keeps 7.143 - 4.6 - 0.26 = 2.28 ns for an input and
7.143 - 4.9 - 0.26 = 1.98 ns for an output, and the top's side has the rest. The lane's
status, BIST and stream ports take the same budgets, and the scan ports keep a quarter of
the shift period.

Top ports and reset
~~~~~~~~~~~~~~~~~~~

The top's port registers stay in the hub, where release 2.1 placed them. Its placement
left every port path at least +0.2 ns at 7.143 ns (rx_ready out +0.217 ns, rx_data in to
rx_data_q +0.295 ns, vid_ready to the collector's enables +0.311 ns), so none of them needs
its register beside the pin. Regions that held the sample registers at the notch and the
collector's output stage at the west end of the south margin were tried (run F2) and
taken out again. The sample registers there hung on a long clock branch, 0.43 ns late at
slow against the hub's link registers, which cost the paths from them into the hub more
than the outputs gained, and with the registers beside their pins the inputs needed hold
padding that took their setup below zero.

The sample wires run whole from their pins over lane 1's west band to the hub. The
placement's first repair had cut each 1.1 mm net at its middle, and the legalizer put the
25 repeaters into the corridor beside lane 0, which drew the wires into it. The rx port
nets are therefore held through that repair (run G2), and the top's global route fell from
65 to 11 tracks over by the router's count on that build.

Every stage that repairs reads the SDC again once its parasitics are in, as sign-off
reads it after the SPEF, so that the port budgets' reference register is chosen on the
same wires as the repair.

The core reset of each level reaches its flops through a tree of buffers instead of the
chain of up to 15 (lane) and 20 (top) repair buffers that the repairs had built. The
placement stage takes out the buffers that global placement left on the net and clusters
the loads (1,434 flops in the lane, 2,145 at the top) by halving their bounding box until
a cluster holds 8 or fewer, with a buffer at each centroid, level by level up to a root
buffer beside the synchronizer's test-mode mux. The tree is kept out of every later repair.
Both levels have 4 buffer levels (lane 1, 3, 23 and 180; top 1, 5, 34 and 269).
``make reset-report`` gives the depth and the arrival at both corners.

Repair margins
~~~~~~~~~~~~~~

Each repair margin covers the target of flat timing (setup +0.10 ns at slow, hold
+0.03 ns at fast) plus what the stage's own figure gains on the way to flat timing. The
differences were measured on the build of run M1 (the SRAM leads, the reset trees and the
SDC read again after the parasitics, at release 2.1's margins), with sign-off's extraction
of both levels in the flat session. Each margin is rounded up to 0.05 ns.

======  ==========================  ==========  =============  ==========  ===========
Level   Stage, repair               Stage (ns)  Flat (ns)      2.1         3.0
======  ==========================  ==========  =============  ==========  ===========
Lane    placement, setup            n/a         n/a            0.4         0.4
Lane    tree, setup                 +0.262      +0.276         0.4         0.1
Lane    global route, setup         +0.302      +0.276         0.4         0.15
Lane    tree, hold                  +0.100      +0.094         0.1         0.1
Lane    global route, hold          +0.150      +0.094         0.15        0.1
Top     placement, setup            n/a         n/a            0.05        0.05
Top     tree, setup                 +0.306      +0.318         0.05        0.1
Top     global route, setup         +0.384      +0.318         0.0         0.2
Top     tree and global route,      +0.100      n/a            0.1         0.1
        hold
Top     route, hold (extracted)     +0.121      +0.118         0.1         0.05
Top     input hold margin           n/a         n/a            0.2         0.05
======  ==========================  ==========  =============  ==========  ===========

The flat column is the worst slack of the level's own endpoints in the flat session. The
lane's setup margin at placement stays, because its clocks are ideal and the reads miss
by about 0.45 ns until the tree stage leads the SRAMs, and the top's placement margin
stays for the same reason. The top's hold at the tree and global route stages is repaired
again on the route stage's extracted wires, so those margins stay too. The input hold
margin takes the flat design's mean clock arrival against the top's at fast, which stood
0.134 ns ahead in run T7 and now stands 0.025 ns after it (specification, I/O budgets).

With the new margins the levels read, at sign-off, +0.320 / +0.063 ns (lane) and
+0.264 / +0.116 ns (top), and +0.189 / +0.052 ns flat. Hold is independent of the clock,
and the smaller hold margins took the hold cells after route from 2,306 to 1,023 in the
lane and from 1,142 to 502 at the top, against 2,987 and 1,775 in release 2.1.

Power and grid
~~~~~~~~~~~~~~

Power follows the clock, from 25.46 mW a lane and 114.23 mW for the block at 115 MHz to
about 31.0 and 139.0 mW at 140 MHz. The summed static drop stays well inside 1.6%, but on
release 2.1's grid the lane's worst Metal1 rail reached 110.5% of the EM bar at 1.25 times
the new peak (run E1). It runs from the last TopMetal1 pair into the east band, under three
16x clock drivers. The band has no TopMetal1, and its rails reached Metal5 only through
1 um Metal4 links every 40 um (two cuts a layer, about 30 ohm), so they drew the band's
current sideways from the last pair. The lane's grid therefore changes in three ways:

- The east band's Metal4 links are 2 um wide (five cuts a layer) at a pitch of 20 um.
- A pair of 2 um links stands halfway between each two TopMetal1 pairs.
- The Metal5 straps lie at 15.12 um instead of 30.24 um, in the same gaps between the
  rails, so the rails carry about 23% of the band's sideways current instead of 38%.

The bands keep no TopMetal1, and the taps and trunks stay. The lane's worst item is then
87.1% of the bar and the top's 74.5% (run E3). The top keeps release 2.1's straps, and its
south taps are stubs from the edge to the first straps (Power and current), where the
chip's TopMetal2 rings can reach them. Release 2.1's worst top item, the Metal1 rail in
the corridor between lane 2 and lane 1, is now under 50%. On that grid the lane's worst
item is 76.8% of the bar and the top's 86.7%, a VDD rail in the hub at (2,123.2, 102.1) um
beside a 16x clock buffer (run E5).

Offering limit and back-pressure at each grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface states both limits in cycles, because the lane window is a budget in cycles
(Slow source):

=================================  ============  ===========  ===========
Limit                              Cycles        At 115 MHz   At 140 MHz
=================================  ============  ===========  ===========
Longest offering of a sweep        8,812         76.6 us      62.9 us
vid back-pressure while a sweep    117           1.02 us      0.84 us
leaves
Sweep interval at the maximum PRF  28,750        250 us       205 us
                                                 (4 kHz)      (4.87 kHz)
=================================  ============  ===========  ===========

A source that took the 76.6 us of the 115 MHz grade at 140 MHz would use 10,727 cycles, and
its lane window could reach 10,727 + 3 + 106,064 + 4 + 117 = 116,915 cycles, 1,915 over the
four sweep periods, so a 4.87 kHz source would fall behind every four sweeps. The
slow_source run at that pace measured a window of 115,734 cycles (run W3).
