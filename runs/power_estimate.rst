Power estimate: calibration on the released layout
==================================================

``make power-estimate`` runs the workload case of the testbench on a stage's netlist, dumps the activity of the design
under test, and prices it at the typical corner with the stage's parasitics (placement estimates for ``place`` and
``cts``, the final SPEF for ``final``). We ran it at commit 6d6e7fc on the place, clock tree and final stages of the
release build. The final layout is the one whose sign-off power check gave the recorded 53.558 mW (its DEF has sha256
75589bdc...). Every run passed the bench and annotated every pin from the dump.

Calibration
-----------

The sign-off's power check also runs the workload on the final netlist and prices it at the typical corner. We
compared the final stage's report with its figures class by class and instance by instance. The instance names of
both lists are the same 132,808.

.. list-table::
   :header-rows: 1

   * - Class
     - Estimate (mW)
     - Sign-off (mW)
     - Difference
   * - total
     - 44.049
     - 53.558
     - -17.8%
   * - clock network (buffers and clock gates)
     - 12.032
     - 11.893
     - +1.2%
   * - registers
     - 13.535
     - 23.195
     - -41.6%
   * - logic
     - 2.797
     - 2.786
     - +0.4%
   * - SRAMs
     - 15.686
     - 15.684
     - +0.0%

Only the registers differ by more than 5%, and only in internal power. Their switching power agrees within 0.01 mW,
and 3,815 of the 8,746 registers, those whose clock never toggles, agree exactly. For the others the difference is
10.8 fJ per clock edge times the share of time in which one of the flop's state conditions holds, plus about 20 fJ per
edge on D, with a residual of 0.008 uW per flop. That is the energy of one internal power group of the flop's CLK and D
pins. A quiet ungated flop takes 10.6 fJ per clock edge in the estimate and 21.5 fJ in the sign-off.

The kit's scan flops give CLK seven groups with a state condition and one without, whose tables repeat those of the
conditional ones, and D one of each. The layout tool counts the group without a condition only for the time in which no other
group holds. The sign-off adds it to the group that holds, as OpenSTA does. To rule out the activity, we ran OpenSTA
3.1.0 by hand on the same netlist, SPEF, constraints and dump:

.. code-block:: text

    Sequential           2.2438e-02 7.1706e-04 5.9111e-06 2.3161e-02  43.1%
    Combinational        9.6419e-04 1.8465e-03 4.7522e-06 2.8154e-03   5.2%
    Clock                6.0978e-03 5.9329e-03 1.1120e-06 1.2032e-02  22.4%
    Macro                1.5674e-02 0.0000e+00 1.2756e-06 1.5676e-02  29.2%
    Total                4.5174e-02 8.4960e-03 1.3051e-05 5.3683e-02 100.0%

That is within 0.3% of the sign-off in total and for the registers, and its clock group equals the estimate's clock
network. The difference is therefore the layout tool's reading of the Liberty, not a fault of the estimate, and it was
left as it is. The clock network differs by 1.2%, which we take to be the extraction, since the sign-off extracts the
layout itself.

What this means for the estimate:

- Clock network, logic and SRAMs can be compared with the sign-off directly.
- Registers read about 0.58 of the sign-off, so the total reads about 9.5 mW low on this design.
- A clock edge at a register costs a half to two thirds as much here as in the sign-off, depending on how often its
  state conditions hold. An idea that stops clocks to registers (more gating, fewer ungated registers) therefore
  saves 1.5 to 2 times as much register power in the sign-off as the estimate shows. Clock buffers and gates are
  priced alike in both.

Stages
------

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - place
     - cts
     - final
   * - total
     - 33.767
     - 44.489
     - 44.049
   * - clock network
     - 1.652
     - 12.331
     - 12.032
   * - buffers above the clock gates
     - 0
     - 6.510
     - 6.395
   * - clock gates
     - 1.652
     - 0.690
     - 0.690
   * - buffers below the clock gates
     - 0
     - 5.131
     - 4.947
   * - registers
     - 13.745
     - 13.624
     - 13.535
   * - logic
     - 2.679
     - 2.843
     - 2.797
   * - SRAMs
     - 15.691
     - 15.691
     - 15.686

After the clock tree the estimate is 1.0% above the final layout in total and 2.5% above it for the tree, because the
placement estimate of the clock wires is slightly pessimistic.

The placed stage has no tree. Every clock gate drives its registers directly, so the gates carry the switching of the
gated clock nets (1.05 mW). The nets from the clock ports to the ungated registers and the gates are driven by the
ports, and the switching of a port is not priced. The clock network therefore reads 1.65 mW at placement against
12.03 mW on the final layout, and placed figures are compared with each other, not with the later stages.

Registers by unit are the same in every stage within 0.1 mW. On the final layout:

.. code-block:: text

    registers by unit     gated   ungated   gated mW ungated mW   total mW
    u_background          1017        48      2.961      0.134      3.095
    u_coreg                577        47      1.772      0.139      1.910
    u_decomp0              507        14      1.555      0.035      1.590
    u_decomp1              507        13      1.553      0.033      1.586
    u_label               2430      1901      0.103      4.776      4.879
    all                   6570      2176      7.987      5.548     13.535

The 1,901 ungated registers of ``u_label`` take 4.8 mW here, the largest share of register power. Per unit the
sign-off reads 1.5 to 2 times the estimate: 1.95 times for ``u_label`` (9.53 mW), whose clocked registers are mostly
ungated, and 1.53 to 1.63 times for ``u_background``, ``u_coreg`` and the two ``u_decomp`` units, whose registers are
gated and toggle often.

Run times
---------

On 4 threads, with other work on the machine (load about 9 on 15 cores):

.. list-table::
   :header-rows: 1

   * - Step
     - place
     - cts
     - final
   * - netlist from the database
     - none (written by the stage)
     - 0.2 s
     - none (written by the stage)
   * - workload run with the dump
     - 30 s
     - 42 s
     - 31 s
   * - report
     - 39 s
     - 57 s
     - 61 s
   * - ``make power-estimate`` in all
     - 69 s
     - 100 s
     - 93 s

The dump is about 470 MB on the final netlist, which make deletes after the report. ``make power-estimate-bad`` took
33 s. In it, a netlist with ``px_tvalid`` cut from its port buffer fails the bench (27 mismatches) and leaves no dump,
and a dump of the design's ports alone (0.00% of the pins), a dump without the design's scope and a missing dump are
refused.

Not checked
-----------

- The whole CI target was not run with the bad cases added. They ran alone, on the placed stage.
- The per-flop cause of the register difference is inferred from the figures of 8,746 flops and a run of OpenSTA, not
  read from the layout tool's source.
- Glitches are not counted, as in the sign-off, because the run has no delays.
