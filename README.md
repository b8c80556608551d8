# Portico-FBD

Portico-FBD is the foreign-body detection unit of a dual-energy X-ray inspection chip. It aligns high- and low-energy
rows of 1,024 pixels, decomposes every pixel pair into a thickness code and an effective atomic number (Zeff) code,
compares Zeff with its 3 x 5 median background, flags the outliers and labels the flagged pixels into blobs in a single
pass. It is one flat block, `fbd`, on IHP SG13G2 with five two-port SRAMs, built as seven levels from the same RTL and
layout scripts: the hand-off levels `fbd_handoff` (115 MHz) and `fbd_130_eco` (130 MHz), the base levels `fbd` and
`fbd_130`, release 2.1's ECO level `fbd_eco`, the compact level `fbd_compact` and the 2,048-pixel derivative `fbd_2048`.

<img src="runs/pictures/fbd_handoff_routed.png" alt="Routed layout of the 115 MHz hand-off level" width="480">

**Status: signed off, release 5.0, all seven levels.** Run r43, `make -j2 signoff RELEASE=--release` from a clean
checkout of the release commit 1381772 beside the lock, gave SIGNOFF PASS for every level with the lock compared, and
every view check and own check passed, in 130 minutes ([runs/r43_release_5_0.rst](runs/r43_release_5_0.rst)). The six
released levels rebuilt to release 4.0's final DEFs, and the kit's extra DRC rules passed on the hand-off level's GDS
(`make drc-extra HANDOFF=1`, 3,457 s, final DEF equal to r43's). Later commits change documents and run records only.
Release 5.0 adds `fbd_handoff`, the 115 MHz grade laid out afresh at the released outline from release 2.1's RTL
(`rtl/` with the patches in `eco/`), with a spare pool, a clock tree of buf_2 to buf_8 held on its places once it is
built, and a stated route margin. It replaces `fbd_eco` as the 115 MHz hand-off. The release notes and the full tables
of every level are in [doc/release.rst](doc/release.rst).

## Targets and measured results

The figures of `fbd_handoff` come from run r42 at commit 4204629 (final DEF `eb3eed9a83872811`), which the release run
r43 reproduced on an equal final DEF. Those of `fbd_130_eco` come from run r15 at commit eb95606,
which runs r35 and r39 reproduced on equal final DEFs, except the IR rows, which come from r35, whose own check was
corrected in release 3.1.

| Target | Specification | `fbd_handoff` | `fbd_130_eco` | Source |
|---|---|---|---|---|
| Core clock, slow corner | 8.70 ns (115 MHz), 7.69 ns (130 MHz) | setup slack +0.929 ns, no failing endpoint | setup slack +0.168 ns | sign-off |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.092 ns (flow margin 0.05 ns) | hold slack +0.094 ns (flow margin 0.05 ns) | sign-off |
| Ring clock, scan shift | 25 MHz | setup slack +7.45 ns in `shift` | setup slack +6.51 ns in `shift` | sign-off |
| Throughput | one row per 512 cycles | 512 cycles (`bench_row_cycles`, `workload` at 8.70 ns) | 512 cycles (`bench_row_cycles`, `workload_130` at 7.69 ns) | sign-off |
| Decomposition latency | at most 10 cycles | 7 cycles | 7 cycles | specification, testbench |
| Pixel-to-flag latency | one row plus a constant fixed in the specification | one row plus 5 beats plus 19 cycles, checked on every beat, short rows included | one row plus 5 beats plus 19 cycles, checked on every beat | testbench |
| Decomposition stage balance | within 1.5 ns | 0.165 ns spread, routed with the shipped SPEF | 0.53 ns spread, routed with the shipped SPEF | `make stage-slack-final` |
| Register duplication table | fanout and slack before and after | criterion derived again (D 1,200 um, S 0.55 ns); no register met it ([runs/duplication_handoff.rst](runs/duplication_handoff.rst)) | base layout: no register met the criterion ([runs/duplication_130.rst](runs/duplication_130.rst), r11); the ECO duplicates none | duplication stage |
| Outline | about 1.5:1 at 56%, fixed at RTL freeze; die 2021.76 x 1357.02 um, at most 2,744,000 um2 | core 2001.6 x 1334.3 um, 1.50:1, 56.9% at placement start, 60.9% final; die 2,743,569 um2 | core 2001.6 x 1334.3 um, 60.4% after the ECO; die 2.744 mm2 | sign-off |
| Static IR drop | 3% per rail | 0.030% (VDD) at the sign-off's typical corner; 0.043% (VDD) at the slow corner; no worst node ahead of a first strap | 0.06% at the sign-off's typical corner; 0.062% at the slow corner (VSS) | sign-off; `make ir-slow` |
| Cells | 31,000 estimated, 62,000 ceiling | 41,796 at synthesis; 53,140 placed: 40,464 function, 572 spare, 3,387 clock tree, 8,717 repair | 41,898 at synthesis of the patched RTL, 52,210 placed (base 52,107) | sign-off |
| Power, workload run | at most 42.5 mW at 8.70 ns (release goal 42.0 mW); at most 49.4 mW at 7.69 ns | 41.54 mW (clock network 9.20 mW) | 47.9 mW | sign-off |
| Layers | Metal1 to Metal5 and TopMetal1 | signals on Metal2 to Metal5; no TopMetal2 shape | signals on Metal2 to Metal5; no TopMetal2 shape | sign-off, own check |
| Scan | full scan, every chain shifts | 8 chains of 1,039 or 1,040 flops on `clk`, 498 on `ring_clk`, re-stitched by place; shift passes through all | nine chains; shift passes through all | own check |
| Spare cells | about 1% of placed cells, within 250 um of every cell | 572 (1.1%) in 52 groups, off the chains and the tree; farthest cell 208 um from a spare flop | no pool; the ECO's cells went into free sites | flow |
| Route margin | no overflow; tightest global-route area at most 95% after the router's iterations | no overflow; tightest area 88%; first route 331 tracks over on 265 gcell edges (`fbd_eco`'s base: 2,600 on 1,547, 104%) | no overflow; the tightest area is not measured at this level | `make route-margin`; run table |
| Clock tree on its places | no register, clock gate or tree buffer moves once the tree is built | no register, clock gate or tree buffer moved; each later stage moved at most 4.8% of the other cells (limit 5%) | no base cell moved in the ECO; `make placement-moves` is not run at this level | `make placement-moves`; sign-off (`frozen`) |
| ECO on a frozen base | no base cell moved, removed or resized; ports, pins, outline and clock tree kept | not an ECO level: laid out afresh | 103 cells added, 0 removed, 0 resized, 0 moved; 191 nets rerouted | sign-off (`frozen`) |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | built by `make views HANDOFF=1`, checked by `make view-checks HANDOFF=1` | built by `make views ECO=1`, checked by `make view-checks ECO=1` | views, view checks |

## Other levels

Their full figures, each with its run, are in [doc/release.rst](doc/release.rst) (*Figures of the released levels*).

- `fbd` and `fbd_130`, the base levels of release 2.0 on the unpatched RTL (r11, released in r12): setup slack
  +0.737 and +0.168 ns, hold slack +0.088 and +0.094 ns, power 44.5 and 49.9 mW.
- `fbd_eco`, release 2.1's ECO on `fbd` and the 115 MHz hand-off until release 5.0 (r15, reproduced by r43): setup
  slack +0.713 ns, hold slack +0.088 ns, power 42.7 mW, static IR drop 0.13% at the sign-off's typical corner (r35).
- `fbd_compact`, the cost-down layout of release 3.1 (r34, reproduced by r35, r39 and r43): die 2,299,806 um2, setup slack
  +0.953 ns, power 41.42 mW, 528 spare cells.
- `fbd_2048`, the 2,048-pixel derivative of release 4.0 (r38, reproduced by r39 and r43): one row per 1,024 cycles, die
  3,609,088 um2, setup slack +0.338 ns, power 50.70 mW.

## Use

`make ci` is the test command, which `.ci/run` calls. It runs the sign-off command's lock, design, testbench, coverage
and mutant checks, the flow through global placement and duplication with its own checks and the equivalence proof,
the early sign-off, the gate proof, and the newer levels' bench checks and flow through scan stitching. The ECO
levels' layout, which needs the routed base, is left out. `.ci/run` passed from a clean clone with an empty HOME in 20
minutes at commit 1381772, beside the release run (12 minutes at 7402236 on an otherwise idle machine, before the
hand-off level).

`make -j2 signoff` rebuilds every level from the committed files to GDS and the hand-off views, and runs the whole
sign-off, the view checks and the project's own checks (scan shift, four-state reset run, clock insertion and skew,
routed stage slack, TopMetal2 spacing, gate proof, slow-corner IR drop, and in the fresh layouts the moves after the
clock tree and the route margin). `RELEASE=--release` applies the release bars, `RECORD=--record` renews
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

- Hand-off level: the repair's own cell moves spread the derivative's seed 1 and are off in this level, but what makes that pass spread some placements is not reported (r41).
- Hand-off level: the repair after the tree still moves single inverters and buffers by up to 422 um (seed 3; 797 um in seed 4), and no check bounds the largest single move.
- Hand-off level: the TopMetal1 supply pins moved to the gcell rule, which the chip's grid must follow; no check compares supply pins with `fbd_eco`'s, and nothing fails if an IR worst node stands ahead of a first strap (H-2, H-11).
- Hand-off level: the strap rule was decided on the first route; on seed 2 the old rule gave a tightest area 2 points lower (r41).
- Hand-off level: the tree's slew aim and the clock gates' places, the power levers left, were not tried.
- Derivative: the wrap of the 15-bit sequence field is untested, since it needs 32,768 records and the testbench keeps 8,192.
- Derivative: four mutants survive within the bars, each with its reason in `tests/README.rst`.
- Derivative: the repair after the tree moves 20 to 40 single inverters by 100 to 650 um, for a cause inferred and not confirmed (r37).
- Derivative: with placer seeds 1 to 3 the same repair moved a third of the unfixed cells; release 5.0 traced it to the repair's own cell moves (r41), but what triggers them is unknown and the released layout keeps seed 4.
- Derivative: the TopMetal1 straps on gcell boundaries cleared the last overflowing gcell on one placement only.
- Derivative: the record-queue bound of 600 cycles is carried over and not derived, and no case measures the worst queue time (F-5).
- After a short row and a gap, or at the end of a frame, the last results wait for the next row start (R3-6, in the interface).
- Two mutants survive at the 1,024-pixel levels, each shown unobservable under the interface (`tests/README.rst`).
- The snapshot gate's wait after a core reset is correct by review but exercised by no case (R4-6).
- The 130 MHz grade meets its clock by +0.168 ns on the SRAM read paths, and no useful skew is built to widen that margin.
- The worst sign-off IR node of `fbd` and `fbd_eco` (0.13%) sits at a 1.19 mV step of the drop map, where the own check reads 0.038%.
- The levels of release 2.1 keep their trees without release 3.1's smaller root buffers, and M3's `north_*` registers could load only on a decided beat (R6-14).
- The ECO levels' worst 115 MHz path lost 22 ps in the incremental route for a cause not traced, and their worst clock slew is 108 ps (150 ps allowed).
- The corner SPEFs and Liberty views rest on scaled nominal extraction and the fast SRAM views on -55 C, so both are estimates.
- The interface's crossing bounds hold at both grades' nominal periods, and other periods follow the stated formulas.
- Compact level: how the strap shift of release 3.1 lets seeds 1 to 4 route is not established (r33), so a layout change must pass `make route-margin`.
- Compact level: a buffer that a later repair puts between a synchronizer's stages would not be caught on the final netlist (E-14).
- `clk` and `rst_n` stand 3.84 um apart in the four levels of release 2.1, under the spread pins' 4.2 um, and both route and pass DRC (D-4).
- tool: the sign-off's static IR figures depart from hand calculations on the strips worked, and the project's slow-corner check stands in; tried again with sign-off 1.6d on `fbd_eco`, it reads the same 0.125% at the west strip.
- The own IR check prices register internal power at about 0.6 of the sign-off's, so its figure may be low by up to a third.
- The compact plan's first review read its first routed run (r16), and the plan signed off in r19 was reviewed before its sign-off.
