# Nordend-IXR

Nordend-IXR is the interference excision and reconstruction unit of a solid-state marine
radar processor. It sits between the receiver front end and the video processor, finds the
ridges that another radar's pulses leave in the compressed sweep, cuts the corrupted raw
samples out and refills them by repeated compression, target thresholding and
reconvolution. Sweeps of 1,024 complex cells are dealt to four identical lanes and leave in
arrival order. The design is built in IHP SG13G2 at 140 MHz (115 MHz up to release 2.1): four hardened `ixr_lane`
partitions and the top `ixr` in an L-shaped outline, with 16 SRAMs, full scan and memory
BIST through an IEEE 1149.1 TAP.

![Routed top: lanes 0, 2 and 3 on the west arm, lane 1 and the hub with the four history SRAMs on the southeast arm, the northeast quarter left to the front end; cells in tan, macros in grey, supply straps in orange, signal wires in blue and purple](doc/images/ixr_routed.png)

The routed top of release 3.3 (the build of commit a9c7e66 in run R19, drawn from the
routed DEF by `make routed-pictures`). The routed lane is
`doc/images/ixr_lane_routed.png`, the congestion map of the top's final global route
`doc/images/ixr_congestion.png`, and the drop maps `doc/images/ixr_drop.png` and
`doc/images/ixr_lane_drop.png`.

## Release 3.3

Release 3.3 is release 3.2 with the core values' snapshot mended and the top laid out
again, at the same 140 MHz grade. The lane is release 3.1's layout, unchanged, and the
ports, P = 12, outlines, partitions, pins and layers are those of 3.1. No ECO was used.

- Core values. The monitor captures no snapshot during a core reset, nor before the fourth
  clk edge after it, when the acknowledge's synchronizer shows the AHB side's real
  acknowledge. A request raised before the reset is then taken with the values from
  before it, so SWEEPS to ACTIVITY keep their last values through a core reset and read 0
  after the first snapshot that follows it (interface, Core values).
  `tb/snapshot_reset_tb.sv`, a case of `make interface-cases`, drops rst_n for 3 us in each
  clk cycle of a snapshot period (21 trials). It fails on release 3.2 (values read 0 during
  the reset at 5 of the 21 offsets) and passes.
- Top placement. Global placement spreads the hub at a target density of 0.65 (0.6 before).
  Every wire from a hub cell in the south strip leaves it at lane 0's southeast corner on
  Metal3 and Metal5, and with the mend laid out at 0.6 that cut went 4 tracks over
  (run N1); at 0.65 it keeps 38 of its 650 tracks free (runs N2, R19).

From a fresh clone of a9c7e66, `make signoff SIGNOFF_RECORD=1` (run R19, 51 min 54 s) gave
SIGNOFF PASS for the lane (29 checks) and the top (30 checks), with the goals on period
(7.143 ns) and power (lane 31.02 mW of 31.6, block 139.51 mW of 148) met and every project
check passing; top-overflow stays pending at 2 tracks by the router's total and 2 in the
gcell table (Open work). Its figures went into `runs/signoff.csv` (records
`runs/n1_snapshot_layout.rst` and `runs/r19_record33.rst`). The kit's extra DRC rules (862)
found no marker on R19's top GDS (run R19D); the lane's GDS has release 3.1's geometry,
checked by run R15D. From a fresh clone of 9f6fef5, which adds R19's figures and documents
to a9c7e66, `make signoff SIGNOFF_RELEASE=1` (run R20, 58 min 10 s) gave SIGNOFF PASS at
the release bars for the lane (30 checks) and the top (31 checks), with the lock and record
checks passing (37 of 37, 38 of 38) and every summary line of R19 repeated; top-overflow
stays pending. Release 3.3 is commit 9f6fef5, and the commits after it change documents
and records only. `.ci/run` from a fresh clone of 9f6fef5, with an empty HOME and 4
sign-off cores beside R20, passed in 78 min 9 s.

| Figure | Release 3.2 (R17) | Release 3.3 (R19) |
|---|---|---|
| Power at the composed peak, lane / block | 31.02 / 139.67 mW | 31.02 / 139.51 mW |
| Sign-off slack, lane setup / hold | +0.400 / +0.088 ns | +0.400 / +0.088 ns |
| Sign-off slack, top setup / hold | +0.405 / +0.113 ns | +0.508 / +0.119 ns |
| Flat setup / hold | +0.197 / +0.071 ns | +0.338 / +0.071 ns |
| Link skew, slow / fast | 0.069 / 0.052 ns | 0.063 / 0.051 ns |
| Gated branches, slow / fast (254 gates) | 0.111 / 0.061 ns | 0.102 / 0.061 ns |
| Hold cells after route, lane / top | 991 / 696 | 991 / 700 |
| Synthesized cells, top | 10,877 | 10,882 |
| Top's longest own scan chain (clk) | 450 flops | 451 flops |
| EM worst, lane / top | 76.8% / 82.4% | 76.8% / 80.7% |
| Static drop at the top, VDD / VSS; worst sum | 7.87 / 6.60 mV; 7.99 mV | 8.01 / 6.82 mV; 7.98 mV |
| Top's global route, router's total / gcell table | 2 / 2 | 2 / 2 |

## Release 3.2

Release 3.2 is release 3.1 with one more TAP defect mended and the top laid out again, at
the same 140 MHz grade. The lane is release 3.1's layout, unchanged, and the ports, P = 12,
outlines, partitions, pins and layers are those of 3.1. No ECO was used.

- TAP. Every action of Test-Logic-Reset (IDCODE selected, the MBIST_CTRL request cleared)
  takes effect on the tck edge that enters the state, so a controller may stop tck low
  there. After five tms-high edges from Shift-DR the BIST hold ends and rx_ready returns
  with tck stopped. `tb/tap_stopped_tck_tb.sv`, a case of `make interface-cases`, fails on
  release 3.1 (rx_ready still low 300 us after Test-Logic-Reset) and passes (35.6 us).
- Top routing. Lane 3's 74 stream wires turn east along the margin above lane 1 and run
  down over lane 1 on TopMetal1, each between a buffer in the margin and one above the
  link cells, in a column of its own. Before, they ran down the corridor beside lane 0,
  which with lane 2's links held about 80% of its tracks and went over wherever placement
  shifted a little (runs G4 to G6).
- Sample cells. Global placement had drawn some sample registers over lane 1, and
  legalizing dropped them into the corridor with a clock branch after them. The placement
  stage moves such cells into the hub (runs F5, G8, G9).
- Grid. One strap pair of the top stands in the margin over lane 1's west band, beside the
  24 buffers of the level sample pins, whose rail had reached 94.6% of the EM bar (run G9).

From a fresh clone of 597c997, `make signoff SIGNOFF_RECORD=1` (run R17, 53 min 13 s) gave
SIGNOFF PASS for the lane (29 checks) and the top (30 checks), with the goals on period
(7.143 ns) and power (lane 31.02 mW of 31.6, block 139.67 mW of 148) met and every project
check passing; top-overflow stays pending at 2 tracks by the router's total and 2 in the
gcell table (Open work). Its figures went into `runs/signoff.csv` (record
`runs/r17_record32.rst`). A first record run of the layout that moved 23 sample cells
(run R16) failed flat timing on link skew and gated branches and was not used. From a fresh
clone of f6ff172, which adds R17's figures and documents to 597c997,
`make signoff SIGNOFF_RELEASE=1` (run R18, 50 min 45 s) gave SIGNOFF PASS at the release
bars for the lane (30 checks) and the top (31 checks), with the lock and record checks
passing (37 of 37, 38 of 38) and every summary line of R17 repeated; top-overflow stays
pending. The kit's extra DRC rules (862) found no marker on R17's top GDS (run R18D); the
lane's GDS has release 3.1's geometry, checked by run R15D. Release 3.2 is commit f6ff172,
and the commits after it change documents and records only. `.ci/run` from a fresh clone
of f6ff172, with an empty HOME and 6 sign-off cores beside R18, passed in 47 min 50 s.

| Figure | Release 3.1 (R14) | Release 3.2 (R17) |
|---|---|---|
| Power at the composed peak, lane / block | 31.02 / 139.84 mW | 31.02 / 139.67 mW |
| Sign-off slack, lane setup / hold | +0.400 / +0.088 ns | +0.400 / +0.088 ns |
| Sign-off slack, top setup / hold | +0.484 / +0.112 ns | +0.405 / +0.113 ns |
| Flat setup / hold | +0.339 / +0.071 ns | +0.197 / +0.071 ns |
| Link skew, slow / fast | 0.048 / 0.041 ns | 0.069 / 0.052 ns |
| Gated branches, slow / fast (254 gates) | 0.102 / 0.061 ns | 0.111 / 0.061 ns |
| Hold cells after route, lane / top | 991 / 547 | 991 / 696 |
| Synthesized cells, top | 10,920 | 10,877 |
| EM worst, lane / top | 76.8% / 86.7% | 76.8% / 82.4% |
| Static drop at the top, VDD / VSS; worst sum | 8.23 / 6.87 mV; 7.99 mV | 7.87 / 6.60 mV; 7.99 mV |
| Top's global route, router's total / gcell table | 46 / 264 | 2 / 2 |

## Release 3.1

Release 3.1 is release 3.0 with four defects mended, at the same 140 MHz grade. The lanes'
ports, P = 12, the outlines, partitions, pins and layers are unchanged. Both levels were laid
out again from the mended RTL, and no ECO was used.

- TAP. Test-Logic-Reset clears the MBIST_CTRL request whether trst_n or tms reaches it, so
  a JTAG session that ends with a tms reset ends the BIST hold and rx_ready returns.
- Lane. The up queue holds 3 x P/2 + 1 entries (19 at P = 12), so the first compression
  takes one block every 32 cycles at every P (2,793 cycles from H2 to the 512th magnitude
  word at P = 12). The lane window table, the detector tail, the longest offering time
  (8,812 cycles) and the clean-sweep latencies are measured and stated again in the
  specification (Lane window, Slow source) and the interface (runs W2, W3).
- Monitor. ACTIVITY shows a lane's output phase from the end of its refill.
- Supply. The two south tap pairs are TopMetal2 stubs from the die's south edge to the
  first straps, pins of the abstract, and the sign-off's power sources stand on them (runs
  E4, E5; integration notes, Power).
- Tests. `make interface-cases` runs one bench for each of the first three defects, each
  seen to fail on release 3.0's RTL; `make lane-timing` checks the first compression and
  the iterations at every even P, and `make slow-source` runs the new longest offering and
  a failing one. All three are in CI.

| Grade | 115 MHz | 140 MHz |
|---|---|---|
| Core clock period | 8.695 ns | 7.143 ns |
| Maximum PRF (28,750 cycles a sweep) | 4 kHz | 4.87 kHz |
| Longest offering of a sweep, 8,812 cycles | 76.6 us | 62.9 us |
| vid back-pressure while a sweep leaves, 117 cycles | 1.02 us | 0.84 us |

From a fresh clone of e773696, `make signoff SIGNOFF_RECORD=1` (run R14, 68 min 27 s) gave
SIGNOFF PASS for the lane (28 checks) and the top (29 checks), with the goals on period
(7.143 ns) and power (lane 31.02 mW of 31.6, block 139.84 mW of 148) met and every project
check passing; top-overflow stays pending, now worse than 2.1 on both counts (Open work).
The clone stood where the sign-off command finds no lock to compare, so its lock check did
not apply. Its figures went into `runs/signoff.csv` (record `runs/r14_record31.rst`). From a
fresh clone of 6011661, which adds R14's figures and documents to e773696,
`make signoff SIGNOFF_RELEASE=1` (run R15, 76 min 8 s) gave SIGNOFF PASS at the release bars
for the lane (30 checks) and the top (31 checks), with the lock and record checks passing
and every summary line of R14 repeated; top-overflow stays pending. The kit's extra DRC
rules (862) found no marker on either level's GDS of R14's build (run R15D). Release 3.1 is
commit 6011661. Two later commits change checks that `make ci` runs and `make signoff`
does not, and no input of the layout: cb8bac8 names the reset in the lane's equivalence
job, which ended inconclusive on 6011661 because the 19-entry up queue's read pointer has
values that no reset reaches, and db58454 updates two assertion mutants (the up queue's
patch no longer applied, and the pacing mutant is caught by the testbench in ridges, no
longer in workload). `make ci` on 6011661 itself fails at those two steps. The other
commits after it change documents, records and the tools' README only.

| Figure | Release 3.0 (R12) | Release 3.1 (R14) |
|---|---|---|
| Power at the composed peak, lane / block | 30.98 / 138.38 mW | 31.02 / 139.84 mW |
| Sign-off slack, lane setup / hold | +0.364 / +0.086 ns | +0.400 / +0.088 ns |
| Sign-off slack, top setup / hold | +0.511 / +0.108 ns | +0.484 / +0.112 ns |
| Flat setup / hold | +0.332 / +0.069 ns | +0.339 / +0.071 ns |
| Link skew, slow / fast | 0.044 / 0.046 ns | 0.048 / 0.041 ns |
| Gated branches, slow / fast | 0.138 / 0.057 ns (242 gates) | 0.102 / 0.061 ns (254 gates) |
| Hold cells after route, lane / top | 917 / 701 | 991 / 547 |
| Synthesized cells, lane / top | 17,460 / 10,885 | 17,587 / 10,920 |
| Lane utilization, routed | 52.9% | 53.3% |
| EM worst, lane / top | 83.0% / 77.4% | 76.8% / 86.7% |
| Static drop at the top, worst sum | 7.72 mV, 7.89 mV (south sources on the straps) | 8.23 mV, 7.99 mV |
| Workload window, sweep interval | 110,261 / 26,085 cycles | 107,637 / 25,749 cycles |
| Top's global route, router's total / gcell table | 16 / 257 | 46 / 264 |

## Release 3.0

Release 3.0 is a 140 MHz grade of the same block for the short-range modes. The lane
window, the sweep interval and the iteration count are budgets in cycles, so at a core
clock of 7.143 ns the block keeps every one of them at a maximum PRF of 4.87 kHz. The plan
is the specification's section "Release 3.0", and the review of that plan is the last
table of `doc/design_review.rst` (rows T1 and T2). The function, the lanes' ports, P = 12,
the outlines, partitions, channels, pins, layers, taps and trunks are those of 2.1, and a
115 MHz part is the same layout run slower. Release 2.1 is rebuilt from its own commit
(`git checkout 0917c9f && make signoff`, in a clean checkout).

| Grade | 115 MHz (2.1) | 140 MHz (3.0) |
|---|---|---|
| Core clock period | 8.695 ns | 7.143 ns |
| Maximum PRF (28,750 cycles a sweep) | 4 kHz | 4.87 kHz |
| Longest offering of a sweep, 7,705 cycles | 67.0 us | 55.0 us |
| vid back-pressure while a sweep leaves, 117 cycles | 1.02 us | 0.84 us |

What changed, and why:

- Timing first. Release 2.1's routed databases timed at 7.143 ns (run F1) failed only on
  the SRAM reads (lane -0.446 ns, top -0.341 ns) and the engine's rotation paths
  (-0.159 ns); the specification's table lists every path class.
- SRAM clock lead. The tree stage of both levels moves each SRAM's clock pins onto a
  buffer of their own fed from higher up the tree, found by the timer, for a lead of about
  0.65 ns at slow (at least 0.55 ns, else the stage fails), and writes the leads at both
  corners to `sram_lead.rpt` (run S1).
- Engine. swap, negate_i and negate_q have a copy for each accumulator.
- Lane port budgets. 4.6 ns outside for inputs and 4.9 ns for outputs, from the flat
  link paths at 7.143 ns (4.0 both ways at 115 MHz).
- Reset. The core reset reaches its flops through a buffer tree of 4 levels at both levels
  (was a chain of up to 15 and 20 repair buffers); `make reset-report` gives depth and
  arrival (runs P9, P10).
- Repair margins. Each is derived from the stage's figure against flat timing at the new
  clock (run M1, specification, Repair margins); the smaller hold margins took the hold
  cells after route well under 2.1's.
- SDC read again. Every repairing stage reads the SDC again once its parasitics are in, as
  sign-off does, so that the port budgets' reference register is chosen on real wires.
- Sample bus. The rx port nets are held through the placement's first repair, whose
  repeaters had been legalized into the corridor beside lane 0 (run G2).
- Grid. The lane's east band has 2 um Metal4 links at 20 um and links between the
  TopMetal1 pairs, and its Metal5 straps lie at 15.12 um, after the lane's worst rail read
  110.5% of the EM bar at 140 MHz on 2.1's grid (runs E1 to E3).
- Checks. `make monitor-bench` kills the two wrong gate enables of the monitor that the
  locked testbench passes (run V1), `make slow-source` runs the slowest offering at
  7.143 ns and shows 9,380 cycles failing on the window (run V3), and both are steps of
  make signoff and CI. The memory BIST's bist_write_data gate compares the whole word.
  `make hold-cells` counts both levels by region and by what each chain ends on and fails
  over 2.1's counts.

From a fresh clone of 66a5069, `make signoff SIGNOFF_RECORD=1` (run R12, 51 min 32 s)
gave SIGNOFF PASS for the lane (29 checks) and the top (30 checks), with both goals on
period and power met and every project check passing; top-overflow stays pending. Its
figures went into `runs/signoff.csv`. From a fresh clone of aae0740, which adds R12's
figures and documents to 66a5069, `make signoff SIGNOFF_RELEASE=1` (run R13, 50 min 42 s)
gave SIGNOFF PASS at the release bars for the lane (30 checks) and the top (31 checks),
with the record check 37 of 37 and 38 of 38 and every summary line of R12 repeated;
top-overflow stays pending. The kit's extra DRC rules (862) found no marker on either
level's GDS of that build (run R13D). Release 3.0 is commit aae0740. Commits after it
change documents and records only. `.ci/run` from a fresh clone of 2cb7bf8, with an empty
HOME and 12 sign-off cores, passed in 29 min 11 s.

| Figure | Release 2.1 (R8, R9) at 8.695 ns | Release 3.0 (R12) at 7.143 ns |
|---|---|---|
| Power at the composed peak, lane / block | 25.46 / 114.23 mW (goals 26.0 / 122) | 30.98 / 138.38 mW (goals 31.6 / 148) |
| Lane: flops / clock buffers / clock gates / SRAMs / hold cells / other logic | 10.98 / 6.40 / 0.10 / 4.52 / 3.45 (hold and other) mW | 13.79 / 7.68 / 0.12 / 5.49 / 0.10 / 3.79 mW |
| Top's own: flops / clock buffers / clock gates / all | 6.02 / 3.82 / 0.16 / 12.38 mW | 7.07 / 4.88 / 0.19 / 14.46 mW |
| Sign-off slack, lane setup / hold | +1.106 / +0.076 ns | +0.364 / +0.086 ns |
| Sign-off slack, top setup / hold | +1.211 / +0.135 ns | +0.511 / +0.108 ns |
| Flat setup / hold | +1.065 / +0.061 ns | +0.332 / +0.069 ns |
| SRAM reads at 7.143 ns (sign-off), lane / top | -0.446 / -0.341 ns (2.1's layout) | pass, within each level's worst setup of +0.364 / +0.511 ns |
| SRAM clock lead at slow / fast, lane; top | none | +0.67 to +0.68 / +0.39 to +0.40 ns; +0.66 to +0.76 / +0.37 to +0.48 ns (tree stage) |
| Core reset, depth and arrival at slow, lane / top | chain of up to 15 / 20 buffers, up to 6.19 / 7.75 ns | 4 levels, 2.64 to 3.27 ns / 4 levels, 3.87 to 4.77 ns |
| Link skew, slow / fast | 0.037 / 0.033 ns | 0.044 / 0.046 ns |
| Gated branches, slow / fast (242 gates) | 0.089 / 0.053 ns | 0.138 / 0.057 ns |
| Hold cells after route, lane / top | 2,987 / 1,775 | 917 / 701 |
| Repair buffers standing (rebuffer, load_slew, max_cap, split, wire), lane / top | 3,323 / 2,693 | 2,851 / 2,268 |
| Synthesized cells (sign-off's count), lane / top | 17,244 / 10,827 | 17,460 / 10,885 |
| Lane utilization, routed | 53.9% | 52.9% |
| EM worst, lane / top | 73.6% / 80.0% (Metal1) | 83.0% / 77.4% (Metal1) |
| Static drop, worst sum | 6.83 mV | 7.89 mV |
| Top's global route, router's total / gcell table | 31 / 111 | 16 / 257 |

## Release 2.1

Release 2.1 recovers clock power. Release 2.0 drew 147.11 mW at the composed peak, 31.05 mW
in each lane, and a flop on the free-running clock drew about 4.9 uW whether it changed or
not. The plan is the specification's section "Release 2.1", and the review of that plan is
the last table of `doc/design_review.rst` (rows G1 to G5). The function, the lanes' ports,
P = 12, the outlines, the floorplan and the grid are those of 2.0. Release 2.0 is rebuilt
from its own commit (`git checkout a980a90 && make signoff`, in a clean checkout).

What changed, and why:

- Clock gating. The held banks of both levels sit behind `ixr_clock_gate`: the link FIFO
  entries one gate an entry (the lanes' down FIFOs and the hub's receivers), the lane's up
  queue entries, SRAM read data and din registers and result words, and the top's monitor
  results, detector registers, collector skid entry, BIST data and AHB held words. Each
  enable is the bank's load condition of 2.0, or a new one that the specification argues
  at the ports. The lanes' and the hub's link and port registers stay on the free clock.
  The locked testbench of 2.0 passes on the new RTL unchanged.
- Timing modes. The flow times func (scan_en and test_mode at 0) for placement and setup
  repair and adds shift's scenes for hold repair, as sign-off times them; the scan_en and
  test_mode trees are kept out of setup repair (run T20).
- Extraction. The route stages extract with the router's engine that reads the kit's rules
  as sign-off's extractor does; the clock nets now agree within 1% (was 7%), and the route
  stage aims the lanes' clock leads at 0.01 ns (was 0.03 ns) (run C2). A route left with
  violations now says that the sizing was skipped.
- Trees. The lane builds its gated trees first, as the top does, and flat timing judges
  the gated branches of both levels at both corners.
- Lane pins. The pins stand at 2.0's places from a generated list; the pin placer had moved
  67 of them with the new netlist, which put the top's global route 176 tracks over (run
  P8).
- Routed wires. The top's route stage extracts the routed wires once more and repairs a pin
  over its capacitance or slew limit, after run R8 found one buffer at 310.5 fF against 300.
- CI's floorplan check reads the lane after detailed placement. The gated lane reads 49.9%
  utilization at global placement, under the band's 50%, 50.3% placed and 53.9% routed.
- Checks. `make power-census` prints power by class and the idle free-running flops by
  register group from a sign-off run, and make signoff runs it at both levels (run W1 for
  2.0). A bench of its own, `tb/ixr_meet_tb.sv`, runs the meetings that 2.0 did not see, as an
  extra bench of both sign-off configurations (run B7).

From a fresh clone of d9b3807, `make signoff SIGNOFF_RECORD=1` (run R8) gave SIGNOFF PASS
for the lane (29 checks) and failed the top on one pin's capacitance (310.5 fF against
300 fF); every project check passed, and the figures went into `runs/signoff.csv`. The fix
is the routed-wire check above (9af12f4).

From a fresh clone of 0917c9f, `make signoff SIGNOFF_RELEASE=1` (run R9) gave SIGNOFF PASS
at the release bars for the lane (30 checks) and the top (31 checks), with both power goals
met, the record check 37 of 37 at the lane and 38 of 38 at the top, and every project check
passing; top-overflow stays pending. The routed-wire check found R8's one pin over its
limit and resized two cells; the top's worst EM item, on Metal1 in both runs, reads 80.0%
of the bar against R8's 79.5%, a rail in the corridor between lane 2 and lane 1 at
(1,705, 1,270) um, and every other figure is R8's. The kit's extra DRC rules found nothing
on either level's GDS of 0917c9f, rebuilt from a fresh clone (lane, run R9D; top after a
second release run on the same build, run R10, which printed every summary line of R9,
run R10D). The
first try of the top's extra rules, before any sign-off run on the build, failed on 12,288
off-grid markers of the kit's own SRAM pins inside the lanes, which the command checks
flat when the lane has no run of its own (R9D); `make drc-extra` now stops without it.
Release 2.1 is commit 0917c9f. Commits after it change documents, records, pictures and
the extra-DRC target; the layout is the same.

| Figure | Release 2.0 (R6, R7) | Release 2.1 (R8, R9) |
|---|---|---|
| Power at the composed peak, lane / block | 31.05 / 147.11 mW | 25.46 / 114.23 mW (goals 26.0 / 122) |
| Top's own cells | 22.91 mW | 12.38 mW |
| Lane: flops / clock buffers / clock gates / SRAMs / other logic | 17.19 / 5.96 / 0.03 / 4.53 / 3.34 mW | 10.98 / 6.40 / 0.10 / 4.52 / 3.45 mW |
| Top's own: flops / clock buffers / clock gates | 14.17 / 6.32 / 0.01 mW | 6.02 / 3.82 / 0.16 mW |
| Free-running flops changing in under 1% of cycles, lane / top | 1,615 / 2,250 | 402 / 636 |
| Clock gates, lane / top's own | 7 / 6 | 41 / 78 |
| Sign-off slack, lane setup / hold | +0.429 / +0.048 ns | +1.106 / +0.076 ns |
| Sign-off slack, top setup / hold | +0.934 / +0.125 ns | +1.211 / +0.135 ns |
| Flat setup / hold | +0.406 / +0.034 ns | +1.065 / +0.061 ns |
| Link skew, slow / fast | 0.066 / 0.051 ns | 0.037 / 0.033 ns |
| Gated branches | 0.049 ns at fast (top only) | 0.089 ns at slow, 0.053 ns at fast (242 gates, both levels) |
| Hold cells after route, lane / top | 1,755 / 910 | 2,987 / 1,775 |
| Setup repair buffers standing, lane / top | 4,704 / 3,134 | 3,304 / 2,526 |
| Synthesized cells (sign-off's count), lane / top | 19,761 / 15,311 | 17,244 / 10,827 |
| Lane utilization, routed | 53.6% | 53.9% |
| EM worst, lane / top | 59.3% / 75.7% | 73.6% (Metal1) / 80.0% (Metal1 in the corridor; R8 79.5%) |
| Static drop, worst sum | 8.24 mV | 6.83 mV |
| Top's global route, router's total / gcell table | 4 / 4 | 31 / 111 |

## Release 2.0

Release 2.0 respins the lane and the top from RTL, with the history restart of release 1.1
in the RTL, and removes what 1.1's layout carried: the two-step build with its redundant
gate, a TopMetal1 count that the router overstated, a loadless repair buffer in each lane,
clock branches that the hold repair padded, and the top's EM at 96.9% of the bar. The plan
is the specification's section "Release 2.0", and the review of that plan is the last table
of `doc/design_review.rst` (rows S1 to S5, M1, M2). Release 1.1 is rebuilt from its own
commit (`git checkout c6a5abc && make signoff`, in a clean checkout), release 1.0 likewise
from fa380c8.

What changed, and why:

- RTL. `rtl/` is release 1.0's with the history restart patch of 1.1 applied, as the lock
  holds it; the model, testbench and cases carry the rest of the patch. The ECO stage,
  `eco/` and `signoff/ixr_eco.toml` are gone, and `make signoff` judges the top as make
  builds it.
- Tracks. TopMetal1 tracks lie at the kit's pitch of 3.28 um at both levels. The flow had
  taken 2.28 um from the flow platform's LEF, under the layer's own width and spacing, so
  the router counted 44% more TopMetal1 than fits (specification, Lane links; run P1).
- Lane grid. A second strap-free TopMetal1 band (43.8 to 325.2 um, 85 tracks) lies under
  the sample wires over lane 1, and the first strap pair, which takes a west tap's current,
  is 10 um wide. The floorplan check holds both bands (tests of run H2; passed on the
  routed lane in runs R5 and R6).
- Routing of the top. The margin above lane 1 has no top strap over the band, the hub's
  cells on lane 3's ports are held under lane 1 away from the corridor's mouth, and the
  final global route is a full route of the repaired netlist in the route stage, whose
  guides the detailed router follows. The overflow read 337 tracks on the first global
  route of 1.1's top; on 2.0 the first route reads 3 and the judged final route 2 (runs P1
  to P6). Zero was not reached.
- Clock. The top's tree is balanced against the lanes' port registers, not the view's
  latest register, and the gated trees are built first with a bound of 0.10 ns (run C1).
  The buffers at the lanes' clk pins are sized on estimates at the tree stage and sized
  again, or removed, on the extracted wires in the route stage, since the estimates had
  left lane 0's port registers 0.114 ns late at the slow corner (runs R5, P7).
- Netlist hygiene. No driver stands without a load at either level, which the report
  stages check; the lane's repair buffer is gone at its cause, and the lanes' clk diodes no
  longer get leaf buffers of their own (run H1).
- Testbench. New cases for hresetn alone with no sof in the window, a COMMIT inside the
  slave's own commit, restarts in back-to-back traffic and reads in a write's data phase;
  the lane window bound checked in every run; testbench checks that catch the four
  mutants that only the assertions caught (runs B6, A2).

From a fresh clone of 17af61a, `make signoff SIGNOFF_RECORD=1` (run R5) rebuilt both levels
and gave SIGNOFF PASS for both, but flat timing's skew bar failed at the slow corner (lane
0's port registers 0.114 ns after the hub's link registers, bar 0.10 ns). After the lane
latency change (run P7), a fresh clone of 75a8614 ran `make signoff SIGNOFF_RECORD=1` (run
R6): SIGNOFF PASS for the lane (29 checks) and the top (30 checks), every project check
passed, link skew 0.066 ns at slow and 0.051 ns at fast. The top's global route ends 4
tracks over, which `signoff/pending` lists (shown as pending in the summary and named in
the verdict).

From a fresh clone of a980a90, `make signoff SIGNOFF_RELEASE=1` (run R7) rebuilt the same
layout (the top's final DEF as in R6) and gave SIGNOFF PASS at the release bars for the lane
(30 checks) and the top (31 checks, the record 38 of 38), every project check passing and
top-overflow pending. The kit's extra DRC rules found nothing on either level's release GDS
(`make drc-extra`, `make drc-extra-lane`; run R7D). Release 2.0 is commit a980a90. Commits
after it change documents, comments, records and the lane's extra-DRC target; the layout
is the same (the top's final DEF rebuilt at d4b88ed and after the review fixes that follow it has the same checksum).

| Figure | Release 1.1 (R3, R4) | Release 2.0 (R6) |
|---|---|---|
| Top's global route, router's total | 337 tracks (T16, first route of the 1.0 top) | 4 tracks (full route of the repaired netlist); first route 0 (gcell table of the P7 build, the same layout) |
| Link skew, worst mean, slow / fast | 0.304 / 0.130 ns (1.0 top routed, flow's extraction, run C1) | 0.066 / 0.051 ns (sign-off extraction) |
| Gated branches against ungated registers at fast | 0.371 ns (run C1, flow's extraction) | 0.049 ns |
| Top's hold cells, tree / global route / route | 712 / 942 / 1,355 (1.0 top, run C1) | 294 / 385 / 910 |
| of them in the strip under lane 0 after route | 652 | 283 |
| EM worst, lane / top | 77.5% (Metal1) / 96.9% (TopMetal1, lane's 4 um strap at a west tap) | 59.3% (Metal1) / 75.7% (TopMetal1, the 10 um first strap at a west tap) |
| Static drop, lane / top / worst sum | 1.55 / 9.40 / 9.61 mV | 0.99 / 7.70 / 8.24 mV |
| Sign-off slack, lane setup / hold | +0.738 / +0.071 ns | +0.429 / +0.048 ns |
| Sign-off slack, top setup / hold | +0.781 / +0.146 ns | +0.934 / +0.125 ns |
| Flat setup / hold | +0.467 / +0.058 ns | +0.406 / +0.034 ns |
| Synthesized cells (sign-off's count), lane / top | 19,761 / 15,311 | 19,761 / 15,311 (same RTL) |
| Power of the block at peak | 149.07 mW | 147.11 mW |
| Drivers without load | one repair buffer in each lane | none (9 unread AHB inputs allowed) |

## Release 1.1

Release 1.1 is commit c6a5abc. It is release 1.0 with one functional change, brought in as an
ECO on the routed top of 1.0, and with the fixes of a review of 1.0's sample path in the
documents and the testbench.

- History restart (review finding V1). In 1.0 the sweeps under the reset configuration
  write their magnitudes into the detector's history, so after the first commit of a real
  code a target is excised and not refilled in the next two sweeps. From 1.1 the history
  count restarts at the first sweep with a real code after a sweep under the all-zero reset
  code; changes between real codes restart nothing (specification, History restart). The
  RTL of 1.0 stayed as released and locked. The change was a patch in `eco/` (RTL, model and
  testbench) that make applied to a copy under `build/eco/src`; the copy was synthesized,
  and `flow/top/eco.tcl` copied the two new registers' input cones into the routed 1.0 top,
  joined the mark to the detector's restart net with new gates, and rerouted only the
  changed nets (specification of release 1.1, ECO of release 1.1; record `runs/x1_eco.rst`). It added 39
  cells, changed no 1.0 cell and rerouted 125 nets, against goals of 50 and 130 set before
  its first sign-off run. The picture of the changed area, new cells in red, is
  `doc/images/ixr_eco.png`.
- The testbench run `history_restart`, written from the interface, fails on the RTL of 1.0
  (run B5a) and passes on the patched RTL (run B5) and on the changed top's netlist (the
  sign-off command's gatesim, runs R3 and R4).
- The slowest offering of a sweep is now derived from the window bound, 7,705 cycles
  (67.0 us); the first vid word of a clean sweep queued behind a refilled one follows the
  sweep before; the end of the BIST hold, the read-after-write rule and the lane-link table
  are corrected (review rows V2 to V6). The slave's own commit after hresetn and the
  sidelobes after a change between real codes are now stated (rows F1 and F2).

From a fresh clone of c6a5abc, `make signoff SIGNOFF_RELEASE=1` (run R4) rebuilt the lane, the
1.0 top and the ECO to GDS and gave SIGNOFF PASS for the lane (30 checks) and for the
changed top (`signoff/ixr_eco.toml`, 32 checks, with its [frozen] table against the 1.0
database and its goals), and every project check passed on the changed top: flat timing with
the lanes, EM at both levels and the peak-load report, scan shift through all 46 chains,
BIST through the TAP with planted faults, the four-state reset check and the floorplan
check. A fresh clone of 8f60a5b ran `make signoff SIGNOFF_RECORD=1` first (run R3), which
wrote the figures below into `runs/signoff.csv`.

By the specification's definition, the sign-off command's PASS at every level and the
project's checks for the targets that it does not measure, release 1.1 is signed off. The
lane's sign-off of 1.0 stands for its layout, which did not change. One rule of the flow
stays open, outside those targets: the top's global route of 1.0 ends with 337 tracks of
overflow although the detailed route is clean (see Open work). The ECO's incremental
global route reported no gcell over capacity, a table that is not comparable with a full
global route's.

## Release 1.0

Release 1.0 is commit fa380c8. From a fresh clone of it, `make signoff SIGNOFF_RELEASE=1`
(run R2) gave SIGNOFF PASS at both levels and every project check passed; run R1 recorded
its figures. RTL freeze was declared at commit a3ee9e5. One change came after it, the
sample path (review finding P1 in `doc/design_review.rst`), with its reason in the commit
message. The lane's outline is frozen at 1,650.24 x 1,058.40 um and the die's bounding box
at 3,440.48 x 3,421.04 um. Release 1.0 is rebuilt from its own commit.

## Targets and measured results

Figures are those of run R19, `make signoff SIGNOFF_RECORD=1` from a fresh clone of commit
a9c7e66 (`runs/README.rst`; record `runs/r19_record33.rst`), which wrote them into
`runs/signoff.csv`. Run R20, `make signoff SIGNOFF_RELEASE=1` from a fresh clone of 9f6fef5
(release 3.3), judged them at the release bars and printed the same figures. Testbench
figures are the sign-off command's bench in the same run.
The lane window and slow-source figures equal those of run W3 on the RTL. Release 3.2's
figures are in that release's commit.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock (release 3.0) | 7.143 ns (140 MHz), goal on period_ns at both levels | 7.143 ns in both configurations | a9c7e66 R19, 9f6fef5 R20 |
| Power at the composed peak on the locked workload (release 3.0) | lane at most 31.6 mW, block at most 148 mW | lane 31.02 mW, block 139.51 mW (sign-off power_mw, goals of both configurations) | a9c7e66 R19, 9f6fef5 R20 |
| Setup at slow 1.08 V 125 C, OCV 5%, 260 ps | at least +0.10 ns at both levels and flat | lane +0.400 ns, top +0.508 ns (sign-off, extracted); both levels flat +0.338 ns | a9c7e66 R19, 9f6fef5 R20 |
| Hold at the fast corner, 50 ps | at least +0.03 ns, func and shift, both levels and flat | lane +0.088 ns, top +0.119 ns in func and in shift; flat +0.071 ns | a9c7e66 R19, 9f6fef5 R20 |
| hclk 50 MHz, tck 20 MHz, shift 25 MHz | 20 ns, 50 ns, 40 ns | met (sign-off slack check) | a9c7e66 R19, 9f6fef5 R20 |
| Sample path, rx port to the measured SRAM write | at most 8 cycles | 5 cycles for every sample in every testbench run | a9c7e66 R19, 9f6fef5 R20 |
| Lane window | at most 115,000 cycles | 107,637 (and checked by the testbench in every run) | a9c7e66 R19, 9f6fef5 R20 |
| Sweep interval, back to back | at most 28,750 cycles (4.87 kHz at 140 MHz) | 25,749 | a9c7e66 R19, 9f6fef5 R20 |
| Iterations a sweep | at least 2P = 24 | 24 (iteration 4,214 cycles) | a9c7e66 R19, 9f6fef5 R20 |
| Slowest offering of a sweep (specification, Slow source) | 8,812 cycles (62.9 us at 140 MHz) | window 113,821 cycles at 7.143 ns; 10,727 cycles fail the window (115,734) | a9c7e66 R19 (make slow-source) |
| Monitor registers (interface) | as defined | WINDOW_MAX, ITERATION_MAX and ITERATIONS_LAST equal their definitions; 3 of 3 wrong gate enables fail | a9c7e66 R19 (make monitor-bench) |
| Lane outline (frozen) | at most 1,747,000 um2 | 1,746,614 um2 (1,650.24 x 1,058.40 um) | a9c7e66 R19, 9f6fef5 R20 |
| Die bounding box (frozen) | at most 11,771,000 um2 | 11,770,000 um2 (3,440.48 x 3,421.04 um) | a9c7e66 R19, 9f6fef5 R20 |
| Partition utilization | 53% | 53.3% routed (floorplan check) | a9c7e66 R19, 9f6fef5 R20 |
| Channels between partitions | at most 40 um | 40 um | a9c7e66 R19, 9f6fef5 R20 |
| Partition signal layers | Metal1 to Metal5 | held (sign-off routing check) | a9c7e66 R19, 9f6fef5 R20 |
| Top signal layers, TopMetal2 power only | TopMetal1 | held (sign-off routing check) | a9c7e66 R19, 9f6fef5 R20 |
| Supply taps | five VDD and five VSS on TopMetal2 | 5 + 5, pins on the west and south edges, 9.8 to 34.6 mA each at peak | a9c7e66 R19, 9f6fef5 R20 |
| Static IR drop at the measured peak (1.6% is 2% at 1.25 times) | lane 0.6%, top 1.0%, sum 1.6% | lane 0.06%, top 0.67% (139.51 mW), worst sum 0.67% (lane 1, VDD, 7.98 mV) | a9c7e66 R19, 9f6fef5 R20 |
| Grid current density at 1.25 times peak | under 0.257 of the LEF limit, and (release 3.0) at most 90% of that bar | lane 76.8% of that bar (Metal1), top 80.7% (Metal1) | a9c7e66 R19 (`make em`) |
| Clock trunks | twice minimum width and spacing | rule clock_trunk on the root-to-lane nets | a9c7e66 R19, 9f6fef5 R20 |
| Link skew, hub to lane and lane to hub (plan) | within 0.10 ns at both corners | slow 0.063 ns, fast 0.051 ns | a9c7e66 R19, 9f6fef5 R20 |
| Gated branches against ungated registers (plan) | within 0.15 ns at both corners, both levels | 254 gates: slow 0.102 ns, fast 0.061 ns | a9c7e66 R19, 9f6fef5 R20 |
| Hold cells after route (release 3.0) | at most 2.1's, lane 2,987 and top 1,775 | lane 991, top 700 | a9c7e66 R19, 9f6fef5 R20 |
| DRC, LVS | clean | both levels clean in sign-off; the kit's extra rules clean on the top's GDS (862 rules, run R19D) and on the lane's, whose geometry is release 3.1's (run R15D) | a9c7e66 R19, 9f6fef5 R20 |
| Global route of the top (plan; release 3.3: no worse than release 3.2's 2 / 2) | no overflow | 2 tracks over by the router's total and 2 in the gcell table, both TopMetal1 at lane 1's north edge (release 3.2: 2 and 2; 3.1: 46 and 264), detailed route clean; open in `signoff/pending` | a9c7e66 R19, 9f6fef5 R20 |
| Drivers without load (plan) | none but the unread AHB inputs | none; 9 unread AHB inputs named with their reasons | a9c7e66 R19, 9f6fef5 R20 |
| Lane size (estimate) | about 17,000 cells | 17,587 cells at synthesis (sign-off's count) at P = 12 | a9c7e66 R19, 9f6fef5 R20 |
| Top's own size (estimate) | about 10,000 cells | 10,882 cells at synthesis (sign-off's count) | a9c7e66 R19, 9f6fef5 R20 |
| Full scan | every flop, chains of about 500 | 9 chains of at most 495 a lane, 10 at the top; all 46 shift on the routed netlists | a9c7e66 R19, 9f6fef5 R20 |
| BIST on the final netlists | pass, and fail on a fault | passes on good memories, flags a stuck bit in a 512x64 (0100) and a 512x32 SRAM (2000); no unknown control output after reset | a9c7e66 R19, 9f6fef5 R20 |
| Testbench quality | coverage and mutants | lines 99.6%, branches 97.0%, mutants 96.7%, control mutants 75% (top); 100%, 99.3%, 96.7%, 80% (lane) | a9c7e66 R19, 9f6fef5 R20 |

## Open work

- The top's full global route ends 2 tracks over by the router's total and 2 in the gcell
  table, against the plan's zero; the detailed route is clean (run R19). Both are TopMetal1
  gcells of capacity 2 holding 3 at lane 1's north edge, one at x 1,771 um, where the
  sample wires enter lane 1's west band beside the margin's strap pair, and one at
  x 2,254 um on a column of lane 3's stream wires. Release 3.2 ended at 2 and 2, release 3.1
  at 46 and 264 and release 3.0 at 16 and 257. The south strip's mouth beside lane 0 has
  38 of its 650 Metal3 and Metal5 tracks free (run R19); it went 4 over with the hub at
  the former density (run N1), so a placement change of the hub can reach it again. The
  cause of 3.1's figure was the corridor beside lane 0, which carried both far lanes' links
  at about 80% of its tracks; the rx sample registers, which 3.1's record suspected, put at
  most 3 wires into any overflowed region. It stands in `signoff/pending`, with this
  release's layouts in `runs/n1_snapshot_layout.rst`, 3.2's attempts in
  `runs/g4_top_overflow_32.rst`, 3.0's in `runs/g1_top_overflow_30.rst` and 2.0's in
  `runs/p1_respin_routing.rst`.
- The hub's clock tree is balanced by the tree builder on placement estimates, and no later
  step corrects its own skew. A layout that moved 23 sample cells into the hub (run R16)
  came out with the tree's east end 0.2 ns late at slow and failed flat timing (link skew
  0.131 ns, gated branches 0.223 ns); release 3.3's layout passes with 0.063 and 0.102 ns.
  The flat timing check is what guards this, and a change of the top's placement can meet
  it again.
- The top's worst setup path at the flat level is vid_ready into the collector, +0.338 ns
  (run R19, +0.197 ns in release 3.2), which moves with the collector's placement against
  the video pins.
- The slowest gated branch reads 0.102 ns at slow against the bar of 0.15 ns (run R19,
  254 gates).
- The SRAM clock lead is built by the tree stage on placement estimates and not adjusted
  after route; the record gives the leads at both corners as built.
- The route stage aims the lanes' clock leads at +0.01 ns at the slow corner. With the
  extraction engine of run C2 the flow and sign-off agree within 1% on clock nets; the rest
  is the clock trunks, whose double width the kit's one-width rules do not see (sign-off
  0.875 of the flow's capacitance, 1.48 times its resistance). Which extraction is nearer
  the silicon on the trunks was not checked. The route stage can size or remove a lane's
  buffer, not add one.
- The sign-off command's mutants leave survivors (run R19, the same as R14's and R17's). In the lane configuration they
  are release 2.1's four (down_valid stuck at 1 in the interval logic, an inverted
  slot_cycle bit, STATE_COLLECT's case match stuck at 1 and bist_write stuck at 0 in the
  estimate SRAM's read) and one new to this draw, `phase == PHASE_IDLE` stuck at 1 in the
  sequencer's idle status. In the top's draw, which follows the netlist, five are those of
  release 3.0 (the case match of list_done, a bit of the lane BIST's wait_count,
  `&lane_done` inverted in the memory BIST, a constant bit in the results block's
  MODE_ESTIMATE arm and down_pop stuck at 1 in header_write), and one is new,
  u_lane3.measured_write_reg never reset. Run B7 showed 2.0's survivors change no output of
  `ixr` by planting each with a digest of every output at every clock edge, and four of them
  show only at a lane's own ports, which the sign-off's bench rule keeps out of reach. The
  survivors new since 2.1 were not planted by hand, and no test kills any of them.
- The meeting runs (`tb/ixr_meet_tb.sv`) are an extra bench of both configurations, so the
  sign-off command runs them in its coverage and mutant checks but not at a release or on
  the netlists. At a meeting between two real codes they do not check which code the sweep
  took (with no cell flagged both give the same output).
- The lane port monitor (`tb/ixr_link_monitor.sv`) is not in the sign-off command's
  gate-level runs. It binds to `ixr_lane` by port names and ran on release 2.0's final lane
  netlist (run B7), but a bind into the lane reaches inside `dut`, which the sign-off's bench
  rule does not allow.
- Two wrong gate enables in the top's monitor pass the locked testbench: window_result
  loading at window_start instead of window_end, and iteration_result loading during the
  refill. The locked testbench checks WINDOW_MAX and ITERATION_MAX only against a range.
  `make monitor-bench` fails on both and on a third variant and passes on the RTL (runs V1,
  R12); the sign-off command does not run that bench, and it drives the monitor's ports
  directly, with the pulse timing read from the lane sequencer rather than from a run of
  the whole design.
- `tb/snapshot_reset_tb.sv` holds each core reset for 3 us. It shows that the monitor
  captures nothing during a reset, but not that the capture waits for the acknowledge's
  synchronizer after a reset of the minimum length: a settle count that enabled the capture
  from the first clk edge after the reset would pass it. The wait's reason is argued in the
  specification (Clocks, modes and crossings), not tested. The bench finds the
  request's rise by the internal name `dut.u_monitor.snapshot_request`, only to time the
  resets.
- The locked testbench still names the 28,750-cycle sweep interval 4 kHz; at 7.143 ns it is
  4.87 kHz.
- The hold cells stay well under release 2.1's (lane 991, top 700 after route, run R19). The
  lane's utilization after detailed placement is 51.2%, near the band's lower edge.
- After a change between real codes, cells beside a strong target can be excised for two
  sweeps at a low ridge threshold (review row F2); the rule accepts this.
- The lane's grid builder adds one short 10 um strap pair above the estimate SRAM at 813 um,
  outside both bands; it is left in place (specification, Lane).
- The reviews of the plans were made by reading before the work; no second review followed
  the fixes of release 2.0.
- Lane 1 stands upright, not mirrored as first planned; the reason is in the specification.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the lane and the top, one module a file; `ixr_pkg.sv` holds P and the scan port counts |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench of the unit (`ixr_tb.sv`), its lane port monitor (`ixr_link_monitor.sv`) and the lane-level test (`ixr_lane_tb.sv`) |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | layout scripts of the lane and the top, one stage a script |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration of each level, with the specification's locked limits |
| `doc/` | specification (`plan.rst`), interface, design review, EM derating note |
| `runs/` | the table of runs and their records |

## Building and testing

The project needs the sign-off command `signoff`, the four tools named in `tools/README.rst`,
OpenROAD, Verilator, Python 3 with NumPy and pytest (`.ci/run` installs both with pip, and
pip leaves a NumPy already on Python's path in place), and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): model self-checks, floorplan check tests, the lane-level test at P = 12 and 16, the lane timing bench at every even P, the monitor bench, the interface cases and the slow-source runs, the lane through detailed placement with its checks, the equivalence of its global placement's netlist with the RTL, the no-load check on a planted buffer (`make loads-planted`), the assertion mutants (`make assertion-check`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, and `--early` at both levels |
| `make bench` | every run of the unit's testbench in Verilator |
| `make assertion-check` | every assertion of the RTL, each on a mutant of its own (`tests/assertions/*.patch`) in a four-state testbench run that passes on the unchanged source; a patch with a `# bench:` line runs again with the assertions off and must fail on the testbench's own message; one line an assertion and a total, and it fails unless every assertion fires (1 min 36 s in run A2) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place-lane`, `make place-top` | the lane, then the top, through placement; stages rerun only when their inputs' content changes |
| `make lane-final`, `make gds-top` | the lane to GDS with its routed views, then the top to GDS with the lanes merged |
| `make views` | the hand-off views of the lane and of the top under `build/views/ixr_lane/` and `build/views/ixr/`: GDS, LEF abstract (the top's with the L outline, the notch obstructed on every layer), Liberty at the slow, typical and fast corners, the netlist with and without supply pins, SPEF at each corner and the SDC of modes func and shift; it lists each file with its size and fails on a missing or empty one |
| `make flat-timing` | both levels timed flat on the sign-off runs' parasitics, setup and hold in both modes at both corners, with the clock skew between the hub's link registers and each lane's port registers (bar 0.10 ns at both corners) and each clock gate's branch against the ungated registers of its clock in the top and in every lane (bar 0.15 ns at both corners) |
| `make hold-cells` | both levels' hold cells after the tree, global route and detailed route, by region (the top's strip under lane 0, corridor and hub; beside the lane's SRAMs, by its outline and the rest) and by what each chain ends on; it fails after route over release 2.1's counts (lane 2,987, top 1,775) |
| `make monitor-bench` | the top's monitor and register slave read over AHB against the interface's definitions of WINDOW_MAX, ITERATION_MAX and ITERATIONS_LAST, on the RTL and on a copy with three wrong gate enables, each of which must fail (run V1) |
| `make interface-cases` | five Verilator benches of their own against the interface and the specification, each with one result line: `tap_reset` writes MBIST_CTRL 1, takes the TAP to Test-Logic-Reset with tms and expects the BIST run to complete, rx_ready to return and MBIST_CTRL to read 0; `tap_stopped_tck` does the same from Shift-DR with exactly five tms-high edges, stops tck low in Test-Logic-Reset and expects rx_ready back within 300 us with tck stopped; `lane_rate` times the lane's first compression at P = 12 and 16 from H2 to the 512th magnitude word against ceil(1024/P) x 32 + 47 cycles with 4 cycles for the port registers (`LANE_RATE_P` sets other values of P) and fails a gap of more than a block slot between magnitude words; `activity_refill` reads ACTIVITY in every hclk cycle through four refills of each lane and fails any lane phase order other than 0, 1, 2, 3, 0; `snapshot_reset` drops rst_n for 3 us in each clk cycle of a snapshot period and expects SWEEPS to ACTIVITY to keep their values through the reset and read 0 after it |
| `make slow-source` | the testbench's slow_source run at the core period, offered over 8,812 cycles with the window's remainder held to 106,064 cycles, and again over 10,727 cycles, which must fail on the lane window (run W3) |
| `make lane-timing` | the lane alone at every even P from 12 to 24, which fails a first compression over ceil(1024/P) x 32 + 47 cycles or an iteration over its bound, and reports the cycles from the interval list to the refill (run W2) |
| `make lane-phases` | the unit's workload, ridges and slow_source runs with every lane's load, first compression, tail, refill and output printed at its ports (run W3) |
| `make reset-report` | depth, buffers by level and arrival at both corners of each routed level's core reset tree (runs P9, P10) |
| `make loads-planted` | the no-load check of the report stages on the lane's database as built, and seen to fail on a planted loadless buffer and on a stale allowance |
| `make signoff` | from a clean checkout: the lane and the top to GDS, `make views`, the sign-off command whole on the lane and on the top (`build/signoff/ixr_lane`, `build/signoff/ixr`), then flat timing with the skew bars, EM at both levels, the peak-load report, the power census of both levels, scan shift, BIST, the reset check, the monitor bench, the interface cases, the slow-source runs, the floorplan check on the top, the overflow of the top's final global route and the hold cells by region; it ends with one line a check and the wall time, and fails unless every check passes (a miss that `signoff/pending` lists as the project's own is shown pending and named in the verdict, and does not fail it) |
| `make signoff SIGNOFF_RECORD=1`, `make signoff SIGNOFF_RELEASE=1` | the same, writing the figures to `runs/signoff.csv`, or judging them against the record at the release bars; the two cannot be combined |
| `make peak-report` | the IR and EM report at peak load from the sign-off runs of both levels: power and windows, drop of each rail with its place, the two levels' drops added for each lane, the EM worst of every layer and via, the tap currents, and the drop maps |
| `make power-census` | power by class (flops, clock buffers, clock gates, SRAMs, hold cells, other logic) and the free-running flops whose Q changes in under 1% of their clock's cycles, by register group, from one level's sign-off run (`POWER_CENSUS_RUN`, the lane's by default) into `build/checks/power/<level>.txt`; it fails on an unreadable input or a clock it cannot trace |
| `make drc-extra`, `make drc-extra-lane` | the top's and the lane's DRC with the kit's extra rules, which the release runs leave out (12 minutes at -j 12 and 18 minutes at -j 3, run R13D); the top's runs after `make signoff` on the same build, whose lane run lets the command take the lanes as black boxes |
| `make congestion-map`, `make routed-pictures` | the top's overflow by region and layer for its first global route and for the full route of the repaired netlist, with the latter's map and its guides counted across the specification's routes, and the routed pictures of both levels |

Only a `signoff` run that ends in SIGNOFF PASS at every level counts as signed off.
