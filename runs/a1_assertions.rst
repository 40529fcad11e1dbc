A1: every assertion of the RTL seen to fail on a mutant
=======================================================

The RTL holds eleven assertions of its own: the BIST mode rule in both SRAM wrappers, the
overflow checks of the link FIFO and of the lane's up queue, three framing and schedule
checks in the lane sequencer, three checks in the dispatcher, and ``mark_check``, which only
the ECO's patched copy of the dispatcher holds. They pass in every run. None had been seen
to fail on a bad input: the BIST mode rule and the link FIFO's overflow check fired only on
random start states before reset in the lane's gate-level runs (``runs/lb1_lane_grid.rst``),
and mark_check never fired (``runs/x1_eco.rst``).

``make assertion-check`` now shows each of them firing. Every patch in ``tests/assertions``
plants one plausible bug in a copy of the RTL, of the project or of the ECO's copy under
``build/eco/src``, and never touches the assertion or its expression. Its header names the
bug, the message that must appear and the testbench run to use. The target copies the RTL
to ``build/assertions/NAME``, applies the patch, and runs the unit's testbench in the
four-state simulator, which checks the concurrent assertions, at four threads. A mutant
passes only when its run fails and the log holds the assertion's message, and when the
same run passed once on the unchanged source in the same target. The runs go one after
another, so the target never uses more than four threads.

Run A1
------

Run A1 is ``make assertion-check`` on a clean tree at commit 1066872, after ``make eco-copy``.
It took 27.6 s of wall time (85.7 s of CPU), and every mutant passed::

    unchanged  .  bist_traffic  pass
    pass  dispatch_link_check  bist_traffic  ERROR: build/assertions/dispatch_link_check/rtl/ixr_dispatch.sv:279: word sent to a lane whose ready is low
    unchanged  build/eco/src  history_restart  pass
    pass  dispatch_mark_check  history_restart  ERROR: build/assertions/dispatch_mark_check/rtl/ixr_dispatch.sv:315: sweep started while the mark of the sweep before was not taken
    unchanged  .  workload  pass
    pass  dispatch_start_check  workload  ERROR: build/assertions/dispatch_start_check/rtl/ixr_dispatch.sv:282: sweep started on a busy lane or ahead of the detector
    pass  dispatch_through_check  workload  ERROR: build/assertions/dispatch_through_check/rtl/ixr_dispatch.sv:276: word taken at rx while the dispatcher could not pass it on
    unchanged  .  backpressure  pass
    pass  lane_output_overflow_check  backpressure  ERROR: build/assertions/lane_output_overflow_check/rtl/ixr_lane_output.sv:72: up queue overflow
    pass  lane_sequencer_load_check  workload  ERROR: build/assertions/lane_sequencer_load_check/rtl/ixr_lane_sequencer.sv:588: sweep not 1,024 samples and three configuration words
    unchanged  .  policing  pass
    pass  lane_sequencer_open_check  policing  ERROR: build/assertions/lane_sequencer_open_check/rtl/ixr_lane_sequencer.sv:584: sweep word outside a sweep, or a sweep without sof
    pass  lane_sequencer_window_check  workload  ERROR: build/assertions/lane_sequencer_window_check/rtl/ixr_lane_sequencer.sv:578: next window incomplete at the block boundary
    pass  link_fifo_overflow_check  backpressure  ERROR: build/assertions/link_fifo_overflow_check/rtl/ixr_link_fifo.sv:75: link FIFO overflow
    unchanged  .  bist_faults  pass
    pass  sram_512x32_bist_en  bist_faults  ERROR: build/assertions/sram_512x32_bist_en/rtl/ixr_sram_512x32.sv:55: A_BIST_EN changed next to a memory access
    pass  sram_512x64_bist_en  bist_faults  ERROR: build/assertions/sram_512x64_bist_en/rtl/ixr_sram_512x64.sv:55: A_BIST_EN changed next to a memory access
    11 passed, 0 failed

The instance that fired first and the testbench's own verdict come from the logs under
``build/assertions`` of the same run. In every mutant but one, the assertion's own message
is the first error in the log, of the testbench or of any assertion. In
dispatch_through_check the testbench's rx_ready check reported 13 ns earlier.

============================  ==========================  =============================================  ===============  ==========  ======
Assertion                     First instance              Mutant                                         Run              Testbench   Result
============================  ==========================  =============================================  ===============  ==========  ======
A_BIST_EN rule, 512x32        u_detect.u_history0         history march leaves BIST mode in              bist_faults      BENCH PASS  pass
                                                          MARCH_DRAIN, the cycle after its last read
A_BIST_EN rule, 512x64        u_lane0.u_measured          lane BIST raises the mode request at entry     bist_faults      BENCH PASS  pass
                                                          wait 5, with the first access
overflow_check, link FIFO     g_receiver[0].u_up_fifo     READY_LIMIT 4, ready falls one entry late      backpressure     BENCH FAIL  pass
overflow_check, up queue      u_lane0.u_output            up queue credits start at 17, not 16           backpressure     BENCH FAIL  pass
window_check                  u_lane0.u_sequencer         shift reads without their parity term          workload         BENCH FAIL  pass
open_check                    u_lane0.u_sequencer         idle dispatcher passes on words ahead of       policing         BENCH FAIL  pass
                                                          a sof
load_check                    u_lane0.u_sequencer         dispatcher sets last on H1, not H2             workload         BENCH PASS  pass
through_check                 u_dispatch                  last-sample test leaves out the input          workload         BENCH FAIL  pass
                                                          register, rx_ready high one cycle late
link_check                    u_dispatch                  dispatcher busy leaves out rx_ready, so        bist_traffic     BENCH FAIL  pass
                                                          BIST starts with a sof still taken
start_check                   u_dispatch                  rx_ready between sweeps ignores the            workload         BENCH PASS  pass
                                                          detector pacing
mark_check (release 1.1)      u_dispatch                  mark store without its clear branch            history_restart  BENCH FAIL  pass
============================  ==========================  =============================================  ===============  ==========  ======

The harness fails on a bad mutant
---------------------------------

A mutant that only rewords a comment of the dispatcher, with start_check's message and the
workload run in its header, fails the target, and so does the up queue mutant given
window_check's message::

    $ make assertion-check ASSERTION_MUTANTS=build/scratch/noop/dispatch_do_nothing.patch
    unchanged  .  workload  pass
    FAIL  dispatch_do_nothing  workload  workload passed on the mutant
    0 passed, 1 failed
    make: *** [tests/assertions/assertions.mk:24: assertion-check] Error 1

    FAIL  queue_wrong_message  backpressure  backpressure failed without the message: ERROR: build/assertions/queue_wrong_message/rtl/ixr_lane_output.sv:72: up queue overflow

Both SRAM wrappers raise the same message, so their two patches also name the file that must
raise it (``# file:``). That was added after run A1, and the 512x64 patch given the 512x32
wrapper's file fails the target::

    FAIL  sram_wrong_file  bist_faults  bist_faults failed without the message from rtl/ixr_sram_512x32.sv:: ERROR: build/assertions/sram_wrong_file/rtl/ixr_sram_512x64.sv:55: A_BIST_EN changed next to a memory access

With it, the whole target again gave 11 passed, 0 failed, and each SRAM mutant fired only
its own wrapper (28 lines from the 512x32 wrapper, 84 from the 512x64 one).

What the testbench misses
-------------------------

Four mutants pass the testbench's own checks and are caught by the assertions alone.

- Both BIST mode mutants. The kit's behavioral SRAM model does not flag an access next to
  an A_BIST_EN change, and the BIST result is still correct.
- load_check's mutant. The lane never reads the last flag of the down link, so a last on
  H1 changes nothing that the testbench observes.
- start_check's mutant. Without the pacing, the workload run reports a window of 116,341
  cycles against 110,261 on the unchanged RTL and still ends in BENCH PASS, because the run
  prints the window as a figure and only the sign-off command's goal (115,000) judges it.

Mutants that did not fire
-------------------------

These mutants were tried first and left out, because their runs raised no assertion, and one
bound was judged by reading. They mark what the assertions and the runs cannot see.

- mark_check. With the detector's busy flag also high while a header waits
  (``busy = (state != WAIT_HEADER) || head_valid``), the mark is never taken when the
  marked sweep's H0 echo is already queued as the sweep before ends. The history_restart,
  workload, resets, reset_min and commit_header runs of the ECO's copy all passed with this
  mutant, since in none of them is that echo waiting at that moment. Without the pacing, the
  ECO's workload run raised start_check but not mark_check. In 1.1 the detector spends at
  least one cycle in WAIT_HEADER after every sweep, so by reading, mark_check can fire only
  through the mark store itself or through a detector change that these runs do not reach.
- A_BIST_EN (512x32). The BIST quiet condition without ``!detector_busy`` passed bist_traffic
  and bist_faults, so neither BIST run starts a BIST while the detector works. Setting the mode in
  MARCH_SETTLE also keeps the rule. The rule is not judged during a reset or in the cycle
  after it, so by reading, a mode register with an asynchronous reset, which the comments of
  both BIST engines guard against, is out of its reach. That mutant was not run.
- load_check. A lane that counts the sof as sample 0 fails the testbench after 20 write
  errors at 765.6 ns, before the sweep's end where the assertion would have fired.
- window_check. By reading the schedule, the shift reads leave 13 or 14 slot cycles free for
  the 6 or 7 window reads, so a window bound off by one cannot fire it. Its mutant removes
  the shift reads' parity term instead.

Nothing is open. ``make ci`` runs the target, so every landing repeats it.
