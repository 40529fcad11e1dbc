W2 and W3: the lane window after the first compression's fix
===============================================================

In release 3.0 (aae0740) the lane's first compression ran below its block rate. The
sequencer reserves a block's P/2 magnitude words in the up queue when it takes the block,
two slots before it pushes them. The queue had 16 entries, so it held two such reservations
at P = 12 and 16 and one at P = 24, and one block slot in three (two in three at P = 24)
carried no block. Commit 4473c3e gives the queue 3 x P/2 + 1 entries (19 at P = 12). The
specification's window table, the detector tail, the slow source's limit and the
interface's latencies all rested on the slow compression, so we measured them again on the
RTL of commit 7883883 and on that of aae0740, with every bench unchanged in between.

How each figure was measured
----------------------------

- W2, the lane alone (``make lane-timing``, ``tests/lane_timing_tb.sv``), at every even P
  from 12 to 24. The bench sends random samples and code, then three interval lists: an
  empty one, eight intervals that fill the cap exactly, and a first interval that takes all
  but one block of the cap with seven more beyond it. Port registers are sampled on the
  falling edge. An up word or a status bit counts from the rising edge that presents it, a
  down word from the edge at which the lane takes it. The first compression runs from the
  edge that takes H2 to the edge that presents the 512th magnitude word. The commit message
  of 4473c3e gives two cycles more at each P (4,139 and 2,795 at P = 12), which matches
  counting from the edge at which the sender drives H2 to the edge at which the receiver
  takes the word.
- W3, the unit (``tb/run_bench.sh`` at 8.695 ns, all twelve runs, and ``make slow-source``
  at 7.143 ns), on both RTLs. ``tests/lane_phases.sv``, bound into every lane of a second
  build of the same bench (``make lane-phases``), prints each sweep's phases at the lane's
  ports with the same edge rule. The start-up wait is the workload's
  ``startup_wait_cycles``, as run B3 took it: the largest difference between the port
  windows (sof taken to last vid word) of sweeps 1 and 2 and that of sweep 0. All three
  are clean and offered back to back. The clean-sweep latencies are the workload's
  ``clean_latency_idle_cycles`` (sweep 0) and ``clean_latency_cycles`` (sweeps 1 and 2),
  and the queued latency is the ridges run's ``clean_queued_latency_cycles``, as in runs
  B3 and B4.

The lane bench at P = 12 and 24, on the RTL of aae0740 and then of 7883883::

    P = 12 empty list: first compression 4137, list to output 11, 0 iterations, longest 0 (bound 4256), output 1023
    ERROR: P = 12, empty list: first compression 4137 cycles over 86 x 32 + 47
    P = 24 empty list: first compression 4111, list to output 11, 0 iterations, longest 0 (bound 2208), output 1023
    ERROR: P = 24, empty list: first compression 4111 cycles over 43 x 32 + 47
    P = 12 seven intervals beyond the cap: first compression 2793, list to refill 63, 24 iterations, longest 4181 (bound 4256), output 1029
    P = 24 seven intervals beyond the cap: first compression 1423, list to refill 42, 48 iterations, longest 2145 (bound 2208), output 1029

The first compression against ceil(1024/P) x 32 + 47 fails at every P on aae0740's lane and
passes at every P on the mended one.

The lane alone (W2)
-------------------

=====  ======  ==================  ================  ====================
P      Blocks  First compression   Fixed term        List to refill,
               before / after      before / after    longest cap count
=====  ======  ==================  ================  ====================
12     86      4,137 / 2,793       1,385 / 41        63
14     74      3,560 / 2,408       1,192 / 40        59
16     64      3,087 / 2,095       1,039 / 47        52
18     57      5,455 / 1,871       3,631 / 47        49
20     52      4,905 / 1,705       3,241 / 41        46
22     47      4,493 / 1,549       2,989 / 45        45
24     43      4,111 / 1,423       2,735 / 47        42
=====  ======  ==================  ================  ====================

After the fix the lane takes one block every 32 cycles at every P. The fixed term is 39
cycles and one for each magnitude word of the last block, so it is 47 wherever that block
carries eight words (P = 16, 18, 24). The cycles from the list to the refill are the cap
count, CAP + 20 at most, and did not change. Every iteration stayed within its bound at
every P on both RTLs (4,213 against 4,256 at P = 12), and the output ran 1,029 cycles from
the fall of refill to the last word.

The unit (W3)
-------------

Each row is the unit at P = 12, on aae0740's RTL and on that of 7883883.

============================================  ==============  ==============
Figure (cycles)                               aae0740         7883883
============================================  ==============  ==============
Workload window at the ports (window_cycles)  110,261         107,637
Workload WINDOW_MAX                           110,258         107,634
Windows after start-up (sweeps 4 to 11)       104,341 to      102,997 to
                                              109,468         106,869
Sweep interval, back to back (sweep_cycles)   26,085          25,749
Longest iteration (ITERATION_MAX)             4,214           4,214
Start-up wait (startup_wait_cycles)           2,976           1,664
Start-up hold-off at rx                       3,119           1,775
Lane release after the last vid word          1               1
Clean sweep, detector idle                    5,194           3,850
Clean sweep, back to back                     8,170           5,514
Clean sweep queued behind refills (ridges)    105,456         104,144
First compression at the ports, lane free     4,137           2,793
First compression of a waiting lane           6,409 to 7,113  4,361 to 4,457
Tail to refill, eight-word lists              78 to 80        78 to 80
Last magnitude word to last list word taken   14 to 21        14 to 21
Output, refill's fall to last word            1,029           1,029
slow_source at 7,705: WINDOW_MAX              114,059         112,715
slow_source at 7,705: remainder R             106,351         105,007
slow_source at 7,705: sweep interval          27,942          27,606
slow_source at 7,705: longest lane turn       112,528         111,184
slow_source at 8,812: WINDOW_MAX              115,165, fail   113,821
slow_source at 8,812: remainder, interval     106,350,        105,006,
                                              28,219          27,883
slow_source at 9,380: WINDOW_MAX              115,732, fail   114,388, pass
slow_source at 10,727: WINDOW_MAX, interval   not run         115,734, 28,361
============================================  ==============  ==============

All twelve runs of the bench passed on both RTLs. A lane's port window is its WINDOW_MAX plus 3
cycles in every run. In the workload after start-up, lanes that take a sweep back to back
still wait for the detector (1,568 to 1,664 cycles in sweeps 4 to 11), so the specification no
longer says that the steady state has no wait.

The specification's derivation
------------------------------

The tail of 1,227 cycles was the measured start-up wait plus L less the table's C,
2,976 + 1,027 - 2,776. The lane's real C was 4,137 cycles, and the same sum with it gives
a negative tail, -134. It does so after the fix as well, 1,664 + 1,027 - 2,793 = -102. The
start-up wait is not C + tail - L, because a waiting lane fills its up queue before the
detector takes it and so starts ahead. The tail is therefore taken from the ports: 79 or 80
cycles with eight-word lists in the runs on both RTLs, 21 of them up to the list's last
word. The lane's share is
bounded by the cap count of W2. The detector's share of 21 cycles gets 6 more for two
ninth-run merges among the last four cells, which no run showed.

=====================================  ===================  ===================
Figure                                 before               after
=====================================  ===================  ===================
First compression term                 ceil(1024/P) x 32    ceil(1024/P) x 32
                                       + 24                 + 47
First compression, P = 12 / 16 / 24    2,776 / 2,072 /      2,799 / 2,095 /
                                       1,400                1,423
Detector tail and list, 12 / 16 / 24   1,227 each           90 / 79 / 69
Start-up wait row, 12 / 16 / 24        2,976 / 2,272 /      1,862 / 1,147 /
                                       1,600                465
Output row                             1,024                1,031
Total, 12 / 16 / 24                    111,174 / 110,022 /  108,953 / 107,779 /
                                       112,262              109,999
Margin, 12 / 16 / 24                   3,826 / 4,978 /      6,047 / 7,221 /
                                       2,738                5,001
C + tail for the slow source           4,003                2,889
Remainder bound, P = 12                107,171              106,064
Longest offering T                     7,705 cycles         8,812 cycles
T at 8.695 ns / 7.143 ns               67.0 / 55.0 us       76.6 / 62.9 us
vid back-pressure allowance            117 cycles           117 cycles
Failing offering of make slow-source   9,380 cycles         10,727 cycles
=====================================  ===================  ===================

The output row now counts the 6 cycles from the refill's fall to the first word and the
2 cycles of the up link to the hub, which WINDOW_MAX includes. The offering limit takes the
whole gain, and the back-pressure allowance stays at 117 cycles, since neither the release
nor the allowance changed. The failing offering is the 115 MHz grade's new limit in time,
76.6 us, at 7.143 ns: 10,727 cycles. Its window of 115,734 cycles fails while its sweep
interval of 28,361 stays within 28,750, so the window check alone catches it. 9,380 cycles,
the failing offering before, now passes.

On aae0740's RTL the bound by the same rows would have been 4,137 + 90 + 102,144 + 1,031 =
107,402 cycles, 231 over the 107,171 that its limit of 7,705 cycles rested on. Its
measured remainder stayed at 106,351, because no iteration reached its bound.

What failed or went unchecked
-----------------------------

- The detector's share of the tail was measured only on the workload's, ridges' and
  slow_source's lists. The 6 cycles for ninth-run merges near the end are read from the
  RTL. At a merge every other cell the run builder takes 5 cycles a magnitude word, which
  is within the lane's 5.3 at P = 12 but not its 4 at P = 16 or 2.7 at P = 24. At those P
  a sweep with that many runs would hold back the lane's up port and lengthen the first
  compression. This was not run, and the table's P = 16 and 24 columns assume it does not
  occur.
- The unit was run at P = 12 only. The columns for P = 16 and 24 rest on the lane bench and
  on the detector's share at P = 12.
- The locked testbench keeps its own constants: slow_source's default offer of 7,705 cycles
  and remainder bound of 107,171, and ridges' clean-sweep bound of 8,170. All are looser
  than the new figures. ``make slow-source`` checks the remainder against 106,064 itself,
  and failed with the bound cut to 105,000 (remainder 105,006).
- ``runs/signoff.csv`` still holds run R12's bench figures (window 110,261, slow window
  114,059), which the RTL no longer gives. No record or release run was made.
- No layout was built. The longer up queue adds flops to the lane, and its synthesis,
  timing and power were not looked at here.
