B7: the survivors of release 2.0 and the meeting runs
=====================================================

The mutant check of release 2.0 left five survivors in the lane configuration and six in
the top's. We planted each of them by hand in a copy of the RTL, in the lane instance that
the sign-off had mutated, and ran the twelve runs and the three meeting runs with it. A digest of every output of
``ixr`` at every clock edge was compared with the run on the unchanged RTL. No survivor
changes a single output in any run, and by reading none can change one with a stream that
the interface allows, so none of them got a new check. The reasons are given below for
the next sign-off's record.

The cases that run B6 left out (a queued COMMIT after hresetn, the slave's own commit
carrying CODE_HI, a meeting between two real codes, a commit of THRESHOLDS alone in
traffic and a STATUS event in the cycle of a read after a write) now run in a bench of
their own, ``tb/ixr_meet_tb.sv``. All three of its runs pass, and each fails on a planted
wrong answer.

Survivors
---------

``tests/hand_mutants.py`` writes the copy to ``build/hand_mutants/rtl``. Each survivor is
switched on by ``+survivor=NAME+`` in its own lane, so one build serves all of them. With
``--digest`` it binds ``tests/port_digest.sv`` into ``ixr``::

    python3 tests/hand_mutants.py signoff/ixr.toml --digest --clean --only lane25 ... top106

The change that each planted mutant makes follows the sign-off's netlist of the mutant
(``mutants/mutated.v`` of the release run). Names are lane or top and the release's mutant
number.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Why no output of ixr changes
   * - lane25
     - ``interval_valid`` in PHASE_LIST without ``down_valid``
     - An empty down FIFO shows the entry under its read pointer. A list reaches the lane
       right behind its sweep of 1,027 words and has at most eight words, so while the
       gap unit collects, that entry holds a sweep word (kind 0). After a list of eight
       words it holds the list's first word, but the gap unit has left COLLECT and stores
       nothing with eight intervals held.
   * - lane100
     - ``slot_cycle[0]`` toggles while the engine is not running
     - Every use of ``slot_cycle`` is gated by ``running`` (block boundary, SRAM reads,
       engine clock gates), and each engine phase starts by loading 31. The engine's
       rotation registers take the toggled value, but the accumulators load only with a
       valid block, which arrives a slot after the start.
   * - lane103
     - the COLLECT match of the gap state stuck at 1
     - In the netlist the match decides the state only outside COUNT and BEYOND, so the
       one change is that a last interval word in DONE returns to COUNT. DONE meets
       PHASE_LIST for one cycle, and the next down word after a list is a sweep word.
   * - lane110
     - ``bist_read`` also in BIST write cycles
     - The three read data registers also load in the cycle after each BIST write. The
       BIST compares them two cycles after each read, when they hold that read, and the
       sequencer uses them only after a functional read.
   * - lane111
     - ``idle`` without ``phase == PHASE_IDLE``
     - Lane status[0] changes, but at ``ixr`` every user of it (the dispatcher's free
       lane, the BIST start, ACTIVITY) also needs the lane not to be owned, and a lane is
       owned until the collector has forwarded its last word. A probe saw a lane released
       and not idle only in the two cycles after each core reset, when the status
       register still holds its reset value.
   * - top1
     - lane 1's down FIFO entries never reset
     - Every reader of the FIFO's data qualifies it with ``out_valid``, and an entry is
       written before it is read. On the current RTL the entries have clock gates of
       their own, so this mutant will be drawn anew.
   * - top32
     - lane 1's ``first_valid`` never reset
     - It loads ``drain_valid`` at every clk edge, which the reset holds low, and the
       lane's reset synchronizer keeps the reset on for at least two clk edges.
   * - top93
     - ``output_word`` cleared in PHASE_LIST before ``list_done`` (lane 0)
     - The word is used by reads in PHASE_OUTPUT alone, which starts with it cleared. Before
       that it only drives the read index and the SRAM address pins with no enable.
   * - top100
     - lane 2's ``wait_count`` bit 1 set in the March, so its settle is two cycles short
     - BIST starts in all four lanes and in the hub in one cycle, and the hub raises done
       once its own March and every lane have finished, so lane 2 finishing two cycles
       early moves nothing. A_BIST_EN still falls after three idle cycles (five before),
       and the models' mode rule passes.
   * - top101
     - constant bit 0 of MODE_ESTIMATE inverted for ``write_word`` (lane 3)
     - In estimate mode the default branch gives the same word for an even block base,
       and compression blocks start at 0 in steps of 12. In magnitude mode nothing is
       written, so the word only reaches the address pins.
   * - top106
     - ``header_write`` without ``down_pop`` (lane 1)
     - It needs PHASE_LOAD after sample 1023. The dispatcher sends H0 to H2 in the three
       cycles after sample 1023, and the lane pops a word in every cycle of the load, so
       ``down_valid`` is high in each of those cycles.

Four of them show at the lane's own ports: lane111 on status[0] in every sweep, and
lane25, lane103 and top106 with a down stream that the hub never sends. A check at the
lane ports would have to reach inside ``dut``, which the sign-off's bench rule forbids
(its design check ``bench/inside``), so they stay survivors.

Runs on the hand-planted survivors
----------------------------------

The twelve runs of ``ixr_tb`` and the three meeting runs, two-state simulator, with the
RTL of 2998144 (the link FIFO's entries already gated)::

    clean: every run passes  (86 s of runs)
    lane25: survives every run, same outputs at every edge  (82 s of runs)
    lane100: survives every run, same outputs at every edge  (73 s of runs)
    lane103: survives every run, same outputs at every edge  (66 s of runs)
    lane110: survives every run, same outputs at every edge  (64 s of runs)
    lane111: survives every run, same outputs at every edge  (59 s of runs)
    top1: survives every run, same outputs at every edge  (62 s of runs)
    top32: survives every run, same outputs at every edge  (67 s of runs)
    top93: survives every run, same outputs at every edge  (70 s of runs)
    top100: survives every run, same outputs at every edge  (91 s of runs)
    top101: survives every run, same outputs at every edge  (89 s of runs)
    top106: survives every run, same outputs at every edge  (78 s of runs)

For example, workload gives digest ``8bd66114d2d90a22`` over 533,045 edges on the clean RTL
and with top100, and bist_traffic ``e117a0876a8e6241`` over 659,140 edges with either.

Meeting runs
------------

``ixr_meet_tb`` instantiates ``ixr`` and drives it from its ports alone. Sweeps are random
samples within +-200, and the ridge threshold stays at 16'hFFFF, so no cell is ever
flagged and every sweep must leave vid as it came in, under any code. What tells the codes
apart is the history count, ACTIVITY bit 9, which a restart clears for at least three
sweeps.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it does and checks
     - Result
   * - hresetn_commits
     - Three sweeps under the reset code fill the history. hresetn alone, then a write of
       CODE_HI with its address phase in the first hclk cycle after it, so that the
       slave's own commit copies it with CODE_LO at 0. COMMIT must read 0 within 1.2 us and the next sweep, the first
       under a real code, must restart the history. Then the history is filled under the
       reset code again, hresetn, and CODE_LO, CODE_HI and COMMIT are written with their
       data phases in the sixth to eighth cycles, while the own commit of the reset
       values is in flight. The pipelined
       read must see COMMIT at 1, COMMIT must read 0 within 2.2 us, and the next sweep
       must restart the history, so the queued commit carried the code.
     - pass, 0.4 s, 360 us simulated
   * - code_meetings
     - Three sweeps under code A fill the history. Six commits alternate between codes A
       and B (CODE_HI 0), each with the next sof offered 0 to 25 clk cycles after the
       COMMIT write begins, so that every sof falls inside the handshake (the sofs came
       6 to 222 ns after the write, the commits took about 240 ns). Three commits of
       THRESHOLDS alone follow in the same way, and one in the middle of a sweep's load
       with the next sweep queued behind it. ACTIVITY is polled throughout and bit 9 must
       never read 0, and every sweep must leave unchanged.
     - pass, 1.1 s, 530 us simulated
   * - status_meeting
     - 96 trials, each with a headless word and then a read, a W1C of bit 0 and a read back
       to back, 0 to 15 hclk cycles after the word and with the word moved by 0 to 5 clk
       cycles. An event that the read after the W1C shows must still be set 2 us later,
       one the read before the W1C shows must be cleared, and irq must follow STATUS. At
       least one trial must meet the event in the W1C's data phase.
     - pass, 0.4 s, 5 of 96 trials met the event
   * - (all)
     - every vid word is compared with the sweep taken, in order, with sof on word 0, and
       SWEEPS must count every sweep taken once all have left
     - 2.0 s for the three runs

The bench is an ``[[extra_bench]]`` of both sign-off configurations rather than part of
``designs/*.json``. ``ixr_tb`` fails any run name that it does not know, and it cannot
take a second bench top, so new scenarios need a top of their own. An extra bench counts
for the coverage and mutant checks but not at a release. That loses nothing today, since
none of the release's survivors shows at the ports and the release bench is unchanged.
The sign-off's ``bench`` check does not run extra benches, so the meeting runs are judged
by the mutant and coverage checks, and by ``tests/hand_mutants.py --clean`` while working.

Seen to fail
------------

Five wrong answers were planted in the copy of the RTL in the same way, and each fails
exactly its runs, while every run passes on the unchanged RTL:

===========================  ==================  ==============================================================
Planted fault                Run                 Message
===========================  ==================  ==============================================================
W1C wins over the event      status_meeting      no event arrived in the cycle of a W1C
restart at every real code   code_meetings       three sweeps under a real code: register 034 stays 00000000
own commit loses CODE_HI     hresetn_commits     first sweep under the own commit's CODE_HI: history count
                                                 full: expected 00000000, seen 00000001
COMMIT in flight not queued  hresetn_commits     first sweep after the queued commit of a real code: history
                                                 count full: expected 00000000, seen 00000001
SWEEPS never counts          hresetn_commits,    SWEEPS: expected 0000000e, seen 00000000 (code_meetings)
                             code_meetings
===========================  ==================  ==============================================================

The digest was seen to change on the planted W1C fault, in status_meeting alone.

Lane link monitor at gate level
-------------------------------

``tb/ixr_link_monitor.sv`` is not in the sign-off's gate-level runs. Only ``tb/run_bench.sh``
and the make targets compile it, and the bench files of ``designs/*.json`` do not name it.
It binds to the module ``ixr_lane`` through its port names alone, and the netlists keep
those names, so it can run on them. Bound into release 2.0's final lane netlist (the
sign-off's ``gatesim/final/flat.sv``) under ``ixr_meet_tb``, it was elaborated inside the
netlist module and hresetn_commits and code_meetings passed with it. What keeps it out is
the bench rule of the sign-off: a bind into ``ixr_lane`` reaches inside ``dut``, which the
design check ``bench/inside`` counts, in the lane configuration as well, where the bench's
``dut`` is ``ixr``.

Mutants of the current RTL
--------------------------

The sign-off's mutant check was run on this branch, with the meeting bench as an extra
bench and the per-entry clock gates of the link FIFO in the RTL
(``signoff run signoff/ixr_lane.toml --only mutants -j 4``, 1,372 s)::

    PASS  mutants      2 of 2 items passed, 1372 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 9 (all): rtl/ixr_clock_gate.sv:9: u_down_fifo.g_entry[0].u_gate.scan_en
                inverted at pin SCE of u_down_fifo.g_entry[0].u_gate.u_cell
          note: control: 80.0% by the design's own bench alone, which is what binds at a release

The five lane survivors above were drawn again and survived again, and the meeting runs
caught none of them, as the digests said. One is new: lane 0's down FIFO entry 0 with its
clock gate always open, so that the entry loads the port register in every cycle. That
overwrites a word only while it waits in the FIFO behind the cycle in which it was
written, and the lane pops every word in the next cycle: in PHASE_IDLE (a sweep goes only
to an idle lane), in PHASE_LOAD and in PHASE_LIST, which the lane reaches before its list
can arrive, since the list follows the last magnitude word out of the lane. With a legal
lane stream that arrives early (a list during the first compression) it would show at the
lane ports, so it is in the same place as lane111.

The top's check on the same RTL (``signoff run signoff/ixr.toml --only mutants -j 4``,
1,499 s) passes with 96.7% of all and 80.0% of control by the design's bench alone.
top93, top100, top101 and top106 (now number 105) were drawn again and survived again.
top1 and top32 were not drawn. One is new, number 8: lane 3's ``measured_write_reg``
never reset. Like ``first_valid`` it loads at every clk edge, from ``measured_write``,
which needs a pop of the down FIFO and is low through the reset, so it holds 0 after a
reset of at least two edges as the lane's synchronizer gives it.

Both new ones were planted by hand as lane9 and top8 and run with the digest::

    clean: every run passes  (82 s of runs)
    lane9: survives every run, same outputs at every edge  (75 s of runs)
    top8: survives every run, same outputs at every edge  (73 s of runs)

The top's coverage check with the meeting bench gives 99.6% of lines and 96.9% of
branches, the same as the design's bench alone, so the meeting runs reach no new line.

Not covered
-----------

- The meeting runs judge only what the ports show. Which set a sweep took at a meeting
  between two real codes is not checked, since with no flagged cell both give the same
  output and the same history count.
- The meeting runs have not run on the netlists. The sign-off takes an extra bench into
  its coverage and mutant checks only.
- The new survivors lane9 and top8 have no check either, for the reasons above.
