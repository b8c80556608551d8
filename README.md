# Portico-FBD

Portico-FBD is the foreign-body detection unit of a dual-energy X-ray inspection chip. It aligns high- and low-energy
rows of 1,024 pixels, decomposes every pixel pair into a thickness code and an effective atomic number (Zeff) code,
compares Zeff with its 3 x 5 median background, flags the outliers and labels the flagged pixels into blobs in a single
pass. It is one flat block, `fbd`, on IHP SG13G2 with five two-port SRAMs, built as seven levels from the same RTL and
layout scripts: the hand-off levels `fbd_handoff` (115 MHz) and `fbd_130_eco` (130 MHz), the base levels `fbd` and
`fbd_130`, release 2.1's ECO level `fbd_eco`, the compact level `fbd_compact` and the 2,048-pixel derivative `fbd_2048`.

<img src="runs/pictures/fbd_handoff_routed.png" alt="Routed layout of the 115 MHz hand-off level" width="480">

**Status: signed off, release 6.0, all seven levels.** Release 6.0 frees a merged label once its pixels are folded into
its blob's surviving label, so a long object with many merges no longer takes all 255 labels, and makes the first
status snapshot after a core reset wait for the ring side, so that the ring side never copies the snapshot register
while it changes. Every level was laid out again from that RTL. Run r45 recorded the figures of every level with
SIGNOFF PASS, and release runs r46 and r47 gave SIGNOFF PASS at all seven levels under the release bars, with the lock
compared and every view check and own check passed, from clean clones beside the lock with an empty HOME (`fbd_130`,
`fbd_eco` and `fbd_130_eco` at commit 2b025d6, the other four at 5290c63, which changes only the derivative's settings
besides documents and records) on final DEFs equal to r45's ([runs/r45_release_6_0.rst](runs/r45_release_6_0.rst)).
The kit's extra DRC rules passed on the hand-off level's GDS (5,217 s). The release notes and the figures of every
level are in [doc/release.rst](doc/release.rst).

## Targets and measured results

The figures come from run r45, which the release runs r46 and r47 reproduced on equal final DEFs.

| Target | Specification | `fbd_handoff` | `fbd_130_eco` | Source |
|---|---|---|---|---|
| Core clock, slow corner | 8.70 ns (115 MHz), 7.69 ns (130 MHz) | setup slack +1.041 ns, no failing endpoint | setup slack +0.167 ns | sign-off |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.090 ns (flow margin 0.05 ns) | hold slack +0.065 ns (flow margin 0.05 ns) | sign-off |
| Ring clock, scan shift | 25 MHz | setup slack +7.66 ns in `shift` | setup slack +6.39 ns in `shift` | sign-off |
| Throughput | one row per 512 cycles | 512 cycles (`bench_row_cycles`, `workload` at 8.70 ns) | 512 cycles (`bench_row_cycles`, `workload_130` at 7.69 ns) | sign-off |
| Decomposition latency | at most 10 cycles | 7 cycles | 7 cycles | specification, testbench |
| Pixel-to-flag latency | one row plus a constant fixed in the specification | one row plus 5 beats plus 19 cycles, checked on every beat, short rows included | one row plus 5 beats plus 19 cycles, checked on every beat | testbench |
| Labels | 255 open blobs; merges must not limit them | merged labels come back after their fold; `merges` (ten lines with teeth, a diagonal wire) loses no label | the same RTL and cases | testbench |
| Status after a core reset | a capture reads one whole snapshot, at any clock ratio | the copy never within one core period of a change at seven clock pairs, ring period above a third of the core's | the same RTL | `make snapshot-sim` |
| Decomposition stage balance | within 1.5 ns | 0.200 ns spread, routed with the shipped SPEF | 0.418 ns spread, routed with the shipped SPEF | `make stage-slack-final` |
| Register duplication table | fanout and slack before and after | criterion D 1,200 um, S 0.55 ns; no register met it ([runs/duplication_handoff.rst](runs/duplication_handoff.rst)) | base layout: `u_label.merge_valid` met it and was not copied, one direct sink once its buffers are gone ([runs/duplication_130.rst](runs/duplication_130.rst)) | duplication stage |
| Outline | about 1.5:1 at 56%, fixed at RTL freeze; die 2021.76 x 1357.02 um, at most 2,744,000 um2 | core 2001.6 x 1334.3 um, 1.50:1, 57.7% at placement start, 61.7% final; die 2,743,569 um2 | core 2001.6 x 1334.3 um, 61.4% after the ECO; die 2,743,569 um2 | sign-off |
| Static IR drop | 3% per rail | 0.031% at the sign-off's typical corner; 0.050% (VDD) at the slow corner | 0.040% at the sign-off's typical corner; 0.058% (VDD) at the slow corner | sign-off; `make ir-slow` |
| Cells | 31,000 estimated, 62,000 ceiling | 43,651 at synthesis; 55,249 placed: 42,220 function, 572 spare, 3,639 clock tree, 8,818 repair | 44,543 at synthesis of the patched RTL, 54,864 placed (base 54,737) | sign-off |
| Power, workload run | at most 42.5 mW at 8.70 ns (release goal 42.0 mW); at most 49.4 mW at 7.69 ns | 42.44 mW (clock network 9.78 mW) | 48.22 mW | sign-off |
| Layers | Metal1 to Metal5 and TopMetal1 | signals on Metal2 to Metal5; no TopMetal2 shape | signals on Metal2 to Metal5; no TopMetal2 shape | sign-off, own check |
| Scan | full scan, every chain shifts | 8 chains of 1,048 or 1,049 flops on `clk`, 501 on `ring_clk`, stitched by place; shift passes through all | nine chains; shift passes through all | own check |
| Spare cells | about 1% of placed cells, within 250 um of every cell | 572 (1.0%) in 52 groups, off the chains and the tree; farthest cell 202 um from a spare flop | no pool; the ECO's cells went into free sites | flow |
| Route margin | no overflow; tightest global-route area at most 95% after the router's iterations | no overflow; tightest area 89%; first route 452 tracks over on 377 gcell edges | no overflow; the tightest area is not measured at this level | `make route-margin`; run record |
| Clock tree on its places | no register, clock gate or tree buffer moves once the tree is built | none moved; each later stage moved at most 4.1% of the other cells (limit 5%) | no base cell moved in the ECO; `make placement-moves` is not run at this level | `make placement-moves`; sign-off (`frozen`) |
| ECO on a frozen base | no base cell moved, removed or resized; ports, pins, outline and clock tree kept | not an ECO level: laid out afresh | 92 cells added with 4 from the repair, 0 base cells removed, resized or moved; 171 nets new or changed | sign-off (`frozen`) |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | built by `make views HANDOFF=1`, checked by `make view-checks HANDOFF=1` | built by `make views ECO=1`, checked by `make view-checks ECO=1` | views, view checks |

## Other levels

Their figures are in [doc/release.rst](doc/release.rst) (*Release 6.0*), from run r45.

- `fbd` and `fbd_130`, the base levels on the unpatched RTL: setup slack +0.880 and +0.167 ns, hold slack +0.093 and
  +0.065 ns, power 44.71 and 50.19 mW.
- `fbd_eco`, the M3 write-skip ECO on `fbd`: setup slack +0.886 ns, hold slack +0.094 ns, power 42.95 mW.
- `fbd_compact`, the cost-down layout: die 2,299,806 um2, setup slack +0.453 ns, power 41.60 mW, 528 spare cells.
- `fbd_2048`, the 2,048-pixel derivative: one row per 1,024 cycles, die 3,609,088 um2, setup slack +0.253 ns, power
  50.46 mW; its repair after the tree now runs without its own cell moves (2.4% of the other cells moved).

## Use

`make ci` is the test command, which `.ci/run` calls. It runs the sign-off command's lock, design, testbench, coverage
and mutant checks, the flow through global placement and duplication with its own checks and the equivalence proof,
the early sign-off, the gate proof, and the newer levels' bench checks and flow through scan stitching. The ECO
levels' layout, which needs the routed base, is left out. `.ci/run` passed from a clean clone with an empty HOME in 11
minutes at commit 5290c63 (19 minutes at 2b025d6 beside the release run r46); later commits change documents and
records only.

`make -j2 signoff` rebuilds every level from the committed files to GDS and the hand-off views, and runs the whole
sign-off, the view checks and the project's own checks (scan shift, four-state reset run, timed run of the status
crossing through resets, clock insertion and skew, routed stage slack, TopMetal2 spacing, gate proof, slow-corner IR
drop, and in the fresh layouts the moves after the clock tree and the route margin). `RELEASE=--release` applies the release bars, `RECORD=--record` renews
`runs/signoff.csv`, and `make drc-extra` runs the kit's extra DRC rules alone, in two hours or more.

Every target takes its level from these switches, and each level builds into `build/LEVEL`:

| Switch | Level |
|---|---|
| `GRADE=130` (default) or `GRADE=115` | `fbd_130` or `fbd` |
| `ECO=1 GRADE=...` | `fbd_130_eco` or `fbd_eco`, on the grade's final database, which must be built first |
| `HANDOFF=1` | `fbd_handoff`, with `flow/settings_handoff.tcl` |
| `COMPACT=1` | `fbd_compact`, with `flow/settings_compact.tcl` |
| `PIXELS=2048` | `fbd_2048`, with `flow/settings_2048.tcl` and the benches in `tests/bench_2048` |

The reports behind the table are `make clock-report`, `stage-slack-final`, `ir-slow`, `placement-moves`,
`route-margin`, `spare-room` and `eco-paths`, and the pictures come from `make layout-picture`, `congestion-picture`,
`spare-picture` and `eco-picture`. `make power-estimate STAGE=place|cts|final` prices a stage's workload activity to
compare stages and fails when under 95% of the pins are annotated ([runs/power_estimate.rst](runs/power_estimate.rst)),
and `make power-record` turns a sign-off run's power report into a power record. `runs/trials/` holds the settings of
trial runs, each for `make BUILD=... LEVEL_SETTINGS=runs/trials/NAME.tcl` with its level's switch.

## Tools

- `signoff`, the machine's sign-off command, which the project needs, with each level's configuration in
  `signoff/LEVEL.toml` and locked limits in `signoff/LEVEL.limits.toml`. Only SIGNOFF PASS signs a level off.
- Synthesis, layout, four-state simulation and equivalence: see [tools/README.rst](tools/README.rst).
- OpenROAD for pictures, Verilator, Python 3 and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT` with its technology
  and cell views as the flow platform in `$FLOW_HOME` packs them.

## Open work

The items stand in full in [doc/release.rst](doc/release.rst) (*Open work in detail*).

- The status crossing needs a ring period above a third of the core period (2.9 ns at 8.70 ns), since the ring side copies a snapshot three ring periods after a change at the earliest and the path has one core period; the interface states the limit.
- The case `fold_timing` reaches the fold's corners with the fold's present timing, which the model does not follow, so a change of that timing can lose a corner without a run failing; a fold dropped after its entry was read is reached by no run (L-6).
- The model labels pixel by pixel where the RTL decides a beat at once, and can count one more held label for about a row; no case's outcome depends on it (L-13).
- The locked `ratio` case checks status against a snapshot age of 660 ns, where the interface's bound at its periods is 740 ns (L-14).
- The 1,024-pixel testbench takes about 28 s of the sign-off's 40 s guidance, most of it in `merges`.
- Hand-off level: 42.44 mW against its 42.5 mW limit, over release 5.0's goal of 42.0 mW; the tree's slew aim and the clock gates' places, the power levers left, were not tried.
- Hand-off level: the repair's own cell moves spread the derivative's seed 1 and are off in this level, but what makes that pass spread some placements is not reported (r41).
- Hand-off level: the repair after the tree still moves single cells by up to 899 um (r45), and no check bounds the largest single move.
- The base and ECO levels' supply pins moved to the gcell rule with the fold (integration notes, *Release 6.0*); no check compares supply pins between levels, and nothing fails if an IR worst node stands ahead of a first strap (H-2, H-11).
- Derivative: the wrap of the 15-bit sequence field is untested, since it needs 32,768 records and the testbench keeps 8,192.
- Derivative: four mutants survive within the bars, each with its reason in `tests/README.rst`.
- Derivative: the repair after the tree moves single inverters by hundreds of um, for a cause inferred and not confirmed (r37).
- Derivative: with placer seeds 1 to 3 the same repair moved a third of the unfixed cells; release 5.0 traced it to the repair's own cell moves (r41), but what triggers them is unknown and the layout keeps seed 4.
- Derivative: the TopMetal1 straps on gcell boundaries cleared the last overflowing gcell on one placement only.
- Derivative: the record-queue bound of 600 cycles is carried over and not derived, and no case measures the worst queue time (F-5).
- After a short row and a gap, or at the end of a frame, the last results wait for the next row start (R3-6, in the interface).
- Two mutants survive at the 1,024-pixel levels, each shown unobservable under the interface (`tests/README.rst`).
- The 130 MHz grade meets its clock by +0.167 ns on the SRAM read paths, and no useful skew is built to widen that margin.
- The base and ECO levels keep their trees without release 3.1's smaller root buffers, and M3's `north_*` registers could load only on a decided beat (R6-14); the ECO levels' worst clock slew is 129 ps (150 ps allowed).
- The corner SPEFs and Liberty views rest on scaled nominal extraction and the fast SRAM views on -55 C, so both are estimates.
- The interface's crossing bounds hold at both grades' nominal periods, and other periods follow the stated formulas.
- Compact level: how the strap shift of release 3.1 lets seeds 1 to 4 route is not established (r33), so a layout change must pass `make route-margin`.
- Compact level: a buffer that a later repair puts between a synchronizer's stages would not be caught on the final netlist (E-14).
- `clk` and `rst_n` stand 3.84 um apart in the base and ECO levels, under the spread pins' 4.2 um, and both route and pass DRC (D-4).
- tool: the sign-off's static IR figures departed from hand calculations on the strips worked (0.125% at `fbd_eco`'s west strip in release 5.0, tried again with sign-off 1.6d); release 6.0's straps remove that strip's step (0.038%), so it was not tried again, and the project's slow-corner check stands beside it.
- The own IR check prices register internal power at about 0.6 of the sign-off's, so its figure may be low by up to a third.
- The compact plan's first review read its first routed run (r16), and release 6.0's review read the RTL after it was written, during the record run.
