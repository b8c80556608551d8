r13: first sign-off of the ECO levels
=====================================

The first ECO runs of both grades, on working builds of commits f12300b to ce544fc (patch with 30 registers), each
started from the release 2.0 database of its grade (run r12's build of 2cc5e4c). The change list found 30 new
registers and two changed endpoints, the M3 macro's ``A_MEN`` and ``A_WEN``, and copied 41 gates reading 31 base nets.
The ECO stage itself took about 10 s, the repair 11 s. Nothing here was signed off. The runs decided five fixes to the
ECO stage and the configuration.

Checks of the 130 MHz ECO level
-------------------------------

A run of ``frozen``, ``parasitics`` and ``electrical`` on the first routed ECO layout::

    ERROR frozen       0 of 1 items passed
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 82 of 52426 loaded nets have no or partial parasitics (unrouted or open?): scan_en,
            clknet_leaf_0__00356_, clknet_leaf_269_clk, clknet_leaf_271_clk, clknet_leaf_272_clk and 77 more
    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 36 pins over; worst u_label.looked_read$_DFF_P_/SCE 2.683 ns (at most 2.507)
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_label.north_present[0]$_DFF_P_/Q 9 (at most 8)

- The [frozen] start named the base's layout database, whose schema the sign-off cannot read. It now names the
  base's final DEF.
- The 82 nets were every net that reached a new register. The new registers were created with plain brackets in
  their names, and the DEF's components then did not match their pins in the sign-off's extraction, while the layout
  database writes the base's registers with escaped brackets. The change list now escapes them. A first guess, that
  taking the wires of changed nets off before the incremental route left them partly routed, was not the cause, but
  the stage now leaves that to the incremental route, which takes off only the changed parts.
- The scan enable tree's nets run close to the library's slew limit, and the new registers were hung on them. They
  now take their scan enable from buffers of their own, eight registers a buffer.
- The fanout of 9 came from the scan chain's link on a register output that already drove 8 gates. Base nets now take
  a new load only where a buffer of their tree has room under the fanout limit, with a new buffer where none has, and
  the repair of the new cells runs ``repair_design`` on the new nets.

With these fixes ``frozen`` passed except for one item, ``frozen.except names that match no change: FILLER_*``. The
frozen check does not count fill, so that entry was removed, and ``parasitics`` and ``electrical`` passed.

Whole sign-off of both ECO levels
---------------------------------

Both levels then passed 30 checks each, with ``record`` left for a recording run and one failure::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 217.56 ps (at most 150), u_label.current_raw[7]$_DFF_P_/CLK; 23 of 8816 pins over   (130 MHz)
            fail slew/func/typ_1p20V_25C: 162.57 ps (at most 150), u_label.current_raw[3]$_DFF_P_/CLK; 8 of 8816 pins over    (115 MHz)

Each new register had joined the nearest clock leaf with room to its first place, which the ECO's logic had pulled
toward M3. The registers of the window gate's leaves, ``current_raw``, ended 326 to 465 um from their leaf's driver.
Each register is now placed beside the driver of its leaf before the other new cells find their places. On the 130 MHz
level of run r14 the largest distance is 117 um (``north_raw[4]``, where no site was free nearer), and the window
gate's registers lie 28 um or less from their leaf's driver.

The same run measured the goals that the ECO is for: 47.988 mW at 130 MHz (goal 49.4) and 42.793 mW at 115 MHz (goal
44.0), with setup slack +0.168 and +0.717 ns and hold slack +0.067 and +0.088 ns. Mutants and coverage passed on the
patched RTL with the base's two survivors, and the two planted faults failed their runs.

Review
------

The fresh review of the change (design review R6-1 to R6-14) found three more items, fixed before run r14: the
read-made register's reset had no test (new case ``reset_word0`` and fault ``skip_reset``), two registers of the patch
were redundant (28 registers now), and the repair, with only base cells kept, had put hold buffers in front of base
pins. Base nets are now kept too, and both ECO scripts fail when a base pin ends on another net than planned. With base
nets left open the repair stopped on that check::

    Error: eco_repair_bad.tcl, 94 eco repair: the repair moved base pins to other nets: {u_background.u_line1_ram.u_macro/A_DIN[12]} ...

Scan enable again
-----------------

The first recording run of the 130 MHz level, at commit 1ddbc35, failed ``electrical`` once more::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 9 pins over; worst eco_scan_enable_0/A 2.705 ns (at most 2.507), eco_scan_enable_1/A 2.699 ns (at most 2.507)

The scan enable tree is built from buffers and inverter pairs, and the search for a base net's repeats followed
buffers alone, so it found only the tree's top nets, and the new scan-enable buffers hung on a net that spans the die.
It now follows inverter pairs too and takes the nearest net of the same polarity. Both levels then passed
``frozen``, ``parasitics``, ``electrical`` and ``clocks`` (commit f8d52cd), and run r14 recorded them.

Not run here: the kit's extra DRC rules, the hand-off views and the own checks of the ECO levels.
