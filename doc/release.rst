Portico-FBD release 1.0
=======================

Release 1.0 hands over ``fbd``, the foreign-body detection block of the inspection chip, on IHP SG13G2 at 115 MHz: co-registration,
decomposition into thickness and Zeff codes, the 3 x 5 median background, detection and single-pass labeling, with five two-port
SRAMs. The figures below come from run r05, ``make signoff RELEASE=--release`` from a clean checkout of commit d4479f5, and equal
those of run r04 at commit d079af9; the run records in ``runs/`` give the reports behind them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Release 1.0
   * - core clock, slow corner
     - 8.70 ns
     - setup slack +0.998 ns
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.085 ns
   * - scan shift and ring clock
     - 25 MHz
     - setup slack +7.66 ns in ``shift``
   * - throughput
     - one row per 512 cycles
     - 512 cycles
   * - decomposition stage balance
     - within 1.5 ns
     - 0.21 ns, routed
   * - outline
     - 1.5:1 at 56%, fixed at RTL freeze
     - die 2021.76 x 1357.02 um (2.744 mm2), 56.8% at placement start
   * - static IR drop
     - 3% per rail
     - 0.05%
   * - cells
     - 31,000 estimated, 62,000 ceiling
     - 42,356 at synthesis, 52,260 placed
   * - power, workload run
     -
     - 53.6 mW

The whole sign-off gave SIGNOFF PASS in run r04 and again in the release run r05 with the release bars, with nothing on the
pending list. The kit's extra DRC rules, which the whole run leaves out at this size, ran once on the same layout and found
no marker (862 rules, 62 minutes).

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/fbd/views/``, and ``make view-checks`` checks each against
what it stands for. The integration notes list how each is made and checked.

- GDS (``make gds``), LEF abstract, Liberty at the slow and the fast corner
- final netlist, SPEF for the slow and the fast corner
- SDC for ``func`` and ``shift``

Open items and known limits
---------------------------

- After a short row that ends in a gap, and at the end of a frame, the last results of the row before it leave only at
  the next row start (design review case R3-6); the interface states the rule.
- A result row of fewer than 8 beats is not connected to the next for labeling, so a blob that crosses such a row gives two
  records. Judging near short rows has no time bound.
- The crossing bounds are stated at the nominal clock periods, with formulas for other periods.
- The corner SPEFs and the timing views rest on the kit's nominal extraction rules scaled by the sign-off command's corner
  factors, and the fast SRAM views are characterized at -55 C against -40 C for the cells. These figures are estimates.
- Two mutants survive; each is shown unobservable under the interface in the test notes.
