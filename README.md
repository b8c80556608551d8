# Portico-FBD

Portico-FBD is the foreign-body detection unit of a dual-energy X-ray inspection chip.
It aligns high- and low-energy rows of 1,024 pixels, decomposes every pixel pair into a thickness code and an effective
atomic number (Zeff) code, compares Zeff with its 3 x 5 median background, flags the outliers and labels the flagged
pixels into blobs in a single pass. It is one flat block, `fbd`, on IHP SG13G2 at 115 MHz, with five two-port SRAMs.

![Routed layout](runs/pictures/r04_routed.png)

**Status: signed off, release 1.0.** Run r05, `make signoff RELEASE=--release` from a clean checkout of the release
commit d4479f5, gave SIGNOFF PASS with the release bars and the recorded figures, and every view check and own check
passed. The kit's extra DRC rules, which the whole run leaves out at this size, passed on the same layout
(`make drc-extra`). The RTL is the frozen RTL of commit 2e9952d with one reviewed change since, for short rows (design
review case R2-3). Release note: [doc/release.rst](doc/release.rst).

## Targets and measured results

Figures come from run r05 at commit d4479f5 ([runs/r05_release.rst](runs/r05_release.rst)); run r04 at commit d079af9
([runs/r04_short_rows.rst](runs/r04_short_rows.rst)) gave the same figures and holds the paths and the comparison with r03.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 8.70 ns | setup slack +0.998 ns | r05 sign-off |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.085 ns (flow margin 0.05 ns) | r05 sign-off |
| Ring clock, scan shift | 25 MHz | setup slack +7.66 ns in `shift` | r05 sign-off |
| Throughput | one row per 512 cycles | 512 cycles (`bench_row_cycles`) | r05 sign-off |
| Decomposition latency | at most 10 cycles | 7 cycles | specification, testbench |
| Pixel-to-flag latency | one row plus a fixed constant | one row plus 5 beats plus 19 cycles, checked on every beat, short rows included | testbench |
| Decomposition stage balance | within 1.5 ns | 0.21 ns spread, routed with the shipped SPEF | r05 `make stage-slack-final` |
| Register duplication table | fanout and slack before and after | criterion derived in the specification; no register met it, table in [runs/duplication.rst](runs/duplication.rst) | r05 |
| Outline | about 1.5:1 at 56%, fixed at RTL freeze | core 2001.6 x 1334.3 um, 1.50:1, 56.8% at placement start; die 2.744 mm2 (goal at most 2.744 mm2) | r05 sign-off |
| Static IR drop | 3% per rail | 0.05% | r05 sign-off |
| Cells | 31,000 estimated, 62,000 ceiling | 42,356 at synthesis, 52,260 placed; by unit in the specification | r05 sign-off |
| Power | | 53.6 mW in the workload run | r05 sign-off |
| Layers | Metal1 to Metal5 and TopMetal1 | signals on Metal2 to Metal5; no TopMetal2 shape | r05 sign-off, own check |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | all built by `make views` and checked by `make view-checks` | r05 |

## Use

The test command, which CI runs:

```sh
make ci
```

It runs the sign-off command's lock, design, testbench, coverage and mutant checks on the RTL, the flow through global
placement and the duplication stage with its own checks (floorplan targets, decomposition stage slack, equivalence of the
stitched netlist with the RTL, a duplication run with a loosened criterion whose copies must stitch and prove equal, and
the refusals of the power estimate), and the sign-off command's early check of the constraints on the placed layout. It
took 8 minutes from a clean clone with an empty HOME at commit 5bb89ff, before the power estimate's refusals (33 s) were
added.

`make signoff` rebuilds everything from the committed files to GDS and the hand-off views (`make gds`, `make views`:
GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF for each corner, SDC per mode), runs the whole sign-off, the
checks of every view, and the project's own checks (scan shift through every chain, four-state reset run, clock insertion
delay and skew, routed stage slack, TopMetal2 spacing). It took 25 to 29 minutes on 15 cores (r04, r05). `RECORD=--record` renews
`runs/signoff.csv`, and `RELEASE=--release` applies the release bars. `make drc-extra` runs the kit's extra DRC rules alone
on the GDS, which takes over an hour.

`make power-estimate STAGE=place|cts|final` (default `cts`) runs the workload case on that stage's netlist and prices its
activity at the typical corner with the stage's parasitics, into `build/fbd/power/STAGE.txt`: the clock network above and
below the clock gates, registers by unit and gating, logic, and each SRAM. It takes one to two minutes and fails when the
bench fails or the dump annotates under 95% of the pins. Clock network, logic and SRAMs agree with the sign-off within
1.2%, but registers read 0.58 of it, because the layout tool prices the flops' state-dependent clock power differently
([runs/power_estimate.rst](runs/power_estimate.rst)). Compare stages and ideas with each other, and take the sign-off
for absolute figures.

## Tools

- `signoff` (the machine's sign-off command), configured in `signoff/fbd.toml` with the locked limits `signoff/fbd.limits.toml`.
- Synthesis, layout, four-state simulation and equivalence tools: see [tools/README.rst](tools/README.rst).
- OpenROAD for pictures, Verilator, Python 3 and KLayout.
- The IHP SG13G2 kit in `$PDK_ROOT`, and its technology and cell views as the flow platform in `$FLOW_HOME` packs them.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/`, `model/` | testbench, generated cases, reference model and case generator, own-check benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `tools/` | layout stages, Python and Tcl scripts, tool-specific files |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures, recorded sign-off figures |
| `signoff/` | sign-off configuration and locked limits |

## Open work

- The closing latency of a short row: a short row is known to have ended only at the next row start, so after a short
  row followed by a gap, or at the end of a frame, the last results of the row before it wait for that row start
  (review case R3-6, specified in the interface).
- Two mutants survive, each shown unobservable under the interface (listed in `tests/README.rst`).
- The corner SPEFs and the Liberty views rest on the kit's single nominal extraction rules scaled by the sign-off
  command's corner factors, and the fast SRAM views are characterized at -55 C; both are estimates (integration notes).
- The crossing bounds of the interface hold at the nominal clock periods; other periods follow the stated formulas.
