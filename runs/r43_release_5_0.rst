r42 and r43: the hand-off level, and release 5.0
================================================

Run r42 built ``fbd_handoff`` at commit 4204629 (``make HANDOFF=1 signoff-grade``, then again with
``RECORD=--record`` at the same commit) and recorded its figures in ``runs/signoff.csv`` (commit 1381772). Its final
DEF is ``eb3eed9a83872811`` (first 16 digits of the SHA-256), the same as the seed 3 trial of run r41. The kit's extra
DRC rules passed on its GDS (``make drc-extra HANDOFF=1``, 3,457 s)::

    PASS  drc          3 of 3 items passed, 3457 s
    SIGNOFF PASS fbd_handoff: 30 passed; not applicable: frozen, rebuilt, levels, record

Run r43 is the release run of 5.0, ``make -j2 signoff CORES=6 RELEASE=--release`` from a clean clone of commit
1381772 beside the lock, with an empty HOME, in 130 minutes. It gave SIGNOFF PASS at all seven levels under the release
bars, with the lock compared at each, and every view check and own check passed, among them the hand-off level's pins
against ``fbd_eco``'s final DEF (``pins-handoff``). The six released levels were laid out again by the changed shared
scripts (the power grid stage, the checks and the Makefile) and came to release 4.0's final DEFs. That comparison came
with the release run, after the hand-off level had been laid out, not before it.

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF (r43)
     - Reference
   * - ``fbd``
     - 85c7448a50326eea
     - r39, equal
   * - ``fbd_130``
     - 3fc1267a362aad86
     - r39, equal
   * - ``fbd_eco``
     - 9942a5ad50f47d57
     - r39, equal
   * - ``fbd_130_eco``
     - eb411ef50a691efd
     - r39, equal
   * - ``fbd_compact``
     - 33f9937409610da4
     - r39, equal
   * - ``fbd_2048``
     - 50bacf56433fbf0b
     - r39, equal
   * - ``fbd_handoff``
     - eb3eed9a83872811
     - r42, equal

::

    SIGNOFF PASS fbd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_130_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS fbd_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_2048: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fbd_handoff: 31 passed; not applicable: frozen, rebuilt, levels
    pin check: passed on build/fbd_handoff/final/fbd.def
    largest share of other cells moved 4.8% (cts), limit 5.0%
    tightest global-route area: 88%, limit 95%

Since the hand-off level's final DEF equals r42's, the kit's extra DRC rules of r42 hold for r43's GDS. The figures
below are r42's, which r43 reproduced.

``fbd_eco`` against ``fbd_handoff``
-----------------------------------

The ``fbd_eco`` figures are those of its final layout as release 4.0 rebuilt it (run r39, final DEF equal to r15's),
and the moves after the tree those of its base ``fbd``, since the ECO moves no base cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbd_eco``
     - ``fbd_handoff`` (r42)
   * - macro places
     - plan A: M0, M1, M3 north; M2, M4 south, flush east
     - the same, at the same coordinates
   * - utilization, placement start and final
     - 56.8%, 60.2%
     - 56.9%, 60.9%
   * - routed wire, Metal2 / Metal3 / Metal4 / Metal5
     - 3,177 mm (base): 608 / 1,080 / 835 / 655 mm
     - 3,003 mm: 623 / 1,051 / 747 / 583 mm
   * - first global route
     - 2,600 tracks on 1,547 gcell edges, 260 short (base)
     - 331 tracks on 265 gcell edges, 14 short
   * - tightest area after the router's iterations
     - 104%, 0.1% of the die over 100% (302, 749 um)
     - 88%, none over 100% (1195, 677 um)
   * - setup slack, slow corner; TNS
     - +0.713 ns; 0
     - +0.929 ns; 0
   * - worst setup path
     - ``u_label.u_label_ram.read_data[9]`` to ``u_label.looked_forward[1]``
     - ``u_label.u_scan.record_busy`` to the enable of ``u_label.u_scan.u_last_gate``
   * - hold slack, fast corner; TNS
     - +0.088 ns; 0
     - +0.092 ns; 0
   * - worst hold path
     - ``u_coreg.next_column[3]`` to M0's ``B_ADDR[3]``
     - ``u_coreg.next_column[6]`` to M0's ``B_ADDR[6]``
   * - SRAM read-path slack, slow corner
     - +1.151 (M1) to +2.341 ns (M4)
     - +1.141 (M1) to +2.495 ns (M4)
   * - B_CLK lead on the earliest capture register; on their mean
     - +0.097 to +0.193 ns; +0.129 to +0.212 ns
     - +0.018 (M0) to +0.074 ns; +0.028 to +0.090 ns
   * - ``clk`` insertion at the registers, slow corner: mean, spread
     - 1.851 ns, 0.321 ns
     - 1.905 ns, 0.217 ns
   * - SRAM clock pins against the register mean
     - -0.170 ns
     - -0.047 ns
   * - clock skew at the ports, slow corner (sign-off); clock slew, typical
     - 0.100 ns; 101.9 ps
     - 0.103 ns; 56.5 ps
   * - tree of ``clk`` above the gates
     - 415: buf_16 30, buf_8 129, buf_4 25, buf_2 231
     - 360: buf_8 109, buf_4 79, buf_2 172
   * - tree of ``clk`` below the gates
     - 2,217: buf_16 112, buf_8 238, buf_4 307, buf_2 1,560
     - 2,827: buf_8 546, buf_4 361, buf_2 1,920
   * - moves after the tree: clock sinks, tree cells, other cells (largest stage)
     - 856 sinks (up to 26.4 um), 160 tree cells, 6.5% (tree stage)
     - none, none, 4.8% (tree stage)
   * - power, workload run: registers, clock network, SRAMs, logic, total
     - 15.81, 10.35, 13.76, 2.80, 42.73 mW
     - 15.75, 9.20, 13.76, 2.83, 41.54 mW
   * - clock network: above the gates, gates, below the gates (``clk``)
     - 4.42, 0.85, 5.04 mW
     - 3.62, 0.81, 4.72 mW
   * - SRAMs: M1, M2, M0, M3, M4
     - 4.23, 4.23, 3.82, 1.48, 0.00 mW
     - 4.23, 4.23, 3.82, 1.48, 0.00 mW
   * - static IR drop, sign-off (typical): VDD, VSS, worst nodes
     - 0.125% at (28.4, 665.6 um), west strip; 0.040% at (678.7, 843.2 um)
     - 0.030% at (1757.8, 914.3 um); 0.026% at (258.7, 895.6 um)
   * - static IR drop, own check (slow): VDD, VSS, worst nodes
     - 0.045% at (18.3, 817.0 um), west strip; 0.045% at (511.9, 630.9 um)
     - 0.043% at (966.2, 793.3 um); 0.034% at (338.4, 888.6 um)
   * - cells, final: function, spare, tree, repair
     - 40,373, 0, 2,832, 8,340 (51,545)
     - 40,464, 572, 3,387, 8,717 (53,140)
   * - pins moved against ``fbd_eco``
     - -
     - ``clk`` and ``rst_n``, 0.48 um each; supply straps on the gcell rule
   * - spare cells: reach, room
     - none
     - 572 in 52 groups, farthest cell 208 um from a spare flop; density within 20 um of a group median 70.8%, at
       most 85.6%
   * - decomposition stage spread, routed
     - 0.19 ns
     - 0.165 ns
   * - scan chains
     - 8 on ``clk`` (chain 6 1,064 flops after the ECO), 1 on ``ring_clk``
     - 8 of 1,039 or 1,040 flops on ``clk``, 498 on ``ring_clk``

The first global route of ``fbd_eco``'s base overflowed 2,600 tracks where the new layout overflows 331, on the same
macro places. The straps on gcell boundaries account for most of it (run r41: 1,973 against 341 tracks on the same
seed), and routability-driven placement and the pin-edge bands of blocked rows for the rest. The tightest area falls
from 104% to 88%, which leaves a metal-only ECO 7 points below the 95% margin.

Neither IR figure's worst node lies ahead of a net's first strap any more. The sign-off's VDD node moves from the west
strip (28.4 um, ahead of VDD's first strap at 67.88 um) into the core, and the own check's from 18.3 um to 966 um. The
sign-off's VDD figure falls from 0.125% to 0.030%. Both figures stay far inside the 3% limit.

Power
-----

The level comes to 41.54 mW against the locked 42.5 mW and the release's 42.0 mW target
(``runs/power_r42_handoff.rst``). Against ``fbd_eco``'s 42.73 mW, the clock network gives 1.15 mW: the tree above the
gates takes 3.62 mW instead of 4.42 mW with 55 fewer buffers and no buf_16, the buffers below the gates 4.72 mW
instead of 5.04 mW with more but smaller buffers. Registers, SRAMs and logic stay within 0.06 mW. The SRAMs' 13.76 mW
and the registers' 15.75 mW are fixed by the function and the activity, so the tree was the only lever at this RTL.

The budget before the runs was ``fbd_eco``'s 42.73 mW less the 0.76 mW that the compact level's tree saved, 41.97 mW.
The placement decides most of the rest: over seeds 1 to 4 the tree above the gates took 3.62 to 4.31 mW and the
sign-off read 41.54 to 42.23 mW (run r41), since the clock gates, which the trunk must reach, lie where the placer puts
their registers. The levers left are the tree's slew aim at the registers (56.5 ps at the typical corner against the
150 ps allowed) and the clock gates' places, neither tried in this release.
