# Nordend-IXR

Nordend-IXR is the interference excision and reconstruction unit of a solid-state marine
radar processor. It sits between the receiver front end and the video processor, finds the
ridges that another radar's pulses leave in the compressed sweep, cuts the corrupted raw
samples out and refills them by repeated compression, target thresholding and
reconvolution. Sweeps of 1,024 complex cells are dealt to four identical lanes and leave in
arrival order. The design is built in IHP SG13G2 at 115 MHz: four hardened `ixr_lane`
partitions and the top `ixr` in an L-shaped outline, with 16 SRAMs, full scan and memory
BIST through an IEEE 1149.1 TAP.

![Routed top: lanes 0, 2 and 3 on the west arm, lane 1 and the hub with the four history SRAMs on the southeast arm, the northeast quarter left to the front end; cells in tan, macros in grey, supply straps in orange, signal wires in blue and purple](doc/images/ixr_routed.png)

The routed top of release 2.0 (the build of commit 75a8614, which run R6 rebuilt exactly,
drawn from the routed DEF by `make routed-pictures`). The routed lane is
`doc/images/ixr_lane_routed.png`, the congestion map of the top's final global route
`doc/images/ixr_congestion.png`, and the drop maps `doc/images/ixr_drop.png` and
`doc/images/ixr_lane_drop.png`.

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

Figures are those of run R6, `make signoff SIGNOFF_RECORD=1` from a fresh clone of commit
75a8614 (`runs/README.rst`, recorded in `runs/signoff.csv`; record `runs/r6_record20.rst`). The
release run R7 at a980a90 gave the same figures (`runs/r7_release20.rst`).
Testbench figures are the sign-off command's bench in the same runs. Release 1.1's figures
are in that release's commit.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, OCV 5%, 260 ps | 8.695 ns | lane +0.429 ns, top +0.934 ns (sign-off, extracted); both levels flat +0.406 ns | 75a8614 R6 |
| Hold at the fast corner, 50 ps | 0 ns | lane +0.048 ns, top +0.125 ns; both levels flat +0.034 ns | 75a8614 R6 |
| hclk 50 MHz, tck 20 MHz | 20 ns, 50 ns | met in both modes (sign-off slack check) | 75a8614 R6 |
| Sample path, rx port to the measured SRAM write | at most 8 cycles | 5 cycles for every sample in every testbench run | 75a8614 R6 |
| Lane window | at most 115,000 cycles | 110,261 (and checked by the testbench in every run, run B6) | 75a8614 R6 |
| Sweep interval, back to back | at most 28,750 cycles | 26,085 | 75a8614 R6 |
| Iterations a sweep | at least 2P = 24 | 24 (iteration 4,214 cycles) | 75a8614 R6 |
| Slowest offering of a sweep (specification, Slow source) | 7,705 cycles (67.0 us) | window 1.1406e+05 cycles as recorded, interval 27,942 at that pace | 75a8614 R6 |
| History restart after the reset code | as the interface states | history_restart and the new cases of resets and commit_header pass on the RTL and on both final netlists (sign-off gatesim) | 75a8614 R6 |
| Lane outline (frozen) | at most 1,747,000 um2 | 1,746,600 um2 (1,650.24 x 1,058.40 um) | 75a8614 R6 |
| Die bounding box (frozen) | at most 11,771,000 um2 | 11,770,000 um2 (3,440.48 x 3,421.04 um) | 75a8614 R6 |
| Partition utilization | 53% | 53.6% (floorplan check) | 75a8614 R6 |
| Channels between partitions | at most 40 um | 40 um | 75a8614 R6 |
| Partition signal layers | Metal1 to Metal5 | held (sign-off routing check) | 75a8614 R6 |
| Top signal layers, TopMetal2 power only | TopMetal1 | held (sign-off routing check) | 75a8614 R6 |
| Supply taps | five VDD and five VSS on TopMetal2 | 5 + 5, west and south edges, 12.5 to 34.2 mA each at peak | 75a8614 R6 |
| Static IR drop at the measured peak (1.6% is 2% at 1.25 times) | lane 0.6%, top 1.0%, sum 1.6% | lane 0.08%, top 0.64% (147.11 mW), worst sum 0.69% (lane 1, VDD, 8.24 mV) | 75a8614 R6 |
| Grid current density at 1.25 times peak | under 0.257 of the LEF limit, and (plan) at most 90% of that bar | lane 59.3% of that bar (Metal1), top 75.7% (the lane's 10 um first TopMetal1 strap at a west tap) | 75a8614 R6 (`make em`) |
| Clock trunks | twice minimum width and spacing | rule clock_trunk on the root-to-lane nets | 75a8614 R6 |
| Link skew, hub to lane and lane to hub (plan) | within 0.10 ns at both corners | slow 0.066 ns (lane 3, lane to hub), fast 0.051 ns | 75a8614 R6 |
| Gated branches against ungated registers (plan) | within 0.15 ns at fast | 0.049 ns | 75a8614 R6 |
| DRC, LVS | clean | both levels clean; the kit's extra rules clean on both levels' release GDS | 75a8614 R6, a980a90 R7D |
| Global route of the top (plan) | no overflow | 4 tracks over (router's total and gcell table), detailed route clean; open in `signoff/pending` | 75a8614 R6, P7 |
| Drivers without load (plan) | none but the unread AHB inputs | none; 9 unread AHB inputs named with their reasons | 75a8614 R6 |
| Lane size (estimate) | about 17,000 cells | 19,761 cells at synthesis (sign-off's count) at P = 12 | 75a8614 R6 |
| Top's own size (estimate) | about 10,000 cells | 15,311 cells at synthesis (sign-off's count) | 75a8614 R6 |
| Full scan | every flop, chains of about 500 | 9 chains of at most 480 a lane, 10 of at most 450 at the top; all 46 shift on the routed netlists | 75a8614 R6 |
| BIST on the final netlists | pass, and fail on a fault | passes on good memories, flags a stuck bit in a 512x64 (0100) and a 512x32 SRAM (2000); no unknown control output after reset | 75a8614 R6 |
| Testbench quality | coverage and mutants | lines 99.6%, branches 96.9%, mutants 93.3%, control mutants 80% (top); 100%, 99.3%, 96.7%, 80% (lane) | 75a8614 R6 |

## Open work

- The top's full global route ends 4 tracks over (Metal4 in the gcell at lane 1's southwest
  corner at the corridor's mouth, Metal5 in three gcells on the corridor's edges beside lane
  0; runs P7, R6), against the plan's zero; the detailed route is clean. Run P6's layout
  ended with 2 (Metal3, Metal5); the lane latency change of P7 moved the tree and with it
  these last tracks. It stands in `signoff/pending` with attempts P2 to P6 and the trials not
  kept (runs/p1_respin_routing.rst). The corridor beside lane 0 still carries
  most of lane 3's buses: at the cut line 161 nets on its 164 Metal2 and Metal4 tracks and
  7 on its TopMetal1 (guides of the P7 build, `make congestion-map`), where the plan puts
  102, and the figure moves by several tracks with changes that touch no congested place.
- The route stage aims the lanes' clock leads at +0.03 ns at the slow corner, an offset
  measured between the flow's extraction and sign-off's on this top (sign-off's gives the
  top's clock nets 7% less capacitance; the cause was not found). A change of the tree or
  the trunks should measure it again (runs/p7_lane_latency.rst). The route stage can size
  or remove a lane's buffer, not add one.
- The sign-off command's mutants leave survivors at both levels (top 93.3%, control 80%;
  lane 96.7%, control 80%): among them the never-reset down FIFO entries and the results
  block's first_valid in u_lane1, the sequencer's down_valid stuck at 1 in the interval
  logic, and an inverted slot_cycle bit. No test was added for them yet.
- The testbench's new cases did not see a queued COMMIT after hresetn, a slave's own commit
  that carries CODE_HI, a meeting between two real codes or a thresholds-only commit in
  back-to-back traffic, or a STATUS event in the same cycle as the read-after-write (run
  B6). The lane port monitor is not part of the sign-off command's bench, so the gate-level
  runs do not use it. The window check is loose under back-pressure.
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
| `make ci` | what CI runs (`.ci/run`): model self-checks, floorplan check tests, the lane-level test at P = 12 and 16, the lane through global placement with its checks, the equivalence of that netlist with the RTL, the no-load check on a planted buffer (`make loads-planted`), the assertion mutants (`make assertion-check`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, and `--early` at both levels |
| `make bench` | every run of the unit's testbench in Verilator |
| `make assertion-check` | every assertion of the RTL, each on a mutant of its own (`tests/assertions/*.patch`) in a four-state testbench run that passes on the unchanged source; a patch with a `# bench:` line runs again with the assertions off and must fail on the testbench's own message; one line an assertion and a total, and it fails unless every assertion fires (1 min 36 s in run A2) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place-lane`, `make place-top` | the lane, then the top, through placement; stages rerun only when their inputs' content changes |
| `make lane-final`, `make gds-top` | the lane to GDS with its routed views, then the top to GDS with the lanes merged |
| `make views` | the hand-off views of the lane and of the top under `build/views/ixr_lane/` and `build/views/ixr/`: GDS, LEF abstract (the top's with the L outline, the notch obstructed on every layer), Liberty at the slow, typical and fast corners, the netlist with and without supply pins, SPEF at each corner and the SDC of modes func and shift; it lists each file with its size and fails on a missing or empty one |
| `make flat-timing` | both levels timed flat on the sign-off runs' parasitics, setup and hold in both modes at both corners, with the clock skew between the hub's link registers and each lane's port registers (bar 0.10 ns at both corners) and each clock gate's branch against the ungated registers (bar 0.15 ns at fast) |
| `make hold-cells` | the top's hold cells by region (strip under lane 0, corridor, hub) after the tree, global route and detailed route |
| `make loads-planted` | the no-load check of the report stages on the lane's database as built, and seen to fail on a planted loadless buffer and on a stale allowance |
| `make signoff` | from a clean checkout: the lane and the top to GDS, `make views`, the sign-off command whole on the lane and on the top (`build/signoff/ixr_lane`, `build/signoff/ixr`), then flat timing with the skew bars, EM at both levels, the peak-load report, the power census of both levels, scan shift, BIST, the reset check, the floorplan check on the top, the overflow of the top's final global route and the hold cells by region; it ends with one line a check and the wall time, and fails unless every check passes (a miss that `signoff/pending` lists as the project's own is shown pending and named in the verdict, and does not fail it) |
| `make signoff SIGNOFF_RECORD=1`, `make signoff SIGNOFF_RELEASE=1` | the same, writing the figures to `runs/signoff.csv`, or judging them against the record at the release bars; the two cannot be combined |
| `make peak-report` | the IR and EM report at peak load from the sign-off runs of both levels: power and windows, drop of each rail with its place, the two levels' drops added for each lane, the EM worst of every layer and via, the tap currents, and the drop maps |
| `make power-census` | power by class (flops, clock buffers, clock gates, SRAMs, hold cells, other logic) and the free-running flops whose Q changes in under 1% of their clock's cycles, by register group, from one level's sign-off run (`POWER_CENSUS_RUN`, the lane's by default) into `build/checks/power/<level>.txt`; it fails on an unreadable input or a clock it cannot trace |
| `make drc-extra`, `make drc-extra-lane` | the top's and the lane's DRC with the kit's extra rules, which the release runs leave out (25 and 27 minutes at -j 12, run R7D) |
| `make congestion-map`, `make routed-pictures` | the top's overflow by region and layer for its first global route and for the full route of the repaired netlist, with the latter's map and its guides counted across the specification's routes, and the routed pictures of both levels |

Only a `signoff` run that ends in SIGNOFF PASS at every level counts as signed off.
