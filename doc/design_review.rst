Design review
=============

The plan was reviewed twice before the design work, each time on the requirements and the
plan alone. Each review worked concrete cases through the plan and reported only faults
that it could show with a failing case. The first review gave findings R1 to R15 and the
second S1 to S5; the reviews of the respin and power recovery plans follow. The plan and
the specification carry every fix below.

A finding is serious when it loses or corrupts data, hangs the unit or misses a target of
the specification, and minor when it fails only in a corner case or in the plan's own
figures. Each row names the testbench run or the flow step that shows the fix. The status
column says what has run and with what result.

The first review also checked and found sound the EM factor of 0.367 and the bar of 0.257,
the split of the IR drop, the SRAM read path into a register at the macro edge, the sample
path of at most 8 cycles, the accumulator width, the engine's read bandwidth, four history
slots for a median of three, and sweep order under long video back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A throughput goal on P times the iteration time fails at P = 14, 15 and 17 to 24 (52,992 cycles at P = 24) although 48 iterations still fit the window, because the block rounding and the fixed overhead do not scale as 1/P.
     - serious
     - Throughput is held by the lane window (at most 115,000 cycles), the sweep interval (at most 28,750) and at least 2P iterations. iteration_cycles is reported only.
     - workload
     - passed: window 110,259, interval 26,852, 24 iterations (run B2)
   * - R2
     - Nothing writes the reconstructed SRAM before the first iteration reads its gap words, so a gap reads X in simulation and the refill of sweep n-4 on silicon, and intervals beyond the cap would be output from that stale data.
     - serious
     - A gap sample reads as zero in the first iteration's compression and, for intervals beyond the cap, in every phase and in the output. The gap registers clear at load.
     - ridges, lane test at P = 12 and 16
     - passed on RTL: ridges, lane test at P = 12 and 16
   * - R3
     - BIST started from the TAP while a lane compresses raises A_BIST_EN with A_MEN high, overwrites the live sweep and the history, and the median of zeros that follows excises everything.
     - serious
     - A BIST request drops rx_ready and waits until every lane, the detector and the collector are idle. A_BIST_EN changes only with both enables low in the cycle before and after. The history count restarts after BIST.
     - bist_traffic, the SRAM wrapper assertion, BIST simulation on the final netlists
     - passed on RTL (bist_traffic, the assertion) and on the routed netlists of both levels (make bist-sim, good and planted-fault memories)
   * - R4
     - A core reset alone returns the core's configuration copy to its defaults while the registers still read the committed values, and nothing prompts a new commit.
     - serious
     - After a core reset the core asks for a replay of the held set, and rx_ready stays low until the copy is valid.
     - resets
     - passed on RTL: resets
   * - R5
     - A synchronizer on hresetn releases the slave two hclk edges after the bus, so a write in the first cycle after the reset completes with OKAY and is lost, and one on trst_n loses the tms edges of the first IDCODE read.
     - serious
     - hresetn and trst_n act directly, and hresetn is timed as an AHB input. Only rst_n is synchronized.
     - resets, reset_min
     - passed on RTL: resets, reset_min
   * - R6
     - At 19.4 um2 a cell the lane's synthesized cells alone fill 53% of 1,650 x 890 um, and scan, the clock tree and repair bring it to about 59%.
     - serious
     - Outlines are sized from the synthesized area times 1.3: lane 1,650 x 1,000 um, die 3,440 x 3,300 um, hub 1,690 x 550 um.
     - placement utilization check
     - passed at placement: lane 51.7% (run L3)
   * - R7
     - Peak load never occurs in one window, because a lane loads only when it is not iterating, so a single workload window understates peak power by about one lane's iteration power.
     - serious
     - Peak power is composed from a window in which the lane iterates and a window in which a sweep loads while the detector runs.
     - signoff power and ir at both levels, EM script at 1.25 times peak power
     - passed: sign-off power and ir on the composed peak, lane 0.123% (run LB3), top 0.80% (run T7)
   * - R8
     - The far lanes need about 320 wires past lane 0, but the 40 um channel has 178 tracks shared with the sample bus and the clock trunks, so most must cross lane 0 on TopMetal1, where no tracks were kept.
     - serious
     - One stream each way per lane (103 pins). Each lane keeps a 400 um band on its east side free of its TopMetal1 straps (121 tracks) and feeds the cells under it through Metal5. The hub's drivers are sized for the run.
     - global route of the top, signoff power and ir of the lane
     - open: 1,526 tracks of overflow at the top's global route (run T6); detailed route clean; lane IR 0.123% with the band (run LB3)
   * - R9
     - When P does not divide 1,024 (12, 20, 24) the last block's cells from 1,024 upwards wrap onto words 0 to 3 of the estimate SRAM and the history slot.
     - minor
     - Outputs for cells 1,024 and above are dropped.
     - lane test at P = 12
     - passed on RTL: the unit at P = 12, lane test at P = 12
   * - R10
     - A clean sweep, or one of the first three, has no interval word to carry the last flag, so the lane waits forever.
     - minor
     - The list always ends with a word that carries the last flag. An empty list is one word with valid = 0.
     - ridges, workload, resets
     - passed on RTL: ridges, workload
   * - R11
     - The single-port macros have no B_DLY pin to tie.
     - minor
     - Only A_DLY is tied high.
     - RTL lint with the kit's SRAM models
     - passed: lint of the wrappers
   * - R12
     - With rx_valid held high the first compressions overlap, and a lane waits far longer for the detector than the 40 cycles budgeted.
     - minor
     - The budget counts the detector queue at start-up. Lane 3 waits 3 x (first compression - load), 3,135 cycles at P = 16, which gives a window of 109,698 cycles.
     - workload (window_cycles)
     - passed: window 110,259 (run B2)
   * - R13
     - A commit acknowledged while the dispatcher sends a sweep's three header words mixes old and new words in one sweep.
     - minor
     - The dispatcher reads the committed set once, when the sweep's sof is taken, and the set travels with the sweep as its three configuration words, so the detector's threshold comes from the same set.
     - commit_header
     - passed on RTL: commit_header
   * - R14
     - A reset synchronizer on a scan chain clears its domain when a 0 shifts through it.
     - minor
     - In test_mode each domain takes its reset from its port.
     - scan shift simulation
     - passed: make scan-sim shifts through all 46 chains of the routed top with the routed lanes
   * - R15
     - Under a core reset BIST done and fail fall together, and separate synchronizers can show done with no fail bits, which reads as a pass.
     - minor
     - done rises last and falls first. fail is cleared at the start of a run and not by rst_n. The TAP captures fail only while its synchronized done is high.
     - ahb_tap, bist_traffic
     - passed on RTL: ahb_tap resets the core while done is high and reads MBIST_STATUS
   * - S1
     - With a toggle start, after an odd number of BIST runs a reset of the core alone makes the toggle and the core's copy differ, so BIST starts without a request and overwrites all 16 SRAMs, and a reset of the TAP alone does the same.
     - serious
     - The start is a four-phase level request, low in reset. The core starts only on a request seen high after it has seen it low since its own reset.
     - resets (each reset alone after one BIST run), reset_min
     - passed on RTL: resets, reset_min
   * - S2
     - A BIST request while lane 0 has taken 500 of its 1,024 samples drops rx_ready, so neither the rest of the sweep nor the early sof that would end it can enter, and the unit hangs until a core reset.
     - serious
     - On a BIST request a part-loaded sweep is ended with zero padding (sticky short) before the wait for idle.
     - bist_traffic (request during a load)
     - passed on RTL: bist_traffic at three load positions a seed
   * - S3
     - With both ends of a lane port registered, a receiver that drops ready still gets four more words, one more than a two-entry skid buffer and its input register hold, so a sample is lost.
     - serious
     - valid at a lane port is a word that the receiver must take. Each receiver has an 8-entry FIFO and raises ready only while 5 entries are free, and the sender uses its registered copy of ready.
     - backpressure, the FIFO overflow assertion
     - passed on RTL: backpressure, lane test with stalls
   * - S4
     - At P = 16, eight four-cell ridges from cell 40 to 320 and a ninth at 900 make the eighth interval absorb 320 to 903, which lies beyond the cap, so over 500 clean samples and a target at cell 600 leave as zeros.
     - serious
     - On a ninth run the detector merges the two neighbouring intervals with the smallest gap, ties to the lowest pair.
     - ridges
     - passed on RTL: ridges
   * - S5
     - hresetn asserted while the core copies a commit clears the held registers under it, so the core can keep a mix of old and cleared bits that nothing corrects.
     - serious
     - The held registers are outside hresetn. When hresetn ends the slave commits its reset values, and it raises a request only when it sees the core's acknowledge low.
     - resets (hresetn alone during a commit), reset_min
     - passed on RTL: resets, reset_min
   * - D1
     - Found by the first workload run, after the review: with sweeps back to back after a reset, the first compressions of lanes 1 to 3 queue at the detector, lane 3 waits about 5,200 cycles, and the lane of the next sweep then waits for lane 3's output on vid, so its window reaches 116,339 cycles against 115,000.
     - serious
     - The dispatcher starts a sweep only once the detector has begun the sweep before it, so a lane waits at most one first compression less one load. A sof already taken before a BIST hold still goes to its lane and is padded.
     - workload, bist_traffic
     - passed: window 110,259 (run B2); reviewed again, findings P1 to P5 below

The pacing change D1 was reviewed once more, by reading the requirements, the
specification and the interface at P = 12. That round gave P1 to P5, and it noted two
faults outside its scope, entered here as O1 and O2.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Samples wait inside the unit, against the requirements' path of at most 8 cycles from the input port to the measured SRAM write: sample 0 waits behind the three header words, and the next sweep's sof waits in the input FIFO for the detector (21 cycles back to back, about 1,790 at start-up).
     - serious
     - The configuration words follow the sweep's last sample, the input FIFO is gone, and rx_ready (a register) is high only when a word taken can go straight through. An early sof is dropped and the words up to the next sof are headless. Each sample is written alone under its half of the bit mask.
     - the testbench's latency check on every accepted sample in every run; FIGURE sample_latency_cycles against the goal of at most 8
     - passed: 5 cycles in every run (runs B3 and R1T); before the change 97,205 cycles in the workload (run B3a)
   * - P2
     - The window and interval budgets assume a sweep offered at full rate. A source that spreads a sweep over about 10,000 cycles makes every window longer than 115,000 cycles, and the backlog grows.
     - serious
     - The interface gives the longest offering time, 8,640 cycles, derived in the specification (Lane window) from the measured remainder of the window.
     - slow_source
     - passed: window 114,993, interval 28,176 at 8,640 cycles (runs B3 and R1T)
   * - P3
     - A sof offered in the first cycle of a BIST hold, while the registered rx_ready is still high, starts a sweep under the BIST run.
     - minor
     - The dispatcher counts as busy while rx_ready is high, so a sof taken in the hold's first cycle is padded and sent on vid before BIST starts.
     - bist_traffic, with a sof offered in each cycle around the hold's start
     - passed (runs B3 and R1T)
   * - P4
     - The window table leaves the detector's tail out of the start-up wait, and run B2 measured 110,259 against the table's 108,760, so the table was not a bound.
     - minor
     - The table counts the wait as C + tail - L, with the tail taken from the measured start-up wait (1,227 cycles), and gives the margin from the measured window.
     - workload
     - passed: table 111,174, measured 110,261, margin 4,739 (runs B3 and R1T)
   * - P5
     - The interface gives about 4,200 cycles of latency for a sweep without intervals, which holds only with an idle detector.
     - minor
     - The interface gives both figures, idle and back to back.
     - workload
     - passed: 5,194 idle, 8,170 back to back (runs B3 and R1T)
   * - O1
     - The BIST hold ends in DONE while MBIST_CTRL is still 1, so rx_ready returns and the lanes' start falls before done rises, unlike the BIST steps of the specification and the interface.
     - minor
     - The hold lasts until the core sees the request low, and the lanes' start falls only then, before done falls.
     - bist_traffic, resets (trst_n alone during BIST)
     - passed (runs B3 and R1T)
   * - O2
     - The interface gave 40 scan ports and 8 chains a lane, against 46 ports and 9 chains in the specification and the RTL.
     - minor
     - The interface now gives 46 ports and 9 chains a lane.
     - make scan-sim on the routed netlists
     - passed: 46 chains (run R1)

Review of the sample path as released (1.0)
-------------------------------------------

The sample path of release 1.0 was reviewed by reading the specification, the interface and
the testbench against the release's RTL. That round gave V1 to V6. V1 needs an RTL change
and is taken up by the history restart of release 1.1. V2 to V6 are fixed in the documents
and the testbench with the RTL of release 1.0 unchanged, and run B4 (every testbench run on
that RTL) shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - Sweeps under the reset configuration write their magnitudes, compressed with a code that the front end did not send, into the history. After the first commit of a real code the next two sweeps meet that history, so a target is flagged, widened to its 32 raw samples, excised and not refilled.
     - serious
     - Release 1.1 history restart (rows E1 to E6)
     - history_restart, and the ECO's sign-off run
     - failed on 1.0 (run B5a), passed on 1.1 (run B5); the ECO's sign-off passed but for its record (run X3)
   * - V2
     - The interface's longest offering time of 8,640 cycles rests on a remainder measured in one run (106,350 cycles), 7 cycles inside the budget. By the window table the remainder can reach 2,776 + 1,227 + 24 x 4,256 + 1,024 = 107,171 cycles, so at 8,640 cycles a window can reach 115,814 and a 4 kHz source falls behind every four sweeps. The 75 us given with it is 8,625 cycles.
     - serious
     - The specification derives the limit from the bound, 115,000 - 3 - 107,171 less 4 cycles for the lane's release and 117 for vid back-pressure, which gives 7,705 cycles (67.0 us). The interface refers to it. slow_source offers at that pace and fails a remainder over the bound.
     - slow_source
     - passed: window 114,059, remainder 106,351, interval 27,942 at 7,705 cycles (run B4, slow_source); the remainder check failed with its bound cut by 1,000
   * - V3
     - The interface gives 5,194 and 8,170 cycles to the first vid word of a sweep without intervals, but sweeps leave in order, so a clean sweep behind a refilled one leaves about 79,450 cycles after its sof.
     - serious
     - The interface gives the first word at the later of that figure and the cycle after the previous sweep's last vid word.
     - ridges, on every clean sweep
     - passed: seven clean sweeps queued, each leaving in the cycle after the sweep before, up to 105,456 cycles after its sof (run B4, ridges); the check failed on all seven when it asked for the same cycle
   * - V4
     - The interface holds rx_ready low until the core sees the BIST request low. That disagrees with the plan when trst_n clears the request during a run, where the hold lasts until done falls, and after a core reset with MBIST_CTRL still 1, where there is no hold.
     - minor
     - Both documents end the hold when done falls and give both cases, as ixr_mbist does: the hold is its sequence outside IDLE, and a core reset returns it to IDLE unarmed while the request stays high.
     - bist_traffic (trst_n during a run); the core reset with the request high is read from the RTL
     - passed (run B4, bist_traffic): the run completes, STATUS bit 4 is set and rx_ready returns; no run checks rx_ready after a core reset with the request high
   * - V5
     - Read literally, the interface's rule that a read directly after a write to the same register returns the written value makes ID, PARAMS and STATUS return it.
     - minor
     - The rule covers CODE_LO, CODE_HI, THRESHOLDS and IRQ_ENABLE. STATUS reads with the written ones cleared, COMMIT reads 1 after a 1, and ID, PARAMS and the core values ignore the write, since the slave reads next-state values.
     - ahb_tap: pipelined reads in a write's data phase
     - passed (run B6); the check fails on a slave that reads before the write
   * - V6
     - The plan's lane-link table puts the sample wires on a strap-free band on lane 1's west side (MY) and 29 of lane 1's wires in the corridor beside lane 0, but lane 1 stands R0, with its band on its east side and its ports above the hub.
     - minor
     - The table counts the sample wires over lane 1's west 200 um, between its straps (45 tracks, 78%, of which the router keeps half free), and the corridor beside lane 0 carries lane 2 alone (61%).
     - the top's floorplan script (every lane R0) and routing settings (TopMetal1 at 0.5 over lane 1's west 200 um)
     - corrected by reading; the release's global route ends with 337 tracks over, on TopMetal1 over lane 1 (runs T16 and R2)

Review of the history restart plan (release 1.1)
------------------------------------------------

The plan for V1 was reviewed once by reading, in its first form (a restart at every code
change, with the logic beside the detector), against the requirements and the released
specification. That round gave E1 to E6, and the plan was rewritten before the work. The
testbench run history_restart, written from the interface by someone other than the RTL
patch's author, and the ECO's own sign-off run cover them. F1 and F2 were found by that
testbench run and by the model while it was written.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A restart at every code change leaves excision off for good when the code changes before every sweep (A, B, A, B), and on in only k - 3 of k sweeps when it changes every k. A change between real codes needs no restart, because a target compresses to 32 A under any code that it was sent with.
     - serious
     - The history restarts only at the first sweep with a code that is not all zeros after a sweep under the all-zero reset code.
     - history_restart: a change between two real codes keeps the ridges excised and the targets whole; the first real code after the reset code restarts
     - failed on 1.0 as it should (run B5a: targets excised in the first sweep under the real code); passed on 1.1 (run B5) and on the changed top's final netlist from four start states (gatesim of run R3)
   * - E2
     - "After hresetn alone the history restarts, and again at software's next commit" does not follow from a rule per sweep: with software recommitting at once no sweep may use the reset values, and a sof inside the window gives a restart. A test written from that sentence fails either way.
     - serious
     - The interface states the rule in terms of sweeps, says which sweeps use which set after hresetn alone, and how software can tell (ACTIVITY bit 9). Tests accept every allowed outcome.
     - history_restart: hresetn alone in mid-traffic with the configuration restored at once
     - passed (run B5): one trial under the reset code with a restart, one under the slave's copied set with none; run B6 (resets) adds hresetn alone with no sof in the window, which restarted nothing
   * - E3
     - A [frozen] placement "except the new cells and flops" fails a correct ECO, because bringing in a changed register's fan-in cone replaces 1.0 cells and free space exists only where fill is removed.
     - serious
     - The mark joins the existing restart net through new gates (a nor2 for the detector's idle flag and an a21o), so no 1.0 logic cell is replaced. Fill is not compared (physical-only), and the new cells are listed by name.
     - the ECO configuration's frozen check and goals
     - passed: cells_removed, cells_resized and cells_moved 0, cells_added 39 (run X3)
   * - E4
     - A compare beside the detector would need the 128 operand bits from the dispatcher: 129 long new nets in a top whose corridor is full.
     - serious
     - The compare (any bit of the 64 code bits, and the same for the previous sweep) and the one-deep mark store sit beside the dispatcher's configuration registers, and one net (the mark through the join) reaches the detector's restart loads.
     - ECO route and the sign-off electrical and slack checks
     - passed: 125 nets rerouted against a goal of 130, no gcell over capacity in the incremental route's table, electrical and slack passed (run X3)
   * - E5
     - A code-changing commit at a sweep's start can mark that sweep or the next.
     - minor
     - The interface's table of requests that meet has the row, and tests accept both.
     - history_restart: commits meeting the first sof after the reset code at several offsets
     - passed (run B5): the reset code at offsets -3 and 0, the real code at 4, 8, 12 and after COMMIT read 0
   * - E6
     - The appended flops lengthen one of the top's clk chains.
     - minor
     - The chain lengths in the integration notes and the scan check follow the changed netlist.
     - make scan-sim on the changed top's netlist
     - passed: 46 chains shift, the top's chain 4 at 452 flops (run X3's build)
   * - F1
     - After hresetn alone the slave's own commit copies its registers in the fourth hclk cycle after the reset, so a restore that writes CODE_LO in the first cycle sends a set that is neither the reset values nor the restored set. The sweep passes and nothing restarts, which the interface did not allow.
     - minor
     - Release 1.0 behaviour of the slave, now stated in the interface and the plan, with a third outcome in the table of requests that meet. The testbench accepts it.
     - history_restart, hresetn trials
     - passed (run B5): sweep 12 ran under the copied set and passed; forbidding that outcome made the run fail
   * - F2
     - After a change between real codes the sidelobes beside a strong target differ from the history's, and at the ridge threshold of 200 that the other scenes use the model flags cells beside every target for two sweeps.
     - minor
     - Stated in the interface: the ridge threshold must stay above the sidelobe level of the strongest target across a code change. The restart scene uses 800.
     - model, restart scene
     - shown by the model; no RTL change, the rule of E1 stands


Review of the respin plan (release 2.0)
---------------------------------------

The plan for release 2.0, in its first form (spare cells with open outputs, a second
strap-free band, the clock balanced from the lane's timing view, EM widened in the top's
margin), was reviewed once by reading against the requirements and the released
specification, runs and flow. That round gave the rows below; their ids are that review's
own and do not refer to the second review's S1 to S5 above. The plan was fixed before the
work.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Spare cells with open outputs fail the plan's own check for drivers without a load, and so do the nine AHB inputs that the slave does not read. The requirements ask that every cell serve the function.
     - serious
     - No spare cells. The report stage of the tree, global route and route stages fails on a driver without a load, except the nine unread AHB inputs, each named with its reason. The lane's loadless repair buffer is removed at its cause (scan tie-offs taken out ahead of placement), and the top's clk-pin diodes leave the tree, which had given them leaf buffers of their own.
     - report stages of both levels; make loads-planted
     - passed (runs R5 and R6): lane 0 of 26,771 drivers without load, top 9 of 21,430 (R5) and of 21,560 (R6), all of them the allowed AHB inputs; fails on a planted loadless buffer (run H1P)
   * - S2
     - The 96.9% EM item is the lane's own 4 um first TopMetal1 strap beside a west tap, inside the lane, so nothing widened in the top's margin moves it.
     - serious
     - The lane's first strap pair is 10 um wide, and the top's 20 um tap strap runs across it.
     - make em at both levels on the routed grid
     - passed (runs R5 and R6): lane 59.3% of the bar (Metal1), top 75.7% (the 10 um first strap at lane 2's VDD tap), against 77.5% and 96.9% in release 1.1
   * - S3
     - A second band over the lane's west part would lie on the three west taps in lanes 0, 2 and 3 and remove the strap pairs they feed through.
     - serious
     - The band starts behind the first strap pair (43.8 to 325.2 um), so every west tap still meets that pair, now 10 um wide; the tap strap needs no carrying across the band.
     - make em at the top with the new lane abstract
     - passed (runs R5 and R6): the top's EM run on the routed grid with the new abstract, 75.7%; drop 7.67 mV (R5) and 7.70 mV (R6) at the top, 8.24 mV summed
   * - S4
     - The router laid TopMetal1 tracks 2.28 um apart against the LEF pitch of 3.28 um, so zero overflow on TopMetal1 showed nothing.
     - serious
     - Tracks at 3.28 um at both levels. The track budgets are recomputed on that count (specification, Lane links).
     - global route of the top with the corrected tracks; detailed route
     - not met: the full global route of the repaired top ends with 2 tracks over (Metal3, Metal5) in run P6 and 4 (Metal4 1, Metal5 3) in the released layout (runs P7, R6), detailed route clean; open in signoff/pending
   * - S5
     - The plan's clock point restated the 1.0 tree, which already took the lanes' clk pins with their insertion delay and the gated nets in one call.
     - serious
     - Cause found first: the view's latency is the lane's latest register, not its port registers, and the gates were taken as plain sinks. Gated trees are built first, each lane gets buffers at its clk pin from its port registers' arrival, and the bound is 0.10 ns. After R5 missed at slow, the route stage sizes or removes each lane's buffer on the extracted wires (run P7).
     - flat timing's skew bars at both corners; hold cells by region
     - passed at the tree and global route on the 1.0 placement (run C1); routed in run R5 the slow skew failed at 0.114 ns on lane 0; passed in run R6 (75a8614): link skew slow 0.066 ns, fast 0.051 ns, gated branches 0.049 ns at fast; hold cells 294 / 385 / 910 after tree, global route and route, against 712 / 942 / 1,355 for 1.0
   * - M1
     - The floorplan check held only the east band, so a west band that shifts or gets straps back passes CI.
     - minor
     - The check reads both bands from the lane's band file and holds each.
     - make check-floorplan; tests/test_check_floorplan.py
     - a strap in either band, a pin in a band and a missing band each fail the tests (run H2), where the check also found the grid's first regular strap 2 um into the west band as then drawn (fixed in 5a55de5); passed on the routed lane in runs R5 and R6
   * - M2
     - About 57 links of lanes 2 and 3 spill onto TopMetal1 over lane 1's west part, and a 200 um band there has 61 tracks, too few for them and the 35 sample wires.
     - minor
     - The west band is 281 um (85 tracks) and lane 1 has 282 more tracks between its straps; the budget counts both for the spill.
     - guides of the final global route read against the budget (make congestion-map)
     - read (run P6): across lane 0's middle 38 nets over lane 1's band (35 of them sample wires) and 21 between its straps, so the spill has room; but only 36 of lane 3's buses take lane 0's band, and the corridor holds 163 nets on its 164 Metal2 and Metal4 tracks and 8 on TopMetal1, where the plan has 102 (see S4)


Review of the power recovery plan (release 2.1)
-----------------------------------------------

The plan for release 2.1, in its first form (gating of every bank that holds, targets of
25.0 mW a lane and 115 mW for the block, repair margins set from the flow-to-sign-off
difference, the gated-branch bar of the top's skew report), was reviewed once by reading
against the requirements and the released RTL, flow, constraints and runs. Its targets
were checked against the sign-off command's instance power of release 2.0, which gives
4.9 uW for an idle flop on the free clock, not the 2.42 uW of the Liberty. The plan was
fixed before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - Targets of 25.0 mW a lane and 115 mW for the block needed every idle flop gated and the whole leaf share of the tree stopped, while the upper tree keeps running and now drives the gates too.
     - serious
     - Targets from the measured population: a lane at most 26.0 mW and the block at most 122 mW, goals of the sign-off configurations set before the first sign-off run of the change.
     - sign-off power_mw at both levels as goals; make power-census before and after
     - passed (runs R8, R9): lane 25.46 mW (31.05 in 2.0), block 114.23 mW (147.11); the lane's flops 10.98 mW (17.19), the top's own 6.02 mW (14.17); idle free-running flops 402 a lane (1,615) and 636 at the top (2,250 on all clocks), census runs W1 and R8
   * - G2
     - The SRAM wrappers' din registers and the results block's values load in every cycle, and the top's receivers hold 1,120 entry flops, so part of the idle population cannot be gated on a present load condition.
     - serious
     - Banks with an enable are gated on it; a bank that loads in every cycle gets a new enable only with an argument at the ports in the specification (Release 2.1, Clock gating), judged by the locked testbench.
     - make power-census by register group, 2.0 and 2.1; the locked testbench on the RTL and both final netlists
     - passed (runs R8, R9): every run of the locked bench on the RTL and, in sign-off's gatesim, on both final netlists; equivalence of both levels' netlists to their RTL; the lane's port and SRAM-write traces of five runs equal to 2.0's
   * - G3
     - Repair margins set to the flow-to-sign-off difference (0.013 ns of setup in the lane, 0.001 ns of hold at the top) drop the repair that the flat figures rest on.
     - serious
     - The margins stay as in 2.0 (lane setup 0.4 ns, hold 0.1 to 0.15 ns); repair cells are recorded by level and stage, not targeted.
     - flat timing at both corners in both modes; make hold-cells
     - passed (runs R8, R9): margins unchanged; flat setup +1.065 ns, hold +0.061 ns in both modes; the top's hold cells 596 / 731 / 1,775 after tree, global route and route (294 / 385 / 910 in 2.0), the lane's 1,228 / 2,987 / 2,987 (613 / 1,755 / 1,755); tables in runs T20 and R8
   * - G4
     - The new gates' SCE pins are reached by scan_en before the flops' SE pins, so the merged timing of the flow would ask more of the lane's scan_en; holding it at 0 instead would leave shift paths without hold repair.
     - serious
     - Shift is a mode of its own in the flow for hold repair and func is timed with scan_en and test_mode at 0 (specification, Timing modes in the flow).
     - scan shift through every chain on the final netlists; sign-off hold in mode shift at both corners; the lane's scan_en slack in the flow
     - passed (runs T20, R8, R9): the router holds both modes in one session; scan_en is a constant in both, so no setup is asked of it (the merged timing would have asked 2.42 to 2.92 ns at the lane's pin); 46 chains shift on the final netlists; sign-off hold in shift at fast +0.076 ns (lane) and +0.135 ns (top)
   * - G5
     - The skew report judged gated branches only at the top and at fast, and skipped every register under a lane, while most new gates are in the lanes.
     - minor
     - The lane builds its gated trees first, and flat timing judges the gated branches of both levels and every lane at both corners within 0.15 ns.
     - the project's skew report on both levels
     - passed (runs R8, R9): 242 gates, worst 0.089 ns at slow and 0.053 ns at fast; link skew 0.037 / 0.033 ns; fails with a bar of 0.02 ns (run T20)

Review of the 140 MHz plan (release 3.0)
----------------------------------------

The plan for release 3.0, in its first form (a latency target for the SRAM branch at the
tree stage, and the interface's limits left in microseconds as derived at 8.695 ns), was
reviewed once by reading against the requirements, the interface and release 2.1's
sign-off timing. The review also checked, and found sound, the 1.552 ns loss on every path
class and the 4.87 kHz figure, about 0.55 ns of lead for the 512x64 read with the BIST data
into the SRAMs keeping about +0.82 ns after it, the absence of a minimum cycle time in the
SRAM Liberty (only a 0.4 ns pulse width), the swap copies kept one for one by synthesis,
the reset tree's recovery, the port paths and lane link budgets at 140 MHz, the 50, 20 and
25 MHz modes and their crossings, power of about 31.0 and 139.0 mW against the goals of
31.6 and 148 mW, and EM of about 97% at the top and 90% in the lane before the grid change.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - The interface gave the slowest offering of a sweep as 67.0 us and the vid back-pressure allowance as about 1 us, both derived at 8.695 ns. At 7.143 ns a source that takes 67.0 us uses 9,380 cycles, so the lane window becomes 9,380 + 3 + 107,171 + 4 + 117 = 116,675 cycles, 1,675 over 115,000, and at 4.87 kHz every group of four sweeps slips. The testbench counts the offering in cycles, so it would not see this.
     - serious
     - The interface and the specification state the offering limit (7,705 cycles) and the back-pressure allowance (117 cycles) in cycles, with 55.0 us and 0.84 us at 140 MHz beside 67.0 us and 1.02 us at 115 MHz (specification, Slow source and Release 3.0).
     - the slow-source run at +period_ns=7.143 at 4.87 kHz, window at most 115,000 cycles
     - passed (runs V3, R12, R13): slow_source at +period_ns=7.143 offers over 7,705 cycles with a window of 114,059 cycles and a sweep interval of 27,942, and at 9,380 cycles fails with a window of 115,732; make signoff runs both (step slow-source), and CI too
   * - T2
     - A latency target for the SRAM branch at the tree stage is ignored by the tree builder, which takes no latency target on a pin, and a leaf buffer only adds delay, so the SRAMs would stay on leaves of the register tree and the 512x64 read (-0.45 ns) and the history read (-0.34 ns) would fail setup at slow. Delaying the capture registers instead puts their gated branches about 0.55 ns late, over the 0.15 ns bar, moves the loss onto the paths from them into the engine, and worsens shift hold into their scan inputs.
     - serious
     - The SRAMs' early clock is built by construction after the tree: a scripted step moves each SRAM's clock net to an upper tree net whose arrival gives about 0.55 ns, checked at both corners, with the gated branches left balanced; the SRAM-pin side is measured and the clock lead set from both sides; the same for the four history SRAMs (specification, Release 3.0, SRAM clock lead).
     - sign-off setup at slow on the read paths and the SRAM pins; hold at fast on both; the skew report's gated branches within 0.15 ns
     - passed (runs S1, R12, R13): clock leads at slow / fast +0.67 to +0.68 / +0.39 to +0.40 ns in the lane and +0.66 to +0.76 / +0.37 to +0.48 ns at the top, as built; every read passes at sign-off within the levels' worst setup (+0.364 and +0.511 ns); setup into the SRAM pins at least +1.52 ns (lane) and +2.68 ns (top) at the tree stage; hold at sign-off at least +0.086 and +0.108 ns on every endpoint, SRAM pins included; gated branches 0.138 / 0.057 ns
