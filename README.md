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

The routed top of the release build (commit 319e080, drawn from the routed DEF by
`make routed-pictures`). The routed lane is `doc/images/ixr_lane_routed.png`, the top's
congestion map `doc/images/ixr_congestion.png` and the drop maps `doc/images/ixr_drop.png`
and `doc/images/ixr_lane_drop.png`.

## Release 1.0

Release 1.0 is commit fa380c8. From a fresh clone of it, `make signoff
SIGNOFF_RELEASE=1` (run R2) rebuilt every level to GDS and gave SIGNOFF PASS at both levels (lane 30 checks, top 31, every figure matching the record), and the
project's own checks passed: flat timing of both levels, EM at both levels, the peak-load
report, scan shift through all 46 chains, BIST through the TAP with planted faults, the
four-state reset check and the floorplan check. An earlier fresh clone, of commit 319e080
with the same layout, ran `make signoff SIGNOFF_RECORD=1` (runs R1L and R1T), which wrote
the figures below into `runs/signoff.csv`, and the top's GDS of that build passed the kit's
extra DRC rules once (`make drc-extra`, run R1D).

Both levels give SIGNOFF PASS at the release bars, so each level is signed off by the
sign-off command. One check of the plan stays open, and it is not one that the sign-off
command makes: the top's global route ends with 337 tracks of overflow against the plan's
zero, although the detailed route is clean (see Open work). Until it closes, the design as
a whole is not declared signed off.

RTL freeze was declared at commit a3ee9e5. One change came after it, the sample path
(review finding P1 in `doc/design_review.rst`), with its reason in the commit message. The
lane's outline is frozen at 1,650.24 x 1,058.40 um and the die's bounding box at
3,440.48 x 3,421.04 um.

## Targets and measured results

Figures of the sign-off runs are those of `make signoff` at commit 319e080 (runs R1L and R1T
in `runs/README.rst`, recorded in `runs/signoff.csv`); testbench figures are the sign-off
command's bench in the same runs.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, OCV 5%, 260 ps | 8.695 ns | lane +0.738 ns, top +0.784 ns (sign-off, extracted); both levels flat +0.467 ns | 319e080 R1L, R1T |
| Hold at the fast corner, 50 ps | 0 ns | lane +0.071 ns, top +0.146 ns; both levels flat +0.058 ns | 319e080 R1L, R1T |
| hclk 50 MHz, tck 20 MHz | 20 ns, 50 ns | met in both modes (sign-off slack check) | 319e080 R1T |
| Sample path, rx port to the measured SRAM write | at most 8 cycles | 5 cycles for every sample in every testbench run | 319e080 R1T |
| Lane window | at most 115,000 cycles | 110,261 | 319e080 R1T |
| Sweep interval, back to back | at most 28,750 cycles | 26,085 | 319e080 R1T |
| Iterations a sweep | at least 2P = 24 | 24 (iteration 4,214 cycles) | 319e080 R1T |
| Slowest offering of a sweep (specification, Slow source) | 7,705 cycles (67.0 us) | window 114,059, interval 27,942 at that pace | 027f687 B4 |
| Lane outline (frozen) | at most 1,747,000 um2 | 1,746,600 um2 (1,650.24 x 1,058.40 um) | 319e080 R1L |
| Die bounding box (frozen) | at most 11,771,000 um2 | 11,770,000 um2 (3,440.48 x 3,421.04 um) | 319e080 R1T |
| Partition utilization | 53% | 53.8% (floorplan check) | 319e080 R1L |
| Channels between partitions | at most 40 um | 40 um | 319e080 R1T |
| Partition signal layers | Metal1 to Metal5 | held (sign-off routing check) | 319e080 R1L |
| Top signal layers, TopMetal2 power only | TopMetal1 | held (sign-off routing check) | 319e080 R1T |
| Supply taps | five VDD and five VSS on TopMetal2 | 5 + 5, west and south edges, 13.6 to 33.7 mA each at peak | 319e080 R1T |
| Static IR drop at the measured peak (1.6% is 2% at 1.25 times) | lane 0.6%, top 1.0%, sum 1.6% | lane 0.13%, top 0.78% (149.04 mW), worst sum 0.80% (lane 1, VDD) | 319e080 R1L, R1T |
| Grid current density at 1.25 times peak | under 0.257 of the LEF limit | lane 77.5% of that bar (Metal1), top 96.9% (TopMetal1 at a west tap) | 319e080 R1L, R1T (`make em`) |
| Clock trunks | twice minimum width and spacing | rule clock_trunk on the root-to-lane nets | 319e080 R1T |
| DRC, LVS | clean | lane clean with the extra rules; top clean with the main rules and, once, with the extra rules | 319e080 R1L, R1T, R1D |
| Global route of the top | no overflow | 337 tracks (router's total); detailed route clean | 319e080 T16 (open) |
| Lane size (estimate) | about 17,000 cells | 18,574 logic cells at P = 12 | 319e080 R1L |
| Top's own size (estimate) | about 10,000 cells | 14,316 logic cells; 88,612 with the four lanes | 319e080 R1T |
| Full scan | every flop, chains of about 500 | 9 chains of at most 480 a lane, 10 of at most 450 at the top; all 46 shift on the routed netlists | 319e080 R1 |
| BIST on the final netlists | pass, and fail on a fault | passes on good memories, flags a stuck bit in a 512x64 (0100) and a 512x32 SRAM (2000); no unknown control output after reset | 319e080 R1 |
| Testbench quality | coverage and mutants | lines 99.5%, branches 96.8%, mutants 28 of 30 (top); 99.7%, 99.0%, 29 of 30 (lane) | 319e080 R1T, R1L |

## Open work

- The top's global route ends with 337 tracks of overflow (the router's total, run T16)
  against the plan's zero, on TopMetal1 over lane 1's west part and in the corridor beside
  lane 0, where the links of lanes 2 and 3 climb to TopMetal1. The detailed route is clean.
  Runs T9 and T15 reached zero on layouts that differed a little (the frozen RTL, and a lane
  whose timing view missed its minimum period), and the figure moves by hundreds of tracks
  with small placement changes. It stands in `signoff/pending` (runs/t15_top_overflow_metal5.rst).
- The far lanes' link registers reach the hub 0.13 to 0.26 ns early at the slow corner and
  rely on the hold repair, not on the clock tree (flat timing's skew report).
- The sample-path change after RTL freeze and the detector pacing were reviewed by reading
  (rows P1 to P5 of the review table); no second review followed the fixes.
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
| `make ci` | what CI runs (`.ci/run`): model self-checks, floorplan check tests, the lane-level test at P = 12 and 16, the lane through global placement with its checks, the equivalence of that netlist with the RTL, `signoff run --only lock,design,bench` and `--early` at both levels |
| `make bench` | every run of the unit's testbench in Verilator |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place-lane`, `make place-top` | the lane, then the top, through placement; stages rerun only when their inputs' content changes |
| `make lane-final`, `make gds-top` | the lane to GDS with its routed views, then the top to GDS with the lanes merged |
| `make views` | the hand-off views of both levels under `build/views/ixr_lane/` and `build/views/ixr/`: GDS, LEF abstract (the top's with the L outline, the notch obstructed on every layer), Liberty at the slow, typical and fast corners, the netlist with and without supply pins, SPEF at each corner and the SDC of modes func and shift; it lists each file with its size and fails on a missing or empty one |
| `make flat-timing` | both levels timed flat on the sign-off runs' parasitics, setup and hold in both modes at both corners, with the clock skew between the hub's link registers and each lane's port registers |
| `make signoff` | from a clean checkout: both levels to GDS, `make views`, the sign-off command whole on both levels (`build/signoff/ixr_lane`, `build/signoff/ixr`), then flat timing, EM at both levels, scan shift, BIST, the reset check and the floorplan check on the final DEFs; it ends with one line a check and the wall time, and fails unless every check passes |
| `make signoff SIGNOFF_RECORD=1`, `make signoff SIGNOFF_RELEASE=1` | the same, writing the figures to `runs/signoff.csv`, or judging them against the record at the release bars; the two cannot be combined |
| `make peak-report` | the IR and EM report at peak load from the sign-off runs of both levels: power and windows, drop of each rail with its place, the two levels' drops added for each lane, the EM worst of every layer and via, the tap currents, and the drop maps |
| `make drc-extra` | the top's DRC with the kit's extra rules, which the routine and release runs leave out for time (13 minutes on 4 cores) |
| `make congestion-map`, `make routed-pictures` | the top's overflow by region and layer with its map, and the routed pictures of both levels |

Only a `signoff` run that ends in SIGNOFF PASS at every level counts as signed off.
