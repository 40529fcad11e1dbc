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

The routed top of release 1.1, the 1.0 top after the ECO (the build of run R3, drawn from
the routed DEF by `make routed-pictures`). The routed lane is `doc/images/ixr_lane_routed.png`,
the 1.0 top's congestion map `doc/images/ixr_congestion.png`, the drop maps
`doc/images/ixr_drop.png` and `doc/images/ixr_lane_drop.png`, and the area that the ECO
changed `doc/images/ixr_eco.png`.

## Release 2.0 (in progress)

Release 2.0 respins the lane and the top from RTL with the history restart of release 1.1
folded into `rtl/`, `model/`, `tb/` and the test cases; the ECO build of 1.1 (`eco/`,
`signoff/ixr_eco.toml` and its make targets) has left the project. Release 1.1 is rebuilt
from its own commit: `git checkout c6a5abc && make signoff`, in a clean checkout.

## Release 1.1

Release 1.1 is commit c6a5abc. It is release 1.0 with one functional change, brought in as an
ECO on the routed top of 1.0, and with the fixes of a review of 1.0's sample path in the
documents and the testbench.

- History restart (review finding V1). In 1.0 the sweeps under the reset configuration
  write their magnitudes into the detector's history, so after the first commit of a real
  code a target is excised and not refilled in the next two sweeps. From 1.1 the history
  count restarts at the first sweep with a real code after a sweep under the all-zero reset
  code; changes between real codes restart nothing (specification, History restart). The
  RTL of 1.0 stays as released and locked. The change is a patch in `eco/` (RTL, model and
  testbench) that make applies to a copy under `build/eco/src`; the copy is synthesized,
  and `flow/top/eco.tcl` copies the two new registers' input cones into the routed 1.0 top,
  joins the mark to the detector's restart net with new gates, and reroutes only the
  changed nets (specification, ECO of release 1.1; record `runs/x1_eco.rst`). It added 39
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
at 3,440.48 x 3,421.04 um. The 1.0 RTL is now locked, and make still rebuilds the 1.0 top
exactly (`build/ixr`), from which the ECO starts.

## Targets and measured results

Figures of the sign-off runs are those of `make signoff SIGNOFF_RECORD=1` at commit 8f60a5b
(run R3 in `runs/README.rst`, recorded in `runs/signoff.csv`): the lane's run and the
changed top's run (`ixr_eco`). Testbench figures are the sign-off command's bench in the
same runs. The release run R4 (commit c6a5abc) matched every figure of the record (38 of 38 at the changed top).

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, OCV 5%, 260 ps | 8.695 ns | lane +0.738 ns, top +0.781 ns (sign-off, extracted); both levels flat +0.467 ns | 8f60a5b R3 |
| Hold at the fast corner, 50 ps | 0 ns | lane +0.071 ns, top +0.146 ns; both levels flat +0.058 ns | 8f60a5b R3 |
| hclk 50 MHz, tck 20 MHz | 20 ns, 50 ns | met in both modes (sign-off slack check) | 8f60a5b R3 |
| Sample path, rx port to the measured SRAM write | at most 8 cycles | 5 cycles for every sample in every testbench run | 8f60a5b R3 |
| Lane window | at most 115,000 cycles | 110,261 | 8f60a5b R3 |
| Sweep interval, back to back | at most 28,750 cycles | 26,085 | 8f60a5b R3 |
| Iterations a sweep | at least 2P = 24 | 24 (iteration 4,214 cycles) | 8f60a5b R3 |
| Slowest offering of a sweep (specification, Slow source) | 7,705 cycles (67.0 us) | window 114,059, interval 27,942 at that pace | 8f60a5b R3 |
| History restart after the reset code (release 1.1) | as the interface states | history_restart fails on 1.0, passes on 1.1 and on the changed top's netlist | (f2aab22) B5a, B5; 8f60a5b R3 |
| ECO: 1.0 cells changed, cells added, nets rerouted | 0, at most 50, at most 130 | 0, 39, 125; [frozen] ports, pins, outline, placement and clock tree unchanged but the listed new cells | 8f60a5b R3 |
| Lane outline (frozen) | at most 1,747,000 um2 | 1,746,600 um2 (1,650.24 x 1,058.40 um) | 8f60a5b R3 |
| Die bounding box (frozen) | at most 11,771,000 um2 | 11,770,000 um2 (3,440.48 x 3,421.04 um) | 8f60a5b R3 |
| Partition utilization | 53% | 53.8% (floorplan check) | 8f60a5b R3 |
| Channels between partitions | at most 40 um | 40 um | 8f60a5b R3 |
| Partition signal layers | Metal1 to Metal5 | held (sign-off routing check) | 8f60a5b R3 |
| Top signal layers, TopMetal2 power only | TopMetal1 | held (sign-off routing check) | 8f60a5b R3 |
| Supply taps | five VDD and five VSS on TopMetal2 | 5 + 5, west and south edges, 13.6 to 33.7 mA each at peak | 8f60a5b R3 |
| Static IR drop at the measured peak (1.6% is 2% at 1.25 times) | lane 0.6%, top 1.0%, sum 1.6% | lane 0.13%, top 0.78% (149.07 mW), worst sum 0.80% (lane 1, VDD) | 8f60a5b R3 |
| Grid current density at 1.25 times peak | under 0.257 of the LEF limit | lane 77.5% of that bar (Metal1), top 96.9% (TopMetal1 at a west tap) | 8f60a5b R3 (`make em`) |
| Clock trunks | twice minimum width and spacing | rule clock_trunk on the root-to-lane nets | 8f60a5b R3 |
| DRC, LVS | clean | lane clean with the extra rules; changed top clean with the main rules, and with the extra rules in a run of its own | 8f60a5b R3, c6a5abc R4D |
| Global route of the top | no overflow | 337 tracks on the 1.0 top (router's total); detailed route clean; the ECO's incremental route reported no gcell over capacity | 319e080 T16 (open) |
| Lane size (estimate) | about 17,000 cells | 18,574 logic cells at P = 12 | 8f60a5b R3 |
| Top's own size (estimate) | about 10,000 cells | 14,316 logic cells at synthesis of 1.0 and 39 from the ECO; 88,651 with the four lanes | 8f60a5b R3 |
| Full scan | every flop, chains of about 500 | 9 chains of at most 480 a lane, 10 of at most 452 at the top; all 46 shift on the routed netlists | 8f60a5b R3 |
| BIST on the final netlists | pass, and fail on a fault | passes on good memories, flags a stuck bit in a 512x64 (0100) and a 512x32 SRAM (2000); no unknown control output after reset | 8f60a5b R3 |
| Testbench quality | coverage and mutants | lines 99.6%, branches 96.9%, mutants 28 of 30, control mutants 16 of 20 (changed top); 99.7%, 99.0%, 29 of 30, 16 of 20 (lane) | 8f60a5b R3 |

## Open work

- The top's global route of release 1.0 ends with 337 tracks of overflow (the router's
  total, run T16) against the plan's zero, on TopMetal1 over lane 1's west part and in the
  corridor beside lane 0, where the links of lanes 2 and 3 climb to TopMetal1. The
  detailed route is clean. Runs T9 and T15 reached zero on layouts that differed a little
  (the frozen RTL, and a lane whose timing view missed its minimum period), and the figure
  moves by hundreds of tracks with small placement changes; the lasting fix is more
  TopMetal1 room over lane 1 or fewer hold cells from balanced clock branches. It stands in
  `signoff/pending` (runs/t15_top_overflow_metal5.rst). The ECO of 1.1 works in the hub
  beside the dispatcher, away from those places, but a later change that puts wires into that corridor or
  over lane 1's west part meets a global route that is already over capacity there, and its
  detailed route may not close.
- The far lanes' link registers reach the hub 0.13 to 0.26 ns early at the slow corner and
  rely on the hold repair, not on the clock tree (flat timing's skew report).
- history_restart did not see the outcome of hresetn alone with no sof in the window, a
  copy by the slave's own commit that carries CODE_HI, or a COMMIT written in the first
  three hclk cycles after hresetn (runs/b5_history_restart.rst). Restarts under back-to-back
  traffic are not covered, because the run reads detection from ACTIVITY between sweeps.
- After a change between real codes, cells beside a strong target can be excised for two
  sweeps at a low ridge threshold (review row F2); the rule of release 1.1 accepts this.
- Every assertion of the RTL fires on a mutant of its own (run A1), but four of those
  mutants pass the testbench's own checks: both SRAM wrappers' BIST mode rule, the lane
  sequencer's last-flag check and the dispatcher's start check, whose mutant lengthens the
  window to 116,341 cycles, which only the sign-off goal judges. mark_check was raised only
  through the mark store, and a mutant on the detector's side passed the five runs tried.
  Removing the detector term from BIST's quiet condition passed both BIST runs
  (runs/a1_assertions.rst).
- No testbench run has a read meet a write's data phase, so the read-after-write rule (row
  V5) was read from the RTL only.
- The sample-path change after RTL freeze, the detector pacing, the fixes V2 to V6 and the
  history restart were reviewed by reading before the work (rows P1 to P5, V1 to V6, E1 to
  E6); no second review followed the fixes.
- Lane 1 stands upright, not mirrored as first planned; the reason is in the specification.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the lane and the top, one module a file; `ixr_pkg.sv` holds P and the scan port counts |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench of the unit (`ixr_tb.sv`) and the lane-level test (`ixr_lane_tb.sv`) |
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
| `make ci` | what CI runs (`.ci/run`): model self-checks, floorplan check tests, the lane-level test at P = 12 and 16, the lane through global placement with its checks, the equivalence of that netlist with the RTL, the assertion mutants (`make assertion-check`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, and `--early` at both levels |
| `make bench` | every run of the unit's testbench in Verilator |
| `make assertion-check` | every assertion of the RTL, each on a mutant of its own (`tests/assertions/*.patch`) in a four-state testbench run that passes on the unchanged source; one line an assertion and a total, and it fails unless every assertion fires (27.6 s in run A1) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place-lane`, `make place-top` | the lane, then the top, through placement; stages rerun only when their inputs' content changes |
| `make lane-final`, `make gds-top` | the lane to GDS with its routed views, then the top to GDS with the lanes merged |
| `make views` | the hand-off views of the lane and of the top under `build/views/ixr_lane/` and `build/views/ixr/`: GDS, LEF abstract (the top's with the L outline, the notch obstructed on every layer), Liberty at the slow, typical and fast corners, the netlist with and without supply pins, SPEF at each corner and the SDC of modes func and shift; it lists each file with its size and fails on a missing or empty one |
| `make flat-timing` | both levels timed flat on the sign-off runs' parasitics, setup and hold in both modes at both corners, with the clock skew between the hub's link registers and each lane's port registers |
| `make signoff` | from a clean checkout: the lane and the top to GDS, `make views`, the sign-off command whole on the lane and on the top (`build/signoff/ixr_lane`, `build/signoff/ixr`), then flat timing, EM at both levels, the peak-load report, scan shift, BIST, the reset check and the floorplan check on the top; it ends with one line a check and the wall time, and fails unless every check passes |
| `make signoff SIGNOFF_RECORD=1`, `make signoff SIGNOFF_RELEASE=1` | the same, writing the figures to `runs/signoff.csv`, or judging them against the record at the release bars; the two cannot be combined |
| `make peak-report` | the IR and EM report at peak load from the sign-off runs of both levels: power and windows, drop of each rail with its place, the two levels' drops added for each lane, the EM worst of every layer and via, the tap currents, and the drop maps |
| `make drc-extra` | the top's DRC with the kit's extra rules, which the routine and release runs leave out for time (13 minutes on 4 cores) |
| `make congestion-map`, `make routed-pictures` | the top's overflow by region and layer with its map, and the routed pictures of both levels |

Only a `signoff` run that ends in SIGNOFF PASS at every level counts as signed off.
