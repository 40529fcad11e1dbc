V1 to V3: the monitor's registers and the slow source at 140 MHz
=================================================================

Monitor registers (V1, V2)
--------------------------

Two wrong gate enables in the top's monitor pass the locked testbench. One loads
window_result at window_start instead of window_end, the other loads iteration_result in
every cycle of the refill. The testbench checks WINDOW_MAX and ITERATION_MAX only against a
range after a whole workload, and both wrong enables still leave a value in that range.

With window_result loaded at window_start, a lane's window reaches WINDOW_MAX only when that
lane starts its next window, since the scan compares the result at window_end and the result
then still holds the window before. After a single sweep WINDOW_MAX reads 0. With
iteration_result loaded in the refill, the scan compares the right count only when it
reaches the lane in the first cycle after the pulse, one pulse in four. Otherwise it
compares the few cycles of the next iteration, and the last iteration of a refill, whose
pulse comes as refill falls, is lost altogether. In the workload every iteration of a sweep
has about the same length, so the lucky quarter still sets the range.

The new bench ``tests/ixr_monitor_tb.sv`` puts ``ixr_monitor`` and ``ixr_regs`` together and
reads WINDOW_MAX, ITERATION_MAX and ITERATIONS_LAST over AHB. It drives the lane side as the
hub's port registers do and computes each register from its definition in the interface's
section on core values. A read comes 1.5 us after the last change of an expected value, so
the snapshot has passed it on.

========== ====================================================================================
Run        What it drives and checks
========== ====================================================================================
window     each lane's first window after reset, then longer and shorter windows on every
           lane with the last up word in each phase of the lane scan, and two overlapping
           windows (90 checks)
iteration  a refill of 24 iterations on each lane, each a cycle longer than the one before
           and each checked during the next, a short refill under the maximum and a refill
           whose first iteration is the longest (327 checks)
mixed      whole sweeps on four lanes at once with random lengths, checked after each of 12
           rounds (39 checks)
========== ====================================================================================

``make monitor-bench`` runs ``tests/monitor_mutants.py``. It builds the bench twice, once on
the RTL and once on a copy of the monitor with three wrong enables, each switched on by
``+mutant=NAME+``. A third enable loads iteration_result at the pulse and in the refill, which
keeps the last iteration of a refill. The script fails when a run on the RTL or on the copy
with no mutant on fails, when a mutant passes every run, and when a run ends without a
verdict::

    rtl: every run passes
    copy, no mutant on: every run passes
    window_at_start: window fails: ERROR in window at 7566.7 ns (cycle 1059): first window of lane 0: WINDOW_MAX reads 0, expected 600
    window_at_start: killed in window mixed
    iteration_in_refill: iteration fails: ERROR in iteration at 6166.7 ns (cycle 863): lane 0, iteration 0 of 400 cycles: ITERATION_MAX reads 3, expected 400
    iteration_in_refill: killed in iteration mixed
    iteration_and_refill: killed in iteration mixed

The same holds with ``--seed 7 --period-ns 8.695``. ``make monitor-bench-4state`` runs the
three runs on the RTL in the four-state simulator from X (90, 327 and 39 checks, all passing).
The mutated copy was also run there by hand, and each mutant failed its run with 10 errors.

Run V2 built the locked testbench as ``tb/run_bench.sh`` builds it, with the mutated copy of
the monitor in place of the RTL's, and ran its twelve runs at 8.695 ns with each mutant on.

=====================  =============  ================================================
Mutant                 Runs passed    What differs in the logs from the RTL's runs
=====================  =============  ================================================
none                   12 of 12       (the reference)
window_at_start        12 of 12       slow_source's WINDOW_MAX 112,524 against 114,059
iteration_in_refill    12 of 12       nothing, workload's ITERATION_MAX 4,214 in both
iteration_and_refill   12 of 12       nothing
=====================  =============  ================================================

So the locked testbench lets all three pass, as the release's open items say of the first
two. In slow_source the lagging WINDOW_MAX is checked only against its upper bound.

Slow source at 140 MHz (V3)
---------------------------

The case is a sweep offered over 7,705 cycles, one sweep every 28,750 cycles (4.87 kHz at
7.143 ns), with the lane window at most 115,000 cycles. The locked testbench's slow_source
run already is that case. It counts every bound in core cycles (WINDOW_BUDGET 115,000,
SWEEP_BUDGET 28,750, the default offer of 7,705 and the remainder bound of 107,171), takes the
period only from ``+period_ns``, and fails when WINDOW_MAX is over 115,000, the sweep interval
over 28,750 or the remainder over its bound. ``+offer_cycles`` sets the offering time.

``make slow-source`` builds the bench apart from ``make bench``, whose runs are fixed at
8.695 ns, runs slow_source at 7.143 ns, and runs it again with 9,380 cycles (67.0 us at
7.143 ns), which must fail on the window::

    run slow_source seed 1 clk period 7.143 ns
    window: WINDOW_MAX 114059 cycles, 114062 at the ports; load 7705 + 3 cycles, remainder R = 106351, bound 107171
    sweep interval over the last 8 sweeps: 27942 cycles, budget 28750
    BENCH PASS
    window: WINDOW_MAX 115732 cycles, 115735 at the ports; load 9380 + 3 cycles, remainder R = 106349, bound 107171
    ERROR at 3460381.1 ns in slow_source: slow source over budget: window 115732, sweep interval 28361
    BENCH FAIL
    slow-source: 7,705 cycles pass, 9,380 cycles fail on the window

============================================  ===========  ===========  ===========
Figure (cycles)                               7,705 at     7,705 at     9,380 at
                                              8.695 ns     7.143 ns     7.143 ns
============================================  ===========  ===========  ===========
WINDOW_MAX                                    114,059      114,059      115,732
Remainder R (bound 107,171)                   106,351      106,351      106,349
Sweep interval (budget 28,750)                27,942       27,942       28,361
Longest time between two sweeps of one lane   112,528      112,528      114,201
Verdict                                       pass         pass         fail, window
============================================  ===========  ===========  ===========

Every figure at 7.143 ns is the figure of run B4 at 8.695 ns, cycle for cycle. At 9,380
cycles the window is over by 732 cycles while the interval stays within its budget, so only
the window check catches it.

What failed or went unchecked
-----------------------------

- The monitor bench drives the monitor's ports, not the lanes. It does not show that the
  lanes' refill and iteration_done pulses have the timing it assumes (the last pulse as
  refill falls), which is read from the lane sequencer.
- The copy with window_result loaded at both window_start and window_end was not planted.
  The scan takes a lane's result within four cycles of window_end, and the lane's next
  window cannot start that soon, so we take it to change no register.
- The bench's messages still speak of a source at 4 kHz for 28,750 cycles, which is
  4.87 kHz at 7.143 ns. The specification's Slow source section gives 7,705 cycles as
  67.0 us at 8.695 ns; at 7.143 ns the same cycles are 55.0 us.
- No sign-off run was made. The mutants were run only in these benches.
