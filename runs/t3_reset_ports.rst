T3: core reset trees, and the top's port registers by their pins
================================================================

Release 3.0 closes the same design at 7.143 ns. Two kinds of path had little room at that
period on release 2.1's layouts. The core reset of each level reached its flops through a
long chain of repair buffers, and the top's sample and video registers stood in the hub,
1,100 to 2,000 um from their pins. All builds ran at 4 layout threads on the 3.0 RTL of
64a0273, and the sign-off runs used ``--only slack`` at ``-j 4``.

Reset trees
-----------

The core reset leaves each level's ``ixr_reset_sync`` through its test_mode mux and drives
1,434 flops and a gate in the lane, and 2,145 flops and two gates at the top. The
timing-driven global placement already leaves repair buffers on that net (234 in the lane,
365 at the top), and repair_design then built them into chains. On the 3.0 build before
this change the routed lane reached its flops through 1 to 15 buffers and the top through
2 to 20.

The placement stage now takes those buffers out and builds a tree before any repair. The
loads are halved across the wider side of their bounding box until each cluster holds 8 or
fewer, the kit's fanout limit, and a buffer stands at each cluster's centroid. The buffers
are clustered in the same way level by level up to one root buffer beside the mux. Leaves
are buf_4, middle levels buf_8 and the root buf_16. The tree's nets and buffers and the
mux's net are kept out of every later repair. A first try put the root buffer at the
centroid of its loads. The long wire from the mux was then buffered four times by the later
stages, and the routed lane had 8 levels. With the root beside the mux both levels keep 4
levels through route.

A session after placement writes ``place_reset.rpt`` and ``make reset-report`` writes
``route_reset.rpt`` for the routed levels. Both name the depth, the buffers of each level,
and the arrival and slack at both corners. From the routed lane::

  reset net _00932_: 1435 loads, depth 4 to 4 buffers
  level 4: 180 buffers
  slow: arrival 2.706 to 3.313 ns at 1434 loads, recovery 4.867 ns, removal 1.186 ns
  fast: arrival 1.116 to 1.398 ns at 1434 loads, recovery 6.040 ns, removal 0.419 ns

Arrival counts from the clock edge and includes the clock's latency to the synchronizer
(ideal clocks at placement). Recovery is at the slow corner, removal at the fast one.

=================================  ==================  ==============  ==============
Core reset                         2.1 at 7.143 ns     3.0 before      3.0 after
=================================  ==================  ==============  ==============
Lane depth (buffers)               about 15            1 to 15         4 (1, 3, 23,
                                                                       180)
Lane arrival, slow (ns)            6.02 to 6.19        2.19 to 6.34    2.71 to 3.31
Lane arrival, fast (ns)                                0.92 to 2.58    1.12 to 1.40
Lane recovery / removal (ns)       +1.79 /             +1.714 /        +4.867 /
                                                       +0.226          +0.419
Lane, sign-off (ns)                                                    +4.896 / +0.450
Top depth (buffers)                a long chain        2 to 20         4 (1, 5, 34,
                                                                       269)
Top arrival, slow (ns)             up to 7.75          3.33 to 7.54    3.70 to 4.88
Top arrival, fast (ns)                                 1.40 to 3.08    1.54 to 2.12
Top recovery / removal (ns)        +1.53 /             +1.567 /        +4.190 /
                                                       +0.327          +0.413
Top, sign-off (ns)                                                     +4.230 / +0.452
=================================  ==================  ==============  ==============

The 3.0 columns are the flow's extraction of the routed levels with propagated clocks. At
placement the trees read 1.23 to 1.90 ns at slow in the lane and 1.29 to 2.05 ns at the
top, with recovery +4.70 and +4.54 ns.

Port registers
--------------

The floorplan defines two regions and leaves them out of its soft blockages. The sample
region covers the corridor from 60 um below the notch's corner to 140 um above it and the
strip's first 80 um over lane 1, where the rx pins are. The video region is the west end
of the south margin, 160 um wide, beside the vid pins. Global placement holds in them the
dispatcher's rx_data_q, rx_sof_q, rx_taken_q and rx_ready, the collector's vid_data,
vid_valid, vid_sof, vid_last, its skid entry with its gate, and sweep_sent. The groups also
take the cells between each region's input ports and its registers. Without them the cone
of rx_ready stayed in the hub, and the routed path from rx_valid ran 1,100 um down to the
hub and back, 1.083 ns short at sign-off.

==============================  ==========================  ==========================
Registers (um)                  3.0 before (as in 2.1)      3.0 after
==============================  ==========================  ==========================
u_dispatch.rx_data_q            x 1,663 to 1,762,           x 1,684 to 1,776,
                                y 113 to 578                y 1,656 to 1,784
u_dispatch.rx_ready             (1,803, 174)                (1,701, 1,652)
u_collect.vid_data              x 2,006 to 2,147,           x 84 to 148,
                                y 64 to 132                 y 15 to 113
u_collect.vid_valid             (1,518, 117)                (107, 113)
==============================  ==========================  ==========================

The sample region holds 2,549 um2 of cells on 6,485 um2 of rows (39.3%) and the video
region 5,445 um2 on 18,749 um2 (29.0%). The hub reads 51.5% at placement (51.6% before).

===================================  ===============  ==========  ================
Port path, setup at slow (ns)        2.1 at 7.143     Placement   Sign-off, routed
===================================  ===============  ==========  ================
rx_ready out                         +0.217           +2.518      +1.971
rx_data in to rx_data_q              +0.295           +2.810      -0.107
rx_sof, rx_valid in to rx_ready                       +1.916      -0.036
vid_ready in to vid_data (enables)   +0.311           +0.738      -0.033
vid_ready in to vid_sof D            +0.334           +0.823      +0.100
vid_ready in to vid_valid D          +0.401           +1.404      +0.192
vid_data out                         +0.714           +1.853      +1.411
vid_sof / vid_valid out                               +1.864,     +1.658, +1.433
                                                      +1.900
===================================  ===============  ==========  ================

The placement column is the flow's estimate on the placed top, where 2.1 read -0.134 for
u_collect.vid_data, -0.091 for vid_sof, -0.072 for vid_valid and +0.76 for rx_ready.

The outputs gain 1.2 to 1.8 ns. The inputs lose, and hold padding takes their slack. With
a register beside its pin the input wire no longer gives the hold delay, and the tree stage
pads rx_data[22] with two delay cells to +0.097 ns of hold at the fast corner. The global
route stage sizes the smaller one up and adds two more, four of the slowest kind. The
routed path ends with +0.740 ns of hold against the repair's 0.1 ns and -0.163 ns of setup
(flow's extraction). On the global route's estimates, with the two cells of the tree stage,
the path reads -0.266 ns of hold at fast, and -0.163 ns with the SDC read again after the
estimates, since the stage reads its SDC, and with it the clock arrival from which the port
budgets count, before it estimates any wire. The estimates of that stage read the hold of
these paths 0.4 ns lower than the tree stage and the final extraction do. The global route
stage is outside this change, and the input paths stay open there.

Routing and other figures
-------------------------

=====================================  ================  ==============
Figure                                 3.0 before        3.0 after
=====================================  ================  ==============
Top overflow, router's total (tracks)  296               166
Top overflow, gcell table (tracks)     not kept          435
Top overflow at placement (estimate)   899               746
Hold cells after route, lane / top     about 2,613 /     2,565 / 1,710
                                       1,390
Lane utilization, routed               54%               54%
Top setup / hold, flow, routed (ns)    -0.341 / +0.122   -0.355 / +0.100
Lane setup / hold, flow, routed (ns)   -0.329 / +0.043   -0.330 / +0.090
=====================================  ================  ==============

Both overflow figures are over the 3.0 limits (31 and 111). The 3.0 build was already at
296 by the router before this change. The gcell table has 283 tracks on TopMetal1 over the
lanes, against 80 in 2.1. Sign-off's slack check fails at both levels on setup, -0.313 ns
in the lane and -0.335 ns at the top (u_detect.history_read from the history SRAMs), with
hold +0.084 and +0.128 ns. Flat timing on the sign-off extractions reads link skew 0.092 and
0.039 ns and gated branches 0.103 and 0.040 ns at slow and fast (pass), and flat setup
-0.357 ns in func at slow.

Not checked: EM, power, IR drop, electrical, DRC and LVS, and a sign-off run of the 3.0 top
before this change. The "3.0 before" lane hold cells are the sum of the stages' logs.
