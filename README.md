# Portico-FBD

Portico-FBD is the foreign-body detection unit of a dual-energy X-ray inspection chip.
It aligns high- and low-energy rows of 1,024 pixels, decomposes every pixel pair into a thickness code and an effective
atomic number (Zeff) code, compares Zeff with its 3 x 5 median background, flags the outliers and labels the flagged
pixels into blobs in a single pass. It is one flat block, `fbd`, on IHP SG13G2 with five two-port SRAMs, built in two
speed grades from the same RTL and layout scripts: 130 MHz (`fbd_130`) and 115 MHz (`fbd`). A third layout of the 115
MHz grade, `fbd_compact`, carries the same function in a die of 2.30 mm2 with a pool of spare cells. A derivative,
`fbd_2048`, runs the same function on rows of 2,048 pixels at 115 MHz with six SRAMs, from the same RTL under a define.

![Routed layout of the 130 MHz ECO level](runs/pictures/r15_routed_130_eco.png)

**Status: signed off, release 4.0, all six levels.** Run r39, `make -j2 signoff RELEASE=--release` from a clean
checkout of the release commit 24f592d beside the lock, gave SIGNOFF PASS for `fbd_130`, `fbd_130_eco`, `fbd`,
`fbd_eco`, `fbd_compact` and `fbd_2048` under the release bars, with the lock compared, and every view check and own
check passed at every level in 100 minutes ([runs/r39_release_4_0.rst](runs/r39_release_4_0.rst)). The five released
levels keep their RTL, netlists and layouts: their synthesized netlists are byte-identical to release 3.1's, and they
rebuilt to release 3.1's final DEFs; `fbd_2048` rebuilt to run r38's. The kit's extra DRC rules passed on the derivative's GDS
(`make drc-extra PIXELS=2048`, 8,260 s, final DEF equal to r39's), and on every other level's layout in earlier
releases.

Release 4.0 adds `fbd_2048` for a detector line of 2,048 pixels: 1,024 beats a row, one row every 1,024 cycles, the
1024-word macros for the row buffers and the label memory, and M5 beside the label table for the columns' top bits
(specification, *2,048-pixel derivative*; runs r36 to r39; review cases DR-11 to DR-14 and F-1 to F-23). Release 3.1
made `fbd_compact` ready for tape-out: its clock tree is built on the places it keeps, its tree is cheaper (41.42 mW),
its route stage has a stated margin and the two static IR figures are reconciled (runs r21 to r34). Release 3.0 added
`fbd_compact` (runs r16 to r19). The ECO levels `fbd_130_eco` and `fbd_eco` stay the hand-off at the statement's
outline. Release 2.1 writes the label memory M3 only where a word changes (design review R4-11), as a functional ECO
on the routed layouts of release 2.0 ([runs/r15_release_2_1.rst](runs/r15_release_2_1.rst)). The base levels
`fbd_130` and `fbd` still build from the unchanged RTL and constraints with release 2.0's figures. The locked
testbench passes unchanged at every released level. Releases 1.0 (r05, d4479f5), 1.1 (r08, 7aaa4cd), 2.0 (r12,
2cc5e4c), 2.1 (r15, eb95606), 3.0 (r20, b3a66e8) and 3.1 (r35, a1eaa6d) stay rebuildable from their commits. Release
note: [doc/release.rst](doc/release.rst).

## Targets and measured results

The figures of the four levels of release 2.1 come from run r15 at commit eb95606, which runs r35 (commit a1eaa6d)
and r39 (commit 24f592d) reproduced on equal final DEFs; the IR rows come from r35, whose own check was corrected in
release 3.1. The compact level's figures come from run r34 at commit 0a1b43d, which r35 and r39 reproduced on an equal
final DEF. The derivative's come from r38 and r39 (its table names each). The commits after 24f592d change documents
and run records only. The ECO levels' recorded figures in `runs/signoff.csv` are r14's, the base levels' r11's, the
compact level's r34's and the derivative's r38's, all met by r39 within the record's 2%.

### 130 MHz grade, hand-off level (`fbd_130_eco`)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 7.69 ns | setup slack +0.168 ns (base +0.168 ns) | r15 sign-off |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.094 ns (flow margin 0.05 ns) | r15 sign-off |
| Ring clock, scan shift | 25 MHz | setup slack +6.51 ns in `shift` | r15 sign-off |
| Throughput | one row per 512 cycles | 512 cycles (`bench_row_cycles`, `workload_130` at 7.69 ns) | r15 sign-off |
| Decomposition latency | at most 10 cycles | 7 cycles | specification, testbench |
| Pixel-to-flag latency | one row plus a fixed constant | one row plus 5 beats plus 19 cycles, checked on every beat | testbench |
| Decomposition stage balance | within 1.5 ns | 0.53 ns spread, routed with the shipped SPEF | r15 `make stage-slack-final` |
| Register duplication table | fanout and slack before and after | base layout: no register met the criterion ([runs/duplication_130.rst](runs/duplication_130.rst)); the ECO duplicates none | r11 |
| Outline | the released outline | core 2001.6 x 1334.3 um, 60.4% after the ECO; die 2.744 mm2 (goal at most 2.744 mm2) | r15 sign-off |
| Static IR drop | 3% per rail | 0.06% at the sign-off's typical corner; 0.062% at the slow corner (VSS) | r35 sign-off; r35 `make ir-slow` |
| Cells | 62,000 ceiling | 41,898 at synthesis of the patched RTL, 52,210 placed (base 52,107) | r15 sign-off |
| Power | at most 49.4 mW in the workload run at 7.69 ns (release 2.0's 49.9 mW less 0.5 mW) | 47.9 mW | r15 sign-off |
| ECO | no base cell moved, removed or resized; ports, pins, outline and clock tree kept | 103 cells added, 0 removed, 0 resized, 0 moved; 191 nets rerouted | r15 sign-off (`frozen`) |
| Layers | Metal1 to Metal5 and TopMetal1 | signals on Metal2 to Metal5; no TopMetal2 shape | r15 sign-off, own check |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | all built by `make views ECO=1` and checked by `make view-checks ECO=1` | r15 |

### 115 MHz grade, hand-off level (`fbd_eco`)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 8.70 ns | setup slack +0.713 ns (base +0.737 ns) | r15 sign-off |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.088 ns (flow margin 0.05 ns) | r15 sign-off |
| Ring clock, scan shift | 25 MHz | setup slack +7.45 ns in `shift` | r15 sign-off |
| Throughput | one row per 512 cycles | 512 cycles (`bench_row_cycles`) | r15 sign-off |
| Decomposition latency | at most 10 cycles | 7 cycles | specification, testbench |
| Pixel-to-flag latency | one row plus a fixed constant | one row plus 5 beats plus 19 cycles, checked on every beat, short rows included | testbench |
| Decomposition stage balance | within 1.5 ns | 0.19 ns spread, routed with the shipped SPEF | r15 `make stage-slack-final` |
| Register duplication table | fanout and slack before and after | base layout: no register met the criterion ([runs/duplication.rst](runs/duplication.rst)); the ECO duplicates none | r11 |
| Outline | about 1.5:1 at 56%, fixed at RTL freeze | core 2001.6 x 1334.3 um, 1.50:1, 56.8% at placement start, 60.2% after the ECO; die 2.744 mm2 (goal at most 2.744 mm2) | r15 sign-off |
| Static IR drop | 3% per rail | 0.13% at the sign-off's typical corner (VDD, west strip, see Open work); 0.045% at the slow corner | r35 sign-off; r35 `make ir-slow` |
| Cells | 31,000 estimated, 62,000 ceiling | 41,796 at synthesis of the patched RTL, 51,545 placed (base 51,441); by unit in the specification | r15 sign-off |
| Power | at most 44.0 mW in the workload run (release 2.0's 44.5 mW less 0.5 mW) | 42.7 mW | r15 sign-off |
| ECO | no base cell moved, removed or resized; ports, pins, outline and clock tree kept | 104 cells added, 0 removed, 0 resized, 0 moved; 238 nets rerouted | r15 sign-off (`frozen`) |
| Layers | Metal1 to Metal5 and TopMetal1 | signals on Metal2 to Metal5; no TopMetal2 shape | r15 sign-off, own check |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | all built by `make views ECO=1 GRADE=115` and checked by `make view-checks ECO=1 GRADE=115` | r15 |

The base levels keep release 2.0's figures ([runs/r12_release_2_0.rst](runs/r12_release_2_0.rst)): `fbd_130` setup
+0.168 ns, hold +0.094 ns, 49.9 mW; `fbd` setup +0.737 ns, hold +0.088 ns, 44.5 mW.

### 115 MHz grade, compact level (`fbd_compact`)

Figures come from run r34 at commit 0a1b43d, reproduced by the release run r35.

![Routed layout of the compact level](runs/pictures/fbd_compact_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die area | at most 2,300,000 um2 | 2,299,806 um2 (1843.68 x 1247.40 um); `fbd`: 2,743,569 um2 | r34 sign-off |
| Outline | about 1.5:1 (1.4 to 1.6), starting utilization derived | core 1823.52 x 1224.72 um, 1.49:1, 68.1% at placement start, 72.4% final | r34 floorplan, flow |
| Core clock, slow corner | 8.70 ns | setup slack +0.953 ns | r34 sign-off |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.090 ns (flow margin 0.05 ns) | r34 sign-off |
| Ring clock, scan shift | 25 MHz | setup slack +6.81 ns in `shift` | r34 sign-off |
| Throughput | one row per 512 cycles | 512 cycles (`bench_row_cycles`) | r34 sign-off |
| Decomposition stage balance | within 1.5 ns | 0.14 ns spread, routed with the shipped SPEF | r34 `make stage-slack-final` |
| Register duplication table | fanout and slack before and after | criterion derived again; no register met it ([runs/duplication_compact.rst](runs/duplication_compact.rst)) | r34 |
| Power | at most 44.0 mW in the workload run; release 3.1's goal at most 41.6 mW | 41.42 mW (clock network 9.14 mW) | r34 sign-off |
| Clock tree on the places it keeps | no sink moves after the tree beyond a legalization step | no register, clock gate or tree buffer moved after the tree; each later stage moved at most 5.3% of the other cells (median 0.96 um); mean insertion 2.232 ns, spread 0.297 ns, sign-off skew 0.237 ns | r34 `make placement-moves`, `make clock-report`, sign-off |
| Route margin | no overflow; tightest global-route area at most 95% after the router's iterations | 90%; first pass 1,146 tracks over on 886 gcell edges; placer seeds 1 to 4 route | r34 `make route-margin`; r33 |
| Static IR drop | 3% per rail | 0.072% (0.86 mV, VDD, west strip) at the sign-off's typical corner; 0.055% (0.60 mV, VSS) at the slow corner | r34 sign-off; r34 `make ir-slow` |
| Cells | 62,000 ceiling | 41,796 at synthesis; 52,374 placed: 40,457 function, 528 spare, 2,853 clock tree, 8,536 repair | r34 sign-off, `scripts/cell_classes.py` |
| Spare cells | about 1% of placed cells, spread and denser in the label table, median window and dividers | 528 (1.0%) in 48 groups, 48 scan flops off the chains and the clock tree; every cell within 232 um of a spare flop; cells fill a median 76.6% (at most 89.4%) of the free area within 20 um of a group | r34 flow, `make spare-room` |
| Scan | chains re-ordered for the placement, balanced | 8 chains of 1,039 or 1,040 flops on `clk`, 498 on `ring_clk`; shift passes through all | r34 own check |
| Pins | spread pins at least 4.2 um apart | every pin at least 4.2 um from the next; `clk` and `rst_n` 4.80 um apart | r34 final DEF, floorplan check |
| Layers | Metal1 to Metal5 and TopMetal1 | signals on Metal2 to Metal5; no TopMetal2 shape | r34 sign-off, own check |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | built by `make views COMPACT=1` and checked by `make view-checks COMPACT=1` | r34 |
| Kit's extra DRC rules | pass | passed on the r34 layout (equal to r35's) in 134 minutes | `make drc-extra COMPACT=1` |

### 2,048-pixel derivative (`fbd_2048`)

Figures come from run r38 at commit 657e1bb (final DEF `50bacf56433fbf0b`), which the release run r39 at commit
24f592d reproduced on an equal final DEF ([runs/r39_release_4_0.rst](runs/r39_release_4_0.rst)); the testbench row is
r39's, whose derivative cases gained the median windows.

![Routed layout of the 2,048-pixel derivative](runs/pictures/fbd_2048_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one row of 2,048 pixels per 1,024 cycles | 1,024 cycles (`bench_row_cycles`, `workload` at 8.70 ns) | r38 sign-off |
| Die area | at most 3,700,000 um2 | 3,609,088 um2 (2317.44 x 1557.36 um) | r38 sign-off |
| Outline | 1.5:1 at 56% starting utilization, fixed at the RTL freeze (33f4048) | core 2297.28 x 1534.68 um, 1.50:1, 55.9% at placement start, 58.9% final | r38 floorplan, sign-off |
| Core clock, slow corner | 8.70 ns | setup slack +0.338 ns, no failing endpoint | r38 sign-off |
| Hold, fast corner | at least the flow's 0.05 ns margin | hold slack +0.079 ns | r38 sign-off |
| Ring clock, scan shift | 25 MHz | setup slack +6.83 ns in `shift` | r38 sign-off |
| SRAM read paths | positive; each read clock no later than its earliest capture register and at most 0.30 ns ahead of their mean | worst slack +0.343 ns (M0), +0.394 (M2), +0.419 (M1), +0.611 (M3), +2.64 (M4), +2.86 (M5); leads +0.146 to +0.215 ns; capture registers within 43 um of their pins | r38 `make clock-report`, placement stage |
| Decomposition latency | at most 10 cycles | 7 cycles | specification, testbench |
| Pixel-to-flag latency | one row plus a constant that the specification fixes | one row plus 5 beats plus 19 cycles (1,048 cycles at full rate), checked on every beat | testbench |
| Decomposition stage balance | within 1.5 ns | 0.514 ns spread, routed with the shipped SPEF | r38 `make stage-slack-final` |
| Register duplication table | criterion derived for the level | D 1,200 um, S 0.65 ns; no register met it ([runs/duplication_2048.rst](runs/duplication_2048.rst)) | r38 |
| Power | at most 52.0 mW in the workload run at 8.70 ns, `delay` 0 | 50.70 mW (clock network 9.95 mW, SRAMs 21.11 mW); 51.43 mW with `delay` 1 ([runs/power_r38_2048.rst](runs/power_r38_2048.rst)) | r38 sign-off, `make power-delay1` |
| Static IR drop | 3% per rail | 0.042% (0.51 mV) at the sign-off's typical corner; 0.052% (0.56 mV, VDD, west edge) at the slow corner | r38 sign-off; `make ir-slow` |
| Cells | 62,000 ceiling | 41,860 at synthesis; 53,384 placed: 40,703 function, 660 spare, 3,301 clock tree, 8,720 repair | r38 sign-off, `scripts/cell_classes.py` |
| Clock tree on the places it keeps | no sink, gate or tree buffer moves after the tree | none moved; each later stage moved at most 2.7% of the other cells; insertion mean 1.995 ns, spread 0.340 ns, sign-off skew 0.197 ns | r38 `make placement-moves`, `make clock-report`, sign-off |
| Route margin | no overflow; tightest area at most 95% after the router's iterations | 89%; first pass 324 tracks over on 252 gcell edges | r38 `make route-margin` |
| Spare cells | about 1% of placed cells, spread, within 250 um of every cell | 660 (1.2%) in 60 groups; farthest cell 194 um from a spare flop | r38 flow |
| Scan | chains re-ordered for the placement, balanced | 8 chains of 1,044 or 1,045 flops on `clk`, 498 on `ring_clk`; shift passes through all | r38 own check |
| Pins | spread pins at least 4.2 um apart | `clk` and `rst_n` 4.80 um apart | r38 floorplan check |
| Testbench | own cases under the locked bench's 529,000 cycles and 40 seconds | 478,459 cycles in ten runs, 23.3 s of RTL simulation; coverage 99.8% of lines, 99.1% of branches; mutants 27 of 30 and 19 of 20; seven planted faults caught | r39 sign-off |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | built by `make views PIXELS=2048` and checked by `make view-checks PIXELS=2048` | r38 |
| Kit's extra DRC rules | pass | passed in 8,260 s on r38's GDS (final DEF equal to r39's); the macros are the kit's black boxes | `make drc-extra PIXELS=2048` |

## Use

The test command, which CI runs:

```sh
make ci
```

Every target takes the grade from `GRADE=130` (the default, configuration `fbd_130`) or `GRADE=115` (`fbd`); each
grade builds into `build/fbd_130` or `build/fbd`. `ECO=1` takes the grade's ECO level instead (configuration
`fbd_130_eco` or `fbd_eco`, folder `build/fbd_130_eco` or `build/fbd_eco`): make applies the patches in `eco/` to a
copy of the RTL in `build/eco/rtl`, synthesizes it with the block's settings, writes the change list against the
base's netlist, and runs the ECO stage, the repair of the new cells and the base's finish stage on the base's final
database, which must be built first. `make eco-picture ECO=1` and `make eco-paths ECO=1` draw the ECO's region and
report the worst paths through its cells. `COMPACT=1` takes the compact level (configuration `fbd_compact`, folder
`build/fbd_compact`), the patched RTL laid out afresh with the settings of `flow/settings_compact.tcl`; `make
layout-picture`, `congestion-picture` and `spare-picture` draw its layout, congestion and density maps and spare cells,
`scripts/cell_classes.py` counts a DEF's cells by class, `make placement-moves` measures the cells moved by each stage
after the clock tree, `make route-margin` judges the route stage's tightest global-route area, and `make spare-room`
reports the cell density beside each spare group. `runs/trials/` holds the settings files of the compact level's trial
runs, each for `make COMPACT=1 BUILD=... LEVEL_SETTINGS=runs/trials/NAME.tcl`. `PIXELS=2048` takes the derivative (configuration `fbd_2048`, folder `build/fbd_2048`): the patched RTL in
`build/eco_2048/rtl` with the define `FBD_2048`, its benches in `tests/bench_2048` (written by `scripts/bench_2048.py`
from the locked ones) and cases in `tests/cases_2048`, and the settings of `flow/settings_2048.tcl`; `make
PIXELS=2048 power-delay1` prices its workload with `delay` 1. `make ci` takes the 130 MHz grade. It runs the sign-off command's lock, design, testbench, coverage and mutant checks on the RTL, the flow through global
placement and the duplication stage with its own checks (floorplan targets, decomposition stage slack, equivalence of the
stitched netlist with the RTL, a duplication run with a loosened criterion whose copies must stitch and prove equal, and
the refusals of the power estimate), the sign-off command's early check of the constraints on the placed layout, the
proof of the label table's state-vector gates with its bad case (`make gate-proof`, `make gate-proof-bad`), and the
sign-off command's lock, design and testbench checks of the 130 MHz ECO level on its patched RTL, and the compact
level through scan stitching with its floorplan check and the sign-off command's early check, and the derivative's
generated benches (with a hand-edited copy that must fail), its lock, design and testbench checks, and its flow
through scan stitching with the floorplan check and the early check. It took 12 minutes from a clean clone with an
empty HOME at commit 7402236 (17 minutes at the release commit 24f592d, beside the release run); the later commits
change the README only. CI leaves out the ECO levels' layout, which needs the routed
base.

`make signoff` runs `make signoff-grade` for both grades, for both ECO levels, each ECO level once its grade's
layout is built, for the compact level and for the derivative. Each rebuilds everything from the committed files to GDS and the hand-off views (`make gds`, `make views`:
GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF for each corner, SDC per mode), runs the whole sign-off, the
checks of every view, and the project's own checks (scan shift through every chain, four-state reset run, clock insertion
delay and skew, routed stage slack, TopMetal2 spacing, the gate proof, and the static IR drop at the slow corner,
which the sign-off command prices at the typical corner; in the compact level also the moves after the clock tree and
the route margin). All five levels (`make -j2 signoff CORES=6`) took 109 minutes on 15 cores in r35. `RECORD=--record` renews the levels' rows of `runs/signoff.csv`, and
`RELEASE=--release` applies the release bars. `make drc-extra` runs the kit's extra DRC rules alone on a level's GDS,
which takes over two hours on the compact level.

`make power-estimate STAGE=place|cts|final` (default `cts`) runs the workload case on that stage's netlist and prices its
activity at the typical corner with the stage's parasitics, into `build/fbd_130/power/STAGE.txt` (or `build/fbd/`): the clock network above and
below the clock gates, registers by unit and gating, logic, and each SRAM. It takes one to two minutes and fails when the
bench fails or the dump annotates under 95% of the pins. Clock network, logic and SRAMs agree with the sign-off within
1.2%, but registers read 0.58 of it, because the layout tool prices the flops' state-dependent clock power differently
([runs/power_estimate.rst](runs/power_estimate.rst)). Compare stages and ideas with each other, and take the sign-off
for absolute figures.

`make power-record POWER_RUN=build/signoff-full-fbd_130 RUN_NAME=NAME POWER_RECORD=FILE` turns a whole sign-off run's power
report into the tables of a power record: classes, the clock network above and below the gates, buffers under each
gate, registers by unit and group, and SRAM accesses ([runs/power_r05.rst](runs/power_r05.rst),
[runs/power_r08.rst](runs/power_r08.rst), [runs/power_r11_130.rst](runs/power_r11_130.rst),
[runs/power_r11_115.rst](runs/power_r11_115.rst), [runs/power_r15_130_eco.rst](runs/power_r15_130_eco.rst),
[runs/power_r15_115_eco.rst](runs/power_r15_115_eco.rst)).

## Tools

- `signoff` (the machine's sign-off command), configured in `signoff/fbd_130.toml`, `signoff/fbd.toml`,
  `signoff/fbd_130_eco.toml`, `signoff/fbd_eco.toml`, `signoff/fbd_compact.toml` and `signoff/fbd_2048.toml`, each
  with its locked limits (`signoff/*.limits.toml`). The released levels' files and macros are in
  `signoff/fbd_common.toml`, the modes, crossings and allowances of all six in `signoff/fbd_modes.toml`, the planted
  faults in `signoff/fbd_faults.toml` (base levels), `signoff/fbd_eco_faults.toml` (ECO levels) and
  `signoff/fbd_2048_faults.toml`, and each ECO level's `[frozen]` table in its own file.
- Synthesis, layout, four-state simulation and equivalence tools: see [tools/README.rst](tools/README.rst).
- OpenROAD for pictures, Verilator, Python 3 and KLayout.
- The IHP SG13G2 kit in `$PDK_ROOT`, and its technology and cell views as the flow platform in `$FLOW_HOME` packs them.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the RTL patch of release 2.1, applied to a copy in the build folder for the ECO and compact levels |
| `tb/`, `tests/`, `model/` | testbench, generated cases, reference model and case generator, own-check benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `tools/` | layout stages, Python and Tcl scripts, tool-specific files |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures, recorded sign-off figures, the compact level's trial plans and settings |
| `signoff/` | sign-off configuration and locked limits |

## Open work

- Derivative: the wrap of the 15-bit sequence field is untested, since it needs 32,768 records in one case and the
  testbench keeps 8,192 (`tests/README.rst`).
- Derivative: four mutants survive within the bars, each listed with its reason in `tests/README.rst`: M1's write
  clock inverted and M3's capture enable stuck at 1, hidden by the collision bypass and the macro's held output; the
  record queue's entry 6 with sequence bit 0 stuck at 0, which is always 0 there; and the judging threshold's load
  condition, which moves inside the window that the interface leaves open. A fifth, in the median, now has its test.
- Derivative: the repair after the clock tree moves some 20 to 40 single inverters by 100 to 650 um to the places of
  cells that it removes; the cause is inferred from the layouts and not confirmed (run r37). With placer seeds 1 to 3
  the same repair moved a third of the unfixed cells by a median 3.84 um, and why seed 4 does not is unknown.
- Derivative: the TopMetal1 strap rule (straps centred on gcell boundaries) routed where the other levels' straps left
  one overflowing gcell, on one placement only.
- Derivative: the record-queue bound of 600 cycles is carried over from the released interface, where it is not
  derived either; the model checks it at one row above the closing row on a full-row case, and no case measures the
  worst queue time (review F-5).
- The closing latency of a short row: a short row is known to have ended only at the next row start, so after a short
  row followed by a gap, or at the end of a frame, the last results of the row before it wait for that row start
  (review case R3-6, specified in the interface).
- Two mutants survive, each shown unobservable under the interface (listed in `tests/README.rst`).
- The snapshot gate's wait after a core reset is correct by review but exercised by no case, because the interface
  leaves a status copy that close to a core reset open (design review R4-6). The other paths that no locked case
  exercised (R4-6, R4-8, R4-9, R4-12) now have cases of their own, and each case's run fails on its planted fault.
- The 130 MHz grade meets its clock by +0.168 ns, on the SRAM read paths: the macros' clock-to-output is 6.97 ns at the
  slow corner, and each read word goes straight into a capture register. Only the clock tree's arrival at the macros
  can widen that margin; no useful skew is built.
- The static IR drop of the 115 MHz grade is 0.13% in the sign-off (0.11% in release 1.1). Its worst VDD node, located
  in release 3.1, is at the west end of the rail in the strip west of the first supply strap, where the sign-off's drop
  map steps by 1.19 mV between a clock buffer and the decap cell beside it on a continuous rail; the own check reads
  0.41 mV (0.038%) there (see the `tool:` item below and the IR run record).
- The planned power step of smaller root buffers under the clock gates is made in the compact level only (release
  3.1); the levels of release 2.1 keep their trees. The M3 write skip is made in release 2.1; its `north_*` registers
  could load only on a decided beat to save a little more (R6-14).
- The ECO levels' worst setup path at 115 MHz is a base path that lost 22 ps in the ECO's incremental route, for a
  cause not traced (r15 record). The new registers' clock leaves raised the worst clock slew to 108 ps, against the
  sign-off's 150 ps.
- The corner SPEFs and the Liberty views rest on the kit's single nominal extraction rules scaled by the sign-off
  command's corner factors, and the fast SRAM views are characterized at -55 C; both are estimates (integration notes).
- The crossing bounds of the interface hold at the nominal clock periods of both grades; other periods follow the
  stated formulas.
- In the compact level the strap shift of release 3.1 let placer seeds 1 to 4 route where seed 1 had not, but the
  gcell columns that had overflowed still hold a strap inside one gcell, so how it helps is not established (run r33).
  A change to the compact layout, a metal-only ECO among them, should be routed globally and judged by `make
  route-margin` (95%; 90% in r34).
- In the compact level the net between a synchronizer's stages is kept from repair only while the cells are placed;
  a buffer put there by a later repair would not be caught on the final netlist (review E-14). None stands in r34.
- `clk` and `rst_n` stand 3.84 um apart on the south edge of the four levels of release 2.1, under the 4.2 um of the
  spread pins; both route and pass DRC, and those levels keep their pins (review D-4). The compact level has 4.80 um.
- tool: the sign-off command's static IR figures depart from hand calculations on the rail strips worked, under half
  on the compact level's west strip and two and a half times on the 115 MHz grade's, with steps in its drop map where
  the layout's rail is continuous (run record *Static IR drop: the own check against the sign-off*). The project's own
  slow-corner check, corrected in release 3.1, agrees with the hand figures within 10% and stands in. No pending row
  can stand for it, since the sign-off's IR item passes at every level; all figures lie far under 3%, and the
  integration notes give the higher figure of each level for the chip's budget.
- The own IR check's cell currents come from the layout tool's power report, which prices the registers' internal
  power at about 0.6 of the sign-off's (tools README), so its figure may be low by up to a third.
- The first review of the compact plan read the level's first routed run (r16) rather than coming before it, since the
  flow routes in about a minute and the first build ran through; the plan that is signed off (r19) was reviewed before
  its sign-off (design review, Compact level review).
