Integration notes
=================

These notes are for the chip team that places ``fbd`` in the inspection chip.
The behaviour at the ports is in the interface note, and the architecture in the specification.

Block views
-----------

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Notes
   * - GDS
     - ``make gds``
     - no TopMetal2 shapes
   * - LEF abstract
     - ``make views``
     - supply pins on TopMetal1, signal pins on Metal2 and Metal3
   * - Liberty, slow and fast
     - ``make views``
     - each corner written in a session of its own
   * - netlist, SPEF, SDC per mode
     - ``make views``
     - ``constraints/fbd.sdc`` (``func``), ``constraints/fbd_shift.sdc`` (``shift``)

Placement in the chip
---------------------

- Inputs ``hi_*`` and ``lo_*`` are on the west edge, next to the link receiver.
- Results ``px_*`` and records ``blob_*`` are on the east edge, toward the frame packer.
- The ring, scan and test pins are on the south edge west of the second row buffer, and ``clk`` and ``rst_n`` enter on
  the south edge in the channel between the two southern macros.
- The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps. TopMetal2 is left to the chip, which
  joins the block's TopMetal1 supply pins from above. Keep 5 um between TopMetal2 lines where one is wider than 5 um and
  they run side by side for over 50 um (the kit's TM2.bR).

Timing budgets
--------------

The block meets these budgets, counted from the mean clock arrival at its registers. The chip must deliver inputs and
take outputs within them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``hi_*``, ``lo_*``
     - ``clk``
     - 3.5 ns input delay, driver ``sg13g2_buf_4``
   * - ``px_*``
     - ``clk``
     - 4.3 ns output delay, 30 fF
   * - ``blob_*`` (``blob_ready`` too)
     - ``clk``
     - 3.9 ns, 30 fF
   * - ``ring_*``
     - ``ring_clk``
     - 16 ns
   * - ``scan_*``
     - both
     - 25% of the period

Minimum delays are 0 ns, so the block holds its own hold margins.

Clocks, resets and modes
------------------------

- ``clk`` runs at 115 MHz and ``ring_clk`` at 25 MHz, asynchronous to each other. Both must run while the block is used.
- ``rst_n`` and ``ring_rst_n`` may be asserted at any time; the interface note gives their minimum low times. The core
  needs a configuration set after every core reset, which the ring side sends by itself.
- In functional mode ``scan_en`` and ``test_mode`` must be held low. In scan shift both are high, both resets are held
  inactive, and both clocks run at 25 MHz. Chains 0 to 7 shift on ``clk`` and chain 8 on ``ring_clk``.

Power
-----

The static IR-drop limit of 3% per rail applies to the block and the chip's grid together, so the chip's share must be
agreed with the block's measured drop, which the run records give once the block is routed.
