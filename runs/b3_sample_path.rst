B3: the sample path before and after the change
===============================================

The requirements give a sample at most 8 cycles from the rx port to its lane's measured
SRAM write. The testbench now follows every sample taken at rx to the edge at which its
word is written into the lane's measured SRAM, checks the bound in every run and prints
``FIGURE sample_latency_cycles`` from the workload.

Before
------

Run B3a put that check on the frozen RTL (testbench of commit bb4bd9b, RTL of e456d32,
``sh tb/run_bench.sh``). Inside a sweep a sample took 6 cycles if odd and 7 if even, since
an even sample waited for its pair. Every miss was on sample 0 or 1 of a sweep::

    workload            97205  sweep 7 sample 0 lane 3; 72 samples over 8
    resets               3126  sweep 2 sample 0 lane 2; 174 samples over 8
    backpressure         7858  sweep 6 sample 0 lane 2; 267 samples over 8
    policing             6564  sweep 5 sample 0 lane 1; 529 samples over 8

Three causes showed. Sample 0 of a single sweep waited 11 cycles behind the three header
words. Back to back the next sof waited in the dispatcher's input FIFO, 20 cycles for the
detector's start and about 3,000 at start-up. Once all four lanes were busy it waited there
for a free lane, up to 97,205 cycles.

Change
------

The configuration words now follow the sweep's last sample, the dispatcher has no input
FIFO, and rx_ready is high only in a cycle in which a word taken can go straight to its
lane. The lane writes each sample alone under its half of the bit mask. An early sof can
never go straight through, because its sweep waits for the short sweep's detection, so it
is dropped and the words after it are headless. The specification and the interface give
the rules.

After
-----

Run B3 (``make bench`` at commit 1ed5dfb), every run passing::

    workload     FIGURE sample_latency_cycles 5  window_cycles 110261  sweep_cycles 26085
    slow_source  FIGURE sample_latency_cycles 5  slow_window_cycles 114993  slow_sweep_cycles 28176
    every other run: sample_latency_cycles 5

======================================  ==============  ==============
Figure                                  B3a (before)    B3 (after)
======================================  ==============  ==============
Sample latency, workload                97,205          5
Sample latency, worst of every run      97,205          5
Lane window, workload                   110,259 (B2)    110,261
Sweep interval, back to back            26,852 (B2)     26,085
Start-up wait for the detector          in the FIFO     at the source
                                        (3,126)         (3,119)
======================================  ==============  ==============

The hold-off moved the start-up wait from the input FIFO to the source, which now holds
its sof while rx_ready is low. The window and interval goals still hold. The sign-off
command's bench reads the same figure against the locked goal.
