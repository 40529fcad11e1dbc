# Nordend-IXR

Nordend-IXR is the interference excision and reconstruction unit of a solid-state marine
radar processor. It sits between the receiver front end and the video processor, finds the
ridges that another radar's pulses leave in the compressed sweep, cuts the corrupted raw
samples out and refills them by repeated compression, target thresholding and
reconvolution. Sweeps of 1,024 complex cells are dealt to four identical lanes and leave in
arrival order. The design is built in IHP SG13G2 at 115 MHz: four hardened `ixr_lane`
partitions and the top `ixr` in an L-shaped outline, with 16 SRAMs, full scan and memory
BIST through an IEEE 1149.1 TAP.

![Routed top: lanes 0, 2 and 3 on the west arm, lane 1 upright and the hub with the four history SRAMs on the southeast arm, the northeast quarter blocked; cells in tan, macros in grey, supply straps in light orange and red, signal wires in green, blue and purple](doc/images/ixr_routed.png)

The picture shows the routed top of run T10 (commit a3df610): the far lanes' buses run up
the corridor and over the lanes' east bands on TopMetal1, and the hub's cells sit under
the SRAMs' straps. The routed lane, with its three SRAMs and the engine between them:

![Routed lane: measured and reconstructed SRAMs on the north edge, estimate SRAM on the south edge, cells, supply straps and signal wires](doc/images/ixr_lane_routed.png)

Both are drawn from the routed DEF by `flow/common/routed_picture.py`
(`make routed-pictures`); `make readme-picture` still draws the placed top.

The sign-off command gives SIGNOFF PASS on both levels: the lane `ixr_lane` in run LB3 and
the top `ixr` in run T7 (commit 26ed179). The project's own flat timing script has not yet
run on the routed parasitics, and `make signoff` does not yet rebuild both levels from a
clean checkout in one go, so the design is not yet declared signed off. RTL freeze: the RTL is frozen at commit
a3ee9e5; later RTL changes name their reason in the commit message. At freeze the lane's
outline is 1,650.24 x 1,058.40 um (synthesized area times 1.3 at 53%, placed at 53.3%) and
the die's bounding box 3,440.48 x 3,421.04 um, set by three lanes and two channels on the
west arm and by the hub's content under lane 1.

## Targets and measured results

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, OCV 5%, 260 ps | 8.695 ns | lane +1.031 ns, top +0.673 ns (sign-off, extracted) | 6119e48 LB3; 26ed179 T7 |
| Hold at the fast corner, 50 ps | 0 ns | lane +0.094 ns, top +0.134 ns | 6119e48 LB3; 26ed179 T7 |
| hclk 50 MHz, tck 20 MHz | 20 ns, 50 ns | met in both modes (sign-off slack check) | 26ed179 T7 |
| Lane window | at most 115,000 cycles | 110,259 | 3a75b85 B2 |
| Sweep interval, back to back | at most 28,750 cycles | 26,852 | 3a75b85 B2 |
| Iterations a sweep | at least 2P = 24 | 24 (iteration 4,214 cycles) | 3a75b85 B2 |
| Partition utilization | 53% | 53.3% | 6119e48 LB3 |
| Channels between partitions | at most 40 um | 40 um | c75a06d |
| Partition signal layers | Metal1 to Metal5 | held (sign-off routing check) | 6119e48 LB3 |
| Top signal layers, TopMetal2 power only | TopMetal1 | held (sign-off routing check) | 26ed179 T7 |
| Supply taps | five VDD and five VSS on TopMetal2 | 5 + 5, west and south edges | 26ed179 T7 |
| Static IR drop at the measured peak (1.6% is 2% at 1.25 times) | lane 0.6%, top 1.0% | lane 0.123%, top 0.74% (149.2 mW) | 6119e48 LB3; a3df610 T10 |
| Grid current density at 1.25 times peak | under 0.257 of the LEF limit | lane: worst Metal1 rail 71% of that bar; top: worst 97% (a lane's strap at a west tap), Metal1 rails 63% | 6119e48 LB3; a3df610 T10 (`make em`) |
| Clock trunks | twice minimum width and spacing | rule clock_trunk on the root-to-lane nets | 5e844fd |
| DRC, LVS | clean | lane clean (with extra rules); top clean (main rules) | 6119e48 LB3; 26ed179 T7 |
| Global route of the top | no overflow | 0 tracks; detailed route clean | a3df610 T9, T10 |
| Lane size (estimate) | about 17,000 cells | 18,762 logic cells at P = 12 | a44dc7f L1 |
| Top's own size (estimate) | about 10,000 cells | 15,209 logic cells | 9aadb61 T4 |
| Full scan | every flop, chains of about 500 | 9 chains of 486 a lane, 10 of at most 489 at the top; `make scan-sim` passes on all 46 of the routed netlists | 26ed179 |
| BIST on the final netlists | pass, and fail on a fault | `make bist-sim` on the routed netlists passes on good memories and flags planted faults (0100, 2000); `make xcheck` finds no unknown control output after reset | 26ed179 |

Figures come from the runs listed in `runs/README.rst`.

## Open work

- The top's grid, its corridor rows and its global-route adjustments changed in commit
  a3df610 (runs/t8_top_overflow.rst, runs/t9_top_grid_em.rst). That layout passed eleven
  sign-off checks in run T10, with no overflow and no EM item over the bar, but has had no
  whole run with record yet; the figures of T7 above still stand for the rest.
- Flat timing of both levels on their sign-off parasitics (`make flat-timing`) misses hold
  by 0.024 ns at the fast corner; setup passes (+0.654 ns slow). `make signoff` is still a stub.
- The flat hold miss, the top's EM excess and its overflow stand in `signoff/pending`; the
  last two can go once that whole run passes.
- Lane 1 stands upright, not mirrored as first planned; the reason is in the specification.
- The top's DRC runs the kit's main rules; the extra rules run in the lanes' own sign-off.
- The detector pacing (review row D1) changed the architecture after the design review and
  has had no second review.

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

Only a `signoff` run that ends in SIGNOFF PASS at every level counts as signed off.
