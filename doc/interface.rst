Nordend-IXR interface
=====================

This document gives what is seen at the ports and registers of ``ixr`` and of the lane
``ixr_lane``. Every input is sampled and every output changes on the rising edge of the
clock named in the tables, except tdo, which changes on the falling edge of tck. The function
behind the ports (formats, processing, policing, intervals) and the effect of each reset are
in :doc:`plan`.

Top ports
---------

==============  =====  =====  ======  ===========================================================
Port            Dir    Width  Clock   Function
==============  =====  =====  ======  ===========================================================
clk             in     1      own     core clock, 140 MHz (115 MHz in the slower grade)
rst_n           in     1      async   core reset, active low
rx_data         in     32     clk     sample {Q, I}
rx_valid        in     1      clk     rx_data holds a word
rx_sof          in     1      clk     the word is sample 0 of a sweep
rx_ready        out    1      clk     the unit takes the word offered in this cycle
vid_data        out    32     clk     output sample {Q, I}
vid_valid       out    1      clk     vid_data holds a word
vid_sof         out    1      clk     the word is sample 0 of a sweep
vid_ready       in     1      clk     the video processor takes the word
hclk            in     1      own     AHB clock, 50 MHz
hresetn         in     1      hclk    AHB reset, active low, released synchronously
hsel            in     1      hclk    slave select
haddr           in     12     hclk    byte address
htrans          in     2      hclk    transfer type
hwrite          in     1      hclk    write
hsize           in     3      hclk    transfer size, only 3'b010 is accepted
hburst          in     3      hclk    not used
hprot           in     4      hclk    not used
hmastlock       in     1      hclk    not used
hready          in     1      hclk    bus ready
hwdata          in     32     hclk    write data
hrdata          out    32     hclk    read data
hreadyout       out    1      hclk    slave ready
hresp           out    1      hclk    0 OKAY, 1 ERROR
irq             out    1      hclk    interrupt, active high level
tck             in     1      own     TAP clock, 20 MHz
trst_n          in     1      async   TAP reset, active low
tms             in     1      tck     TAP mode select
tdi             in     1      tck     TAP data in
tdo             out    1      tck     TAP data out, changes on the falling edge
scan_en         in     1      static  scan shift enable, opens every clock gate
test_mode       in     1      static  each domain takes its reset from its port
scan_in         in     46     shift   scan chain inputs
scan_out        out    46     shift   scan chain outputs
==============  =====  =====  ======  ===========================================================

scan_in[9:0] and scan_out[9:0] belong to the top's ten own chains. scan_in[10+9i+j] feeds
chain j (0 to 8) of lane i, and scan_out[10+9i+j] comes from it.

Sample streams
--------------

rx and vid use the same handshake. A word is transferred at a rising edge of clk at which
valid and ready are both high. rx_ready is a register, so the source may offer or withdraw a
word in any cycle, and a word is taken only in a cycle with rx_ready high.

rx
~~

A sweep is 1,024 samples, the first of which carries rx_sof. rx carries no header, because
the configuration words come from the registers.

Every word taken is passed on toward its lane in the next cycle or dropped at once, and a
sample is written into its lane's measured SRAM at most 8 cycles after the edge at which it
is taken. rx_ready is high only in a cycle in which a word taken can go straight through:

- during a sweep's load, until its 1,024th sample or an early sof is taken. rx_ready is low
  from the next cycle on.
- between sweeps, once the previous sweep's three configuration words have been sent to its
  lane, the next lane in round-robin order is free, the detector has begun the sweep before
  it, the core's configuration copy is valid and no BIST hold is on.

rx_ready is low during a core reset and after it until the core's configuration copy is
valid again (at most 1 us after rst_n ends while hclk runs and hresetn is high). The register
input of rx_ready uses rx_valid and rx_sof of the same cycle.

rx_ready is also low during a BIST hold. The hold begins when the core sees the MBIST_CTRL
request rise, and rx_ready falls in the cycle after. The hold ends when BIST done falls, and
rx_ready can rise in the next cycle:

- Normally done falls once the core has seen the request low and every lane has dropped its
  own done.
- When Test-Logic-Reset (through trst_n or through tms) clears the request during the hold,
  the run still starts and completes, and done rises and falls again at once. The hold lasts
  until then.
- A core reset ends the hold. With MBIST_CTRL still 1 after the reset the core holds
  nothing, since it waits to see the request low, so rx_ready returns as after any core
  reset. The next hold begins when the request has been written 0 and then 1.

The words that policing drops (:doc:`plan`, Sweep policing) are still taken with rx_ready
high, and each case sets its sticky bit in STATUS. An early sof is one of them. It ends the
sweep short, and the next sweep that reaches a lane is the one begun by the source's next
sof.

The source may spread a sweep's 1,024 samples over a longer time, with rx_valid low between
them, up to 8,812 cycles of clk, the longest offering time that :doc:`plan` (Slow source)
derives from the lane window. That is 62.9 us at 140 MHz and 76.6 us at 115 MHz. A slower
source makes the lanes' windows longer than four sweep periods at the maximum PRF (4.87 kHz
at 140 MHz, 4 kHz at 115 MHz).

vid
~~~

Every sweep leaves as exactly 1,024 words, vid_sof on the first, in the order in which the
sweeps were accepted on rx. vid_valid may be low between words. Once vid_valid is high,
vid_data, vid_sof and vid_valid hold until a cycle with vid_ready high. vid_ready may stay
low for any time. No word is lost, and once every lane holds a sweep rx_ready stays low.
The lane window allows 117 cycles of clk with vid_ready low while a sweep leaves (0.84 us
at 140 MHz, 1.02 us at 115 MHz). Longer back-pressure makes a lane's turn longer than four
sweep periods at the maximum PRF.
vid_valid is low during a core reset, and a sweep cut by a core reset is not completed.

Because sweeps leave in order, a sweep's first word never leaves before the cycle after the
previous sweep's last vid word. A sweep without intervals leaves its first word at the later
of two points:

- 3,850 cycles after its sof is taken when the detector is idle, and up to 5,514 cycles
  after it when sweeps come back to back, since each waits for the detector to finish the
  sweep before it (workload, run W3)
- the cycle after the previous sweep's last vid word

Behind a sweep with intervals the second point decides. In the ridges run (run W3) five clean
sweeps behind refilled ones, and two behind those, each left in the cycle after the sweep
before it, up to 104,144 cycles after its sof. A sweep with intervals takes up to its lane's
window of 115,000 cycles. These figures hold while vid_ready stays high.

AHB-Lite slave
--------------

The slave samples an address phase when hsel, hready and htrans[1] are high (NONSEQ or SEQ).
IDLE and BUSY transfers, and cycles with hsel low, get OKAY with no effect. hburst, hprot
and hmastlock are ignored, so each beat of a burst is a single access.

- A word access (hsize = 3'b010, haddr[1:0] = 2'b00) to a mapped offset completes with zero
  wait states and OKAY. Write data is taken from hwdata in the data phase.
- An access with any other hsize, an unaligned address or an offset above 0x034 gets the
  two-cycle ERROR response (hreadyout low and hresp high, then hreadyout high and hresp
  high) and has no effect.
- A write to a read-only register is ignored with OKAY.
- A read returns the register's value at the end of its address phase, which takes in a
  write whose data phase falls in that cycle. A read directly after a write to CODE_LO,
  CODE_HI, THRESHOLDS or IRQ_ENABLE therefore returns the written value (bits 4:0 of
  IRQ_ENABLE). Directly after a write, STATUS reads with the written ones cleared (and any
  event of that cycle set), and COMMIT reads 1 after a write of 1. A write changes nothing
  that a read of ID, PARAMS or a core value returns.
- Bits not listed in the register table read as 0 and ignore writes.
- During hresetn hreadyout is high, hresp is OKAY, hrdata is 0 and no transfer is taken. A
  transfer in the first cycle after hresetn ends is served normally.
- irq is a register, high while any bit of STATUS & IRQ_ENABLE is set, one hclk cycle after
  the bits change.

Registers
~~~~~~~~~

==========  ===============  ======  =======  ==============  ===============================================
Offset      Name             Bits    Access   Reset           Content
==========  ===============  ======  =======  ==============  ===============================================
0x000       ID               31:0    RO       32'h1D0E_0001   IDCODE value
0x004       CODE_LO          31:0    RW       0               chip k (0 to 15) at bits [2k+1:2k]
0x008       CODE_HI          31:0    RW       0               chip 16+k at bits [2k+1:2k]
0x00C       THRESHOLDS       31:16   RW       16'hFFFF        ridge_threshold
0x00C       THRESHOLDS       15:0    RW       16'h0100        target_threshold
0x010       COMMIT           0       W, R     0               write 1 to commit, reads 1 while pending or in flight
0x014       STATUS           0       RO, W1C  0               headless words dropped
0x014       STATUS           1       RO, W1C  0               short sweep (early sof or BIST padding)
0x014       STATUS           2       RO, W1C  0               long sweep
0x014       STATUS           3       RO, W1C  0               interval beyond the cap
0x014       STATUS           4       RO, W1C  0               BIST done
0x018       IRQ_ENABLE       4:0     RW       0               irq mask of STATUS bits 4:0
0x01C       SWEEPS           15:0    RO       0               sweeps sent on vid, wraps
0x020       CAP_COUNT        15:0    RO       0               intervals beyond the cap, saturates
0x024       WINDOW_MAX       19:0    RO       0               longest lane window in clk cycles, saturates
0x028       ITERATION_MAX    15:0    RO       0               longest iteration in clk cycles, saturates
0x02C       ITERATIONS_LAST  7:0     RO       0               iterations of the last sweep that finished its refill
0x030       PARAMS           15:8    RO       ITERATIONS      24 at P = 12
0x030       PARAMS           7:0     RO       ACCUMULATORS    12, so PARAMS reads 32'h0000_180C
0x034       ACTIVITY         11:0    RO       0               lane phases and unit states, below
==========  ===============  ======  =======  ==============  ===============================================

The reset configuration (code all zeros, ridge threshold 16'hFFFF) never flags a cell, so
the unit passes sweeps through unchanged until software commits a configuration.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

CODE_LO, CODE_HI and THRESHOLDS act only through a commit. Writing COMMIT with bit 0 set
copies the three registers into held registers and starts a four-phase handshake to the
core. The core copies the held set, and the dispatcher uses the core's copy for every sweep
that starts afterwards. COMMIT reads 1 from the write until the handshake has completed,
which takes at most 1 us. Once COMMIT reads 0 again, every sweep whose sof is taken
afterwards uses the committed set.

A COMMIT write while a commit is in flight queues one more. Further COMMIT writes while one
is queued add nothing. The queued commit copies the registers when it starts, after the one
in flight has completed, so it carries the latest values. Writing COMMIT with bit 0 clear
has no effect.

History restart
~~~~~~~~~~~~~~~

The detector flags a cell against the median of the three sweeps before it, so it needs a
history of sweeps compressed with the code that the front end sent. The history count
(ACTIVITY bit 9 while it is 3) decides when detection is on.

- Release 1.0 and later: the history count restarts at a core reset and at the end of a BIST
  run. The three sweeps that follow get the empty interval list and pass unchanged.
- From release 1.1: the history count also restarts at the first sweep whose code
  ({CODE_HI, CODE_LO} as the sweep uses it) is not all zeros when the sweep dispatched
  before it used the all-zero reset code. That sweep and the next two get the empty
  interval list, and detection resumes with the fourth sweep from it.
- A commit that changes one real code into another, a commit that changes only THRESHOLDS
  and a commit that repeats the same values restart nothing. Each sweep is compressed with
  the code that it was sent with, so a target shows at the same cell and with the same
  height (32 A for amplitude A) under any code, and only the range sidelobes differ.
  Restarting at every code change would switch excision off for three sweeps at each change,
  and for good with a code that changes before every sweep. Note that the sidelobes beside a
  strong target do change with the code: until two sweeps under the new code are in the
  history, cells beside such a target can exceed the median by more than a low ridge
  threshold and be excised. The model shows this at a ridge threshold of 200 with the
  testbench's targets and not at 800, so the ridge threshold must stay above the sidelobe
  level of the strongest target across a code change.
- In release 1.0 the sweeps under the reset configuration write their magnitudes into the
  history. After the first commit of a real code, a target of the real code compresses to
  about zero in that history and to 32 A in the sweep, so it is flagged and excised in the
  first two sweeps under the new code. Release 1.1 removes this case.

Which sweeps used the reset values follows from the sweep rule above (the set that the core
holds in the cycle after the sweep's sof is taken, :ref:`requests-that-meet`):

- After power-up or rst_n the core's copy is invalid, rx_ready stays low until the slave has
  re-sent its held set, and the core reset restarts the history in any case.
- After hresetn alone the slave commits its own registers once it sees the core's
  acknowledge low, in the fourth hclk cycle after hresetn ends. The commit copies CODE_LO,
  CODE_HI and THRESHOLDS as they stand in that cycle: the reset values, or the values that
  software wrote in the first three cycles (release 1.0 and later). A COMMIT write in those
  cycles is taken by the same commit. Every sof taken after that commit completes and
  before software's next commit completes starts a sweep with that set.
- When software restores the configuration at once, that window lasts up to about 2 us
  (two commits of at most 1 us each). A sof taken in it starts a sweep under the reset code
  if software's writes came after the slave's copy, and the first sweep after it with the
  restored code restarts the history. If software had written a real code before the copy,
  the sweep takes that code with whatever else the copy held, and nothing restarts. With no
  sof in the window nothing restarts either. Software cannot choose the outcome.
- Software can tell afterwards: ACTIVITY bit 9 falls at a restart and stays low until the
  third sweep from it has been detected, hundreds of microseconds at the sweep rates of the
  plan, so a poll of ACTIVITY every few microseconds after the commit sees it. COMMIT reading
  0 again tells that every later sof uses the restored set.

Core values
~~~~~~~~~~~

STATUS events and the registers SWEEPS to ACTIVITY come from the core through a snapshot
that repeats continually. A value read is at most 1 us old. Events accumulate in the core
until a snapshot takes them, and each one then sets its STATUS bit.

- SWEEPS counts sweeps whose last word (sample 1023) has been sent on vid.
- CAP_COUNT counts every interval beyond the cap (one beyond_cap pulse each).
- WINDOW_MAX holds the longest lane window, from the cycle the hub sends a sweep's first
  down word to the cycle it receives that sweep's last up word.
- ITERATION_MAX holds the longest time from the rise of a lane's refill status to its first
  iteration_done pulse, or between two iteration_done pulses of one sweep.
- ITERATIONS_LAST holds the number of iteration_done pulses in the last refill phase that
  ended. A sweep without an admitted interval has no refill phase and leaves it unchanged.
- ACTIVITY bits 1:0 give lane 0's phase, 3:2 lane 1, 5:4 lane 2 and 7:6 lane 3 (0 idle,
  1 load, first compression or waiting for intervals, 2 refill, 3 output). The output phase
  begins when the refill ends. A lane without an admitted interval has no refill and reads 1
  until its first output word reaches the hub. Bit 8 is set while the detector works on a
  sweep, bit 9 while hist_count is 3, bit 10 while the dispatcher loads a sweep and bit 11
  from the start of a BIST hold until done rises.

A core reset clears these values in the core. The registers keep the values from before the
reset until the first snapshot after it, and then read the cleared values. A snapshot that the
core began before the reset can still arrive during it, and it carries values from before the
reset. Events that have not reached STATUS when a core reset begins are lost, unless a
snapshot begun before the reset brings them.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. tms and tdi are sampled on the
rising edge of tck, and tdo changes on the falling edge. Registers shift least significant
bit first. tdo is 0 outside Shift-IR and Shift-DR. The block has no boundary-scan register,
so EXTEST and SAMPLE are not offered.

=========  =============  ======  ===========================================  ========================
IR code    Instruction    DR      Capture-DR                                   Update-DR
=========  =============  ======  ===========================================  ========================
4'b0001    IDCODE         32      32'h1D0E_0001                                none
4'b0100    MBIST_CTRL     1       the current request                          request = shifted bit
4'b0101    MBIST_STATUS   17      {done, fail[15:0]}: fail is the copy taken   none
                                  while the synchronized done was last high,
                                  0 after trst_n
4'b1111    BYPASS         1       0                                            none
others     BYPASS         1       0                                            none
=========  =============  ======  ===========================================  ========================

Capture-IR loads 4'b0001. IDCODE holds version 1 in bits 31:28, part number 16'hD0E0 in bits
27:12, manufacturer 0 in bits 11:1 (set at chip integration) and 1 in bit 0.
Test-Logic-Reset, reached through trst_n or through tms high on five rising edges of tck,
selects IDCODE and clears the MBIST_CTRL request. Through tms both take effect on the rising
edge that enters the state, so tck may stop low there. The TAP stays there while trst_n is low,
and it leaves Test-Logic-Reset only with tms low, so an IDCODE read can start at the first
tck edge after trst_n ends.

The MBIST_CTRL request is a level. A BIST run and the meaning of the fail bits are described
in :doc:`plan` (Memory BIST). In MBIST_STATUS fail[0] is shifted out first and done last.

Lane ports
----------

All lane ports are on clk. Every output comes from a register and every input goes straight
into a register. The top registers every lane port at its own end too.

=============  =====  =====  ==================================================================
Port           Dir    Width  Function
=============  =====  =====  ==================================================================
clk            in     1      core clock
rst_n          in     1      reset, released by the lane's own ixr_reset_sync
scan_en        in     1      scan shift enable
test_mode      in     1      reset from the port
scan_in        in     9      scan chain inputs
scan_out       out    9      scan chain outputs
down_data      in     32     sample, configuration word or interval word
down_valid     in     1      a word the lane must take
down_sof       in     1      on sample 0
down_kind      in     1      0 sweep (1,024 samples, then H0, H1, H2), 1 interval list
down_last      in     1      on H2 (kind 0) or on the final interval word (kind 1)
down_ready     out    1      the lane's FIFO has room (link rule)
up_data        out    32     H0 echo, magnitude word or output sample
up_valid       out    1      a word the hub must take
up_sof         out    1      on the H0 echo (kind 0) or on sample 0 (kind 1)
up_kind        out    1      0 magnitudes, 1 output samples
up_last        out    1      on the 512th magnitude word or on sample 1023
up_ready       in     1      the hub's FIFO has room (link rule)
status         out    4      [0] idle, [1] iteration_done pulse, [2] beyond_cap pulse,
                             [3] refill in progress
bist_start     in     1      BIST request, a level (four-phase)
bist_done      out    1      BIST results stable, falls after bist_start falls
bist_fail      out    3      [0] measured, [1] reconstructed, [2] estimate
=============  =====  =====  ==================================================================

An interval word is {valid, 5'b0, end[9:0], 6'b0, start[9:0]}, with valid in bit 31, end in
bits 25:16 and start in bits 9:0. A magnitude word is {mag[2k+1], mag[2k]}. On each stream
the two kinds come in phases that never overlap: down carries the sweep and then the
interval list, and up carries the magnitudes and then the output samples.

Link rule
~~~~~~~~~

valid at a lane port marks a word that the receiver must take. The receiver of each link
(the lane for down, the hub for up) has an 8-entry FIFO and drives ready high only while at
least 5 entries are free, counting the words in flight. The sender sends only while its
registered copy of ready is high. ready is low while the receiver is in reset.

After ready falls, at most 4 words can still arrive: the one in the receiver's port
register, the one in the sender's output register, and the two the sender launches before
its copy of ready falls. Five free entries therefore never overflow, and while the receiver
drains a word a cycle ready stays high and the link runs at full rate.

.. _requests-that-meet:

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource.
Where the order is free, either outcome shown is correct and tests must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Commit at a sweep's start
     - The dispatcher reads the core's copy once, in the cycle after the sweep's sof is taken, so the sweep uses the old set or the new one entirely. Which one is free. H0 to H2 after the last sample and the echoed H0 carry that set.
   * - Commit of a real code at a sweep's start, after sweeps under the reset code (from release 1.1)
     - The sweep uses the reset code or the new one, as in the row above. With the new code it is the first sweep under a real code and restarts the history; with the reset code the next sweep does. Either is correct, and tests must accept both.
   * - hresetn alone in mid-traffic, configuration restored by software at once (from release 1.1)
     - The slave commits its registers as they stand in the fourth hclk cycle after hresetn (reset values, or software's writes of the first three cycles), and then software's set. A sof taken between the completion of the two commits starts a sweep with the first set: under the reset code the next sweep with the restored code restarts the history, and under a written real code nothing restarts. Without such a sof nothing restarts (History restart). All three outcomes are correct, and tests must accept each; ACTIVITY bit 9 tells whether the history restarted.
   * - AHB access to CODE_LO, CODE_HI or THRESHOLDS while their commit is in flight
     - A read returns the register, not the held set. A write changes the register only. The commit in flight carries the held set unchanged.
   * - Second commit while one is in flight
     - Queued one deep, and the core takes both in order. The second carries the registers as they are when it starts.
   * - BIST request during traffic
     - rx_ready falls in the cycle after the core sees the request. Sweeps already started are processed and sent on vid, then BIST runs. STATUS bit 4 is set when done rises. Each lane's bist_start stays high until the core sees the request low, and done falls after the lanes' bist_done. rx_ready returns then.
   * - sof offered in the first cycle of a BIST hold
     - rx_ready is still high, so the sof is taken and starts a sweep. The sweep is padded with zero samples, STATUS bit 1 is set, and it is processed and sent on vid before BIST starts.
   * - BIST request during a sweep load
     - The part-loaded sweep is padded with zero samples and STATUS bit 1 is set. The padded sweep is processed and sent on vid before BIST starts.
   * - Core reset during a commit
     - The core ends up with the held set, either through the handshake in flight or through the replay. COMMIT reads 1 until the handshake has completed.
   * - Core reset during BIST
     - The run stops and done falls while fail holds. The SRAM contents are undefined. No new run starts until the request has been seen low and then high, so with MBIST_CTRL still 1 there is no hold and rx_ready returns once the core's copy is valid.
   * - hresetn alone during a commit
     - The core's copy comes from stable held registers. When hresetn ends the slave commits its registers as they stand in the fourth hclk cycle after it, the reset values unless software has written them since, and the core uses that set from the next sweep that starts. A queued commit is dropped.
   * - trst_n alone during BIST
     - The request falls but the run completes. done rises and falls again at once, and rx_ready returns in the cycle after done falls.
   * - Two lanes offer up-stream words at once
     - Each lane has its own FIFO in the hub. The collector forwards output sweeps in sweep order, and the detector takes magnitude streams in dispatch order. A lane whose turn has not come is held by its ready and loses nothing.
   * - STATUS write (W1C) in the cycle an event arrives
     - The event wins and its bit stays set.
   * - STATUS read in the cycle an event arrives
     - Free: the read shows the bit or not, and the next read shows it.
   * - sof in the cycle that would take a sweep's 1,024th sample
     - The sof is early, so the sweep has 1,023 samples and is padded with one zero sample. The sof word is dropped and STATUS bit 1 is set.
   * - rst_n and hresetn together
     - The core waits for a valid copy. The slave commits its reset values once both are out of reset, and rx_ready rises when the core has them.
