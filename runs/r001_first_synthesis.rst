r001: first synthesis
=====================

The whole RTL was synthesized at the slow corner against the ``func`` constraints, with every register kept by name and polarity. The count is about half the plan's estimate of 32,000 cells. The controller and the SRAM wrappers came in far below their estimates (1,279 + 1,711 cells against 7,000 for ``ra_ctrl``, 2,265 against 4,800 for the wrappers).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``interleaver``
     - 3,975
     - 3,500
   * - ``rs_encoder``
     - 2,991
     - 3,000
   * - ``ra_ctrl`` with ``ra_table`` and ``ra_derive``
     - 2,990
     - 7,000
   * - SRAM wrappers (ten)
     - 2,265
     - 4,800
   * - ``tone_mapper``
     - 1,525
     - 3,500
   * - ``framer``
     - 1,123
     - 2,500
   * - ``mbist_ctrl`` and engines
     - 1,030 (five engines)
     - 4,500
   * - ``ingress_fifo``
     - 810
     - 700
   * - ``jtag_tap``
     - 237
     - 500
   * - ``spi_slave``
     - 173
     - 600
   * - ``dsp_if``, ``slot_timer``, ``host_if``
     - 177
     - 1,400
   * - core glue, synchronizers, clock gates
     - 306
     -
   * - total, pads and macros included
     - 17,716
     - about 32,000

An engine costs about 190 cells, so ``MBIST_ENGINES`` moves the count by under 1,000 cells over its whole range of 2 to 5. Five engines come nearest the planned size: 17,449 cells with three, 17,716 with five. The count stays about 14,000 cells short of the estimate, and nothing was added to reach it.

Five engines test the ten macros in 20,487 cycles, against 25,608 with three. Four 1024 x 64 macros run at once at the start of a test, against three with three engines, so the MBIST workload's power and static drop are expected to be higher; they are judged on the final netlist.
