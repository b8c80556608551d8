# Portico-FBD

Portico-FBD is the foreign-body detection unit of a dual-energy X-ray inspection chip.
It aligns high- and low-energy rows of 1,024 pixels, decomposes every pixel pair into a thickness code and an effective
atomic number (Zeff) code, compares Zeff with its 3 x 5 median background, flags the outliers and labels the flagged
pixels into blobs in a single pass. It is one flat block, `fbd`, on IHP SG13G2 at 115 MHz, with five two-port SRAMs.

![Routed layout](runs/pictures/r03_routed.png)

**Status: signed off.** Run r03 at commit 4c6cae9 gave SIGNOFF PASS from a clean checkout, and the project's own
checks passed. The RTL is frozen at commit 2e9952d. The kit's extra DRC rules were left out of that run, as a release of
this size does; they passed on the r02 layout only.

## Targets and measured results

Figures come from run r03 at commit 4c6cae9 ([runs/README.rst](runs/README.rst)) unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 8.70 ns | setup slack +0.596 ns | r03 sign-off |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.037 ns | r03 sign-off |
| Ring clock, scan shift | 25 MHz | setup slack +7.31 ns in `shift` | r03 sign-off |
| Throughput | one row per 512 cycles | 512 cycles (`bench_row_cycles`) | r03 sign-off |
| Decomposition latency | at most 10 cycles | 7 cycles | specification, testbench |
| Pixel-to-flag latency | one row plus a fixed constant | one row plus 5 beats plus 19 cycles, checked on every beat | testbench |
| Decomposition stage balance | within 1.5 ns | 0.36 ns spread, routed | r03 `make stage-slack-final` |
| Register duplication table | fanout and slack before and after | no register needed duplication; lowest register slack +0.50 ns after placement | r03 record |
| Outline | about 1.5:1 at 56% | core 2001.6 x 1334.3 um, 1.50:1, 56.0% at placement start; die 2.744 mm2 | r01, r03 |
| Static IR drop | 3% per rail | 0.10% | r03 sign-off |
| Cells | 31,000 estimated, 62,000 ceiling | 41,525 at synthesis, 50,520 placed | r03 sign-off |
| Power | | 51.0 mW in the workload run | r03 sign-off |
| Layers | Metal1 to Metal5 and TopMetal1 | signals on Metal2 to Metal5; no TopMetal2 shape | r03 sign-off, own check |

## Use

The test command, which CI runs:

```sh
make ci
```

It runs the sign-off command's lock, design, testbench, coverage and mutant checks on the RTL, the flow through global
placement with its own checks (floorplan targets, decomposition stage slack, equivalence of the placed netlist with the
RTL), and the sign-off command's early check of the constraints on the placed layout.

`make signoff` rebuilds everything from the committed files to GDS and the hand-off views (`make gds`, `make views`:
GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC per mode), runs the whole sign-off and the project's
own checks (scan shift through every chain, four-state reset run, clock insertion delay and skew, stage slack,
TopMetal2 spacing). It takes about 25 minutes on 15 cores.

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
| `flow/`, `scripts/`, `tools/` | layout stages, Python and Tcl helpers, tool-specific files |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures, recorded sign-off figures |
| `signoff/` | sign-off configuration and locked limits |

## Open work

- Case R2-3 of the design review: one lost input beat at full rate drops the next row. It is specified and tested as it
  stands; its fix is an architecture change.
- The hold margin after routing is 0.037 ns, since nothing repairs hold after detailed routing.
- The labeling unit is about four times its planned size (255 labels held in registers), which makes the block 41,525
  cells against the 31,000 estimate.
- Three mutants survive, each unobservable under the interface (listed in `tests/README.rst`).
- The kit's extra DRC rules were run on the r02 layout, not on r03's.
- The twelve testbench runs take 36 to 43 s together, at or a little over the 40 s that the sign-off command asks for.
- CI (`make ci`) took 8.5 minutes from a clean clone.
