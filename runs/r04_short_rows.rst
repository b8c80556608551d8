r04: short rows, hold repair after routing, and the whole sign-off again
=========================================================================

Whole sign-off from a clean clone of commit d079af9 with ``make signoff RECORD=--record``, which builds the layout to GDS,
runs the sign-off command with ``--record``, the hand-off views and their checks, the clock report, the routed stage report and
the own checks. 29 minutes in all. The RTL is the frozen RTL with the short-row change of review case R2-3.

Changes since r03
-----------------

**Short rows (R2-3).** A lost beat at full rate used to drop the next row, because the input unit padded the short row in the
cycle the next row start needed. A row start now ends a short row at once and is accepted in the same cycle. Every line buffer
keeps the lengths of its rows, columns past a row's end count as outside it, the last result beat of a row carries a flag to the
labeling unit, and thresholds travel with each result row. The review of the changed plan found six cases (R3-1 to R3-6 in the
design review), all but the latency at a frame's end fixed before the RTL was written; the ``short_rows`` run covers each.
The RTL grew by 831 cells, within the frozen outline.

**Hold after routing.** At r03 the flow's repair aimed at 0.1 ns and sign-off read +0.037 ns on SRAM data inputs. The flow
priced vias at the platform's 2 ohm instead of the technology LEF's 20 ohm, and timed the fast corner at nominal capacitance
while sign-off takes 0.88 of it; together these cost 0.025 ns after the 0.04 ns that routing took from the estimate. The flow now
extracts with the LEF's cut resistances and a SPEF for each corner (capacitance 1.12 and 0.88 of nominal), and a new stage repairs
hold on the routed layout with a margin of 0.05 ns while holding setup, places the new cells alone, and routes them incrementally.

**Outline.** The floorplan derived the core from each synthesis, so the larger RTL first came out 2.787 mm2 against the locked
goal of 2.744 mm2. The core is now fixed at the frozen 2001.60 x 1334.34 um.

**Port buffer.** The first routed run failed ``electrical``: repair after the tree had left ``ring_rst_n`` driving its reset
synchronizer without a buffer. Every port now keeps one buffer, marked to stay, from the clock tree stage on.

.. code-block:: text

    FAIL  electrical   18 of 19 items passed
      port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
    FAIL  goals        1 of 2 items passed
      die_area_um2: 2.7869e+06 (at most 2.744e+06)

Sign-off
--------

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS fbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup paths at the slow corner, ``func`` (slack in ns):

.. code-block:: text

    +0.998  u_label.merge_label[1]$_DFF_P_                -> u_label.u_table.pending_close[150]$_DFF_PP0_
    +1.019  u_label.merge_label[1]$_DFF_P_                -> u_label.u_table.pending_close[134]$_DFF_PP0_
    +1.096  u_label.u_table.free_label[2]$_DFF_PP0_       -> u_label.u_table.free_label[1]$_DFF_PP0_
    +1.106  u_decomp1.s1_b2[2]$_DFF_P_                    -> u_decomp1.s2_code_full$_DFF_P_
    +1.151  u_label.merge_label[1]$_DFF_P_                -> u_label.u_table.pending_close[166]$_DFF_PP0_

Worst hold paths at the fast corner, ``func`` and ``shift`` (slack in ns):

.. code-block:: text

    +0.085  u_coreg.align1_lo[20]                  -> M0 A_DIN[20]
    +0.087  u_label.result_valid                   -> M3 A_MEN
    +0.088  u_label.result_valid                   -> M3 A_WEN
    +0.095  u_decomp0.u_divider.s7_valid           -> M2 read enable
    +0.096  u_coreg.next_column[7]                 -> M0 read address
    (the same five paths in shift, within 0.001 ns)

Before, at r03 (sign-off, fast corner, both modes alike):

.. code-block:: text

    +0.037  u_label.result_label[3]                -> M3 A_DIN[3]
    +0.049  u_label.result_label[3]                -> M3 A_DIN[11]
    +0.050  u_background.align1_codes[4]           -> M1 A_DIN[4]
    +0.063  u_background.align1_codes[16]          -> M2 A_DIN[16]
    +0.071  u_background.align1_column[0]          -> M2 A_ADDR[0]

The hold stage's margin is 0.05 ns over the constraints, and sign-off reads +0.085 ns, so every path keeps the margin that
the flow settings state. The SRAM inputs remain the closest paths, with scan hops on ``ring_clk`` next at +0.128 ns.
The reset recovery paths (group ``asynchronous``) lie at +3.49 ns (setup) and +0.31 ns (removal).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (4c6cae9)
     - r04 (d079af9)
   * - setup slack, slow corner (``func``, ``shift``)
     - +0.596, +7.31 ns
     - +0.998, +7.66 ns
   * - hold slack, fast corner
     - +0.037 ns
     - +0.085 ns
   * - worst hold path
     - ``u_label.result_label[3]`` to M3 A_DIN[3]
     - ``u_coreg.align1_lo[20]`` to M0 A_DIN[20]
   * - cells at synthesis, registers
     - 41,525, 8,439
     - 42,356, 8,746
   * - utilization at placement start
     - 56.0%
     - 56.8% (fixed outline)
   * - placed cells, utilization after the flow
     - 50,520, 59.1%
     - 52,260, 60.1%
   * - die
     - 2021.76 x 1357.02 um
     - 2021.76 x 1357.02 um (2.744 mm2)
   * - hold cells added after routing
     - none
     - 283 (the hold stage: 51,977 to 52,260 cells)
   * - decomposition stage spread, routed
     - 0.36 ns
     - 0.21 ns
   * - clock skew, port skew, clock-pin slew
     - 0.217 ns, 0.087 ns, 69 ps
     - 0.211 ns, 0.115 ns, 63 ps
   * - power (workload run)
     - 51.0 mW
     - 53.6 mW, 15.7 mW of it in the SRAMs
   * - static IR drop
     - 0.10%
     - 0.05% (0.58 mV)
   * - coverage
     - 99.8% lines, 99.0% branches
     - 100% lines, 99.7% branches
   * - mutants (all, control)
     - 28 of 30, 19 of 20
     - 96.7%, 95% (two survivors, listed in the test notes)
   * - bench (sign-off's build, 12 runs)
     - 36 to 43 s
     - 35 s

Own checks
----------

Clock insertion delay and skew on the routed, extracted layout (``make clock-report``, slow corner, ns):

.. code-block:: text

    clock     sinks       count     min    mean     max  spread
    clk       registers    8258   1.575   1.840   1.939   0.365
    clk       macros         10   1.575   1.647   1.696   0.121
    ring_clk  registers     498   1.215   1.239   1.285   0.070

Decomposition stages after placement, with estimated wires (``make stage-slack`` in CI, commit dd8dee7, same design):
worst slacks 0.626 to 1.051 ns, spread 0.426 ns; utilization at placement start 56.8%, 58.5% after placement repair.

Decomposition stages on the routed layout with the slow-corner SPEF, 5% derate and the setup uncertainty
(``make stage-slack-final``):

.. code-block:: text

    stage  registers worst slack (ns)
    s1_          340            1.114
    s2_          120            1.015
    s3_          124            1.109
    s4_          128            1.222
    s5_          132            1.192
    s6_          162            1.166
    s7_           35            1.200
    spread                      0.207 (limit 1.5)

- Scan shift through all nine chains on the final netlist: ``SCAN PASS: 9 chains`` (8 of 1,031 flops on ``clk``, one of 498
  on ``ring_clk``); the cut chain and the tied scan enable were refused.
- Four-state reset run: ``XCHECK PASS``; the run with ``blob_ready`` unknown was refused.
- TopMetal2: no shapes, ``TM2.bR violations: 0``; the drawn bad case gave 1.
- View checks (``make view-checks``): abstract pins and sides, Liberty against the block's timing (worst 4.0 ps slow,
  2.4 ps fast, limit 10 ps), netlist and both SPEFs against the database, SDC views against the committed constraints;
  each bad case was refused.
- Register duplication: no register met the criterion (``runs/duplication.rst``).

Not run in this record
----------------------

- The kit's extra DRC rules: run on this layout separately (``make drc-extra``), see the release record.
