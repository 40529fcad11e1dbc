B6: testbench coverage for release 2.0
======================================

The testbench keeps its twelve runs, the most that the sign-off bench takes, so each case
that release 1.1 did not see was added to the run that it belongs with. Three checks were
added beside them: the lane window bound, the SRAM mode rule at the macro pins and a
monitor of the lane links. With the design's own assertions switched off, these checks
catch the four mutants that only the assertions caught in run A1.

New cases
---------

- resets ends with hresetn alone twice between sweeps 13 to 20 of the restart case,
  replayed after a core reset. In the first trial no sof is offered until the restore's
  COMMIT reads 0, so the slave's own commit of its reset values is taken by no sweep and
  nothing may restart. In the second, CODE_LO and COMMIT are written back to back from the
  first hclk cycle after hresetn, so both land inside the cycles that the own commit
  copies, and CODE_HI and THRESHOLDS land after it. The sweep after COMMIT reads 0 may run
  under the copied set (restored CODE_LO, reset thresholds) or under the restored set, and
  both are accepted against ACTIVITY bit 9 and vid. COMMIT must read 0 within 2 us of
  hresetn (two commits), and the registers, STATUS and irq are checked.
- commit_header ends with sweeps 0 to 8 and 23 to 28 of the restart case back to back.
  The commit of the first real code meets the sofs of sweeps 3 and 24 (the sof is offered
  0 and 6 cycles after the COMMIT write begins, once rx_ready has risen), and the second
  code and the return to the reset code are committed between sofs while a sweep loads.
  The detector never idles, so ACTIVITY cannot mark the sweeps, and every allowed outcome
  is judged on vid alone. Exactly one must fit.
- ahb_tap drives pipelined transfers with no idle cycle. A read in the data phase of a
  write to the same register returns the written value for CODE_LO, CODE_HI, THRESHOLDS
  and IRQ_ENABLE (bits 4:0), STATUS with the written ones cleared, COMMIT as 1, and ID,
  PARAMS and the core values unchanged. A read of a neighbour register in that cycle and a
  chain of reads and writes are checked too.

These parts run in a process of their own, which the run starts and waits for. The
two-state simulator builds each process as one function. With the parts inlined in the
main sequence that function grew from 111,438 to 131,926 lines, and its compile took over
35 minutes instead of about 8.

New checks
----------

- Lane window. Each sweep's window at the ports, from the edge that takes its sof to the
  edge that takes its last vid word, must stay within 115,000 cycles plus 32 for the rx
  and output paths (the tolerance that workload already uses against WINDOW_MAX). Cycles
  of the load beyond 1,024 samples and cycles with vid_ready low inside the window are
  added, since a slow source and back-pressure may lengthen a window. The log gives the
  longest window of the run.
- SRAM mode rule. The testbench's SRAM models judge at their pins that A_BIST_EN changes
  only with A_MEN and A_BIST_MEN low in the cycle before and after, from six clk cycles
  after each core reset.
- Lane links. ``tb/ixr_link_monitor.sv`` is bound into every lane and checks its ports
  against the interface: a sweep of 1,027 down words with sof on sample 0 and last on H2,
  then its interval list of at most eight words, and on up the H0 echo with 512 magnitude
  words, then 1,024 output samples. The sign-off bench must not reach inside the unit, so
  the monitor is compiled only by make bench, make bench-4state and make assertion-check.
- ``+assertions_off`` switches the design's assertions off with ``$assertoff``. A patch
  header ``# bench: MESSAGE`` makes ``make assertion-check`` run the mutant a second time
  with it, and that run must fail with the testbench's message and without the
  assertion's.

Runs
----

Run B6 is ``make model-test tests designs-check bench bench-4state assertion-check`` at
commit f36424f. The model's self-check (21 passed), the tests (17 passed) and the design
check pass. ``make bench`` passes all twelve runs (10 min 35 s with the build, 10 min 29 s
at c162db8), and ``make bench-4state`` passes them too (1 min 37 s, held to four threads).
Times of each two-state run, against the same binary of c162db8 run the same way:

=================  ==========  ==========  ================  ==============================
Run                c162db8 s   f36424f s   Vid sweeps        Longest window at the ports
=================  ==========  ==========  ================  ==============================
workload           4.3         4.0         12                110,261
resets             3.3         5.4         24 to 32          110,261
reset_min          10.9        14.3        173               110,261
backpressure       0.8         0.9         13                25,116 (21,197 allowed)
policing           1.7         2.0         14                84,027 (408 allowed)
ridges             4.2         5.2         22                109,469
commit_header      1.7         6.1         28 to 43          98,699
bist_traffic       4.5         4.1         39                110,261
ahb_tap            0.1         0.2         0                 no sweep
slow_source        5.9         6.7         16                114,062 (6,674 allowed)
bist_faults        0.6         0.8         2                 9,193
history_restart    14.6        16.9        59                95,875
Together           52.7        66.6
=================  ==========  ==========  ================  ==============================

The outcomes of the new cases were the same in both simulators::

    sweep 4, hresetn with no sof until the restore's COMMIT read 0, 58 cycles after hresetn
      ended: under the real code, as bound by the times
    sweep 5, hresetn, CODE_LO and COMMIT landed at hclk edges 2 3 after it, CODE_HI and
      THRESHOLDS at 4 5, own commit copies 4562854a00000000ffff0100: COMMIT read 0 after 31
      cycles, sof 4116 cycles after hresetn ended: under the restored code with the reset
      thresholds, from the slave's own commit
    detection on for each sweep, from ACTIVITY: 00011111
    sweep 3, commit offset 0 in traffic: sof 5 cycles after the COMMIT write began, COMMIT
      read 0 after 22: under the reset code
    sweep 10, commit offset 6 in traffic: sof 8 cycles after the COMMIT write began, COMMIT
      read 0 after 26: under the real code
    detection on for each sweep, from the outcome that fits vid: 000100011100011

The sign-off command's bench on the RTL (``signoff run signoff/ixr.toml --only bench -j 4``)
passes 17 of 17 items in 456 s, with the same figures as before, and notes that the runs
took 74 s in all, over the 40 s that keeps its gate-level and mutant runs short. The runs
of c162db8 already took 52.7 s together by the table above.

In resets the history restarted after neither hresetn. In commit_header the first meeting
sweep ran under the reset code, so the history restarted at the sweep after it, and the
second ran under the real code and restarted itself. Exactly one outcome fitted vid in
each run. backpressure differs between the simulators (29,081
cycles with 25,172 allowed in four states), since its vid_ready pattern is random.

Mutants
-------

``make assertion-check`` passes all eleven mutants (1 min 36 s at four threads). For the
four that carry a bench message, the second run with the assertions off fails on the
testbench's own check and prints no assertion message:

===========================  ============  ========================================================  ===============
Mutant                       Run           Testbench error, assertions off                           c162db8 bench
===========================  ============  ========================================================  ===============
sram_512x32_bist_en          bist_faults   A_BIST_EN went 0 with A_MEN or A_BIST_MEN high, history   BENCH PASS
                                           SRAMs (45.7 us)
sram_512x64_bist_en          bist_faults   A_BIST_EN went 1 with A_MEN or A_BIST_MEN high, lane 0    BENCH PASS
                                           measured SRAM (1.3 us)
lane_sequencer_load_check    workload      lane 0 down link: last 1 on sweep word 1025, expected     BENCH PASS
                                           on word 1026 (H2) (9.6 us)
dispatch_start_check         workload      sweep 3 window 116,341 cycles at the ports, over          BENCH PASS
                                           115,000 + 32 + 0 (1,039 us)
===========================  ============  ========================================================  ===============

The last column is the target run on a copy of c162db8 with only ``+assertions_off`` added
to its testbench and an empty link monitor::

    FAIL  dispatch_start_check  workload  workload passed on the mutant with the assertions off
    FAIL  lane_sequencer_load_check  workload  workload passed on the mutant with the assertions off
    FAIL  sram_512x32_bist_en  bist_faults  bist_faults passed on the mutant with the assertions off
    FAIL  sram_512x64_bist_en  bist_faults  bist_faults passed on the mutant with the assertions off
    0 passed, 4 failed

The 512x64 mutant given the 512x32 mutant's bench message also fails the target::

    FAIL  sram_wrong_bench  bist_faults  bist_faults failed without the bench message,
      assertions off: ERROR at 1261.3 ns in bist_faults: sram pins: A_BIST_EN went 1 ...

Seen to fail
------------

Each new case was run once on a planted bug in a copy of the RTL, with the assertions off,
in the four-state simulator:

- A slave that reads CODE_HI and STATUS before the write of the same cycle fails ahb_tap
  (``read of 008 in the data phase of its write: expected 3e087cc5, seen 00000000``, then
  the STATUS W1C read).
- A dispatcher that marks a restart whenever the core's copy changes from the reset code
  to a real one fails resets on the no-sof trial: ACTIVITY reads ``00010001`` where
  ``00011111`` was the only allowed outcome, and sweeps 17 to 19 pass unchanged.
- The 1.0 rule (no restart at the first real code) fails commit_header in the back-to-back
  part, with reconstructed samples written outside the admitted intervals of sweep 32.

Not covered
-----------

- The queued outcome of a COMMIT written inside the own commit did not occur. The RTL
  took the write into the own commit (COMMIT read 0 after 31 clk cycles), so the sweep ran
  under the copied set. A copy that carries CODE_HI as well is still unseen.
- In back-to-back traffic only the reset-to-real meeting was played. A meeting between two
  real codes, or of a threshold-only commit, leaves an output that the cases do not give,
  so those commits were placed between sofs.
- A mutant that lets the detector take the restart mark while it is busy
  (``history_mark = restart_mark``) passed every run, the back-to-back part included. By
  reading, the detector takes the restart input only while it waits for a header, so the
  mutant may change nothing.
- The read-after-write checks run on a quiet unit, so a STATUS event in the cycle of the
  read was not met.
- The window bound is loose under back-pressure, because every cycle with vid_ready low
  inside a window counts (backpressure: 29,081 cycles with 25,172 allowed), and a sweep
  padded for BIST gets its whole wait for vid as load time. slow_source keeps its own
  bound of 115,000 on WINDOW_MAX.
- The lane link monitor is not part of the sign-off bench, so neither the sign-off's
  mutants nor its gate-level runs use it. The new parts were run on the RTL only, in both
  simulators. The gate-level runs of the sign-off on the final netlists were not made.
- The mutant runs with the assertions off were made in the four-state simulator only.
- The twelve runs now take 66.6 s in the two-state simulator (74 s by the sign-off's
  count), which makes the sign-off's gate-level and mutant checks slower still. The
  longest runs are history_restart (16.9 s) and reset_min (14.3 s).
