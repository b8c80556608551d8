# Portico-FBD

Portico-FBD is the foreign-body detection unit of a dual-energy X-ray inspection chip.
It aligns high- and low-energy rows of 1,024 pixels, decomposes every pixel pair into a thickness code and an effective
atomic number (Zeff) code, compares Zeff with its 3 x 5 median background, flags the outliers and labels the flagged
pixels into blobs in a single pass. It is one flat block, `fbd`, on IHP SG13G2 at 115 MHz, with five two-port SRAMs.

![Placed layout](runs/pictures/r01_placed.png)

**Status: not signed off.** The design has been taken through global placement. Routing, the clock tree and a whole
sign-off run are still open (see Open work).

## Targets and measured results

Figures come from run r01 at commit ed072bc ([runs/README.rst](runs/README.rst)) unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 8.70 ns | WNS +0.49 ns after placement, ideal clocks | r01 |
| Hold, fast corner | 0.05 ns uncertainty | not measured (no clock tree yet) | |
| Throughput | one row per 512 cycles | 512 cycles (`FIGURE row_cycles`) | testbench `workload` |
| Decomposition latency | at most 10 cycles | 7 cycles | specification, testbench |
| Pixel-to-flag latency | one row plus a fixed constant | one row plus 5 beats plus 19 cycles, checked on every beat | testbench |
| Decomposition stage balance | within 1.5 ns | 0.53 ns spread after placement | r01 |
| Outline | about 1.5:1 at 56% | 2001.6 x 1334.3 um core, 1.50:1, 56.0% | r01 |
| Cells | 31,000 estimated, 62,000 ceiling | 41,530 at synthesis (8,439 registers) | r01 |
| Static IR drop | 3% per rail | not measured | |
| Ring clock, scan shift | 25 MHz | constrained; not yet timed after routing | |

## Use

The test command, which CI runs:

```sh
make ci
```

It runs the sign-off command's lock, design, testbench and mutant checks on the RTL, the flow through global placement
with its own checks (floorplan targets, decomposition stage slack, equivalence of the placed netlist with the RTL), and
the sign-off command's early check of the constraints on the placed layout.

Other targets: `make synth`, `make place`, `make stitch`, `make check-floorplan`, `make stage-slack`.

## Tools

- `signoff` (the machine's sign-off command), configured in `signoff/fbd.toml` with the locked limits `signoff/fbd.limits.toml`.
- Synthesis, layout, four-state simulation and equivalence tools: see [tools/README.rst](tools/README.rst).
- OpenROAD for pictures, Verilator, Python 3 and KLayout.
- The IHP SG13G2 kit in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/`, `model/` | testbench, generated cases, reference model and case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `tools/` | layout stages, Python and Tcl helpers, tool-specific files |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and pictures |
| `signoff/` | sign-off configuration, locked limits, open items |

## Open work

- Clock tree, routing, GDS, hand-off views and a whole sign-off run.
- Case R2-3 of the design review: one lost input beat at full rate drops the next row. It is specified and tested as it
  stands, and its fix is an architecture change.
