r013: where the full-load power of release 1.0 goes
====================================================

The functional power run of release 1.0 (r012, commit 682fa18: ``+test=workload``, mode ``func``, typical corner, the three full-load symbols from 349,854 ns to 965,893 ns) gave 39.87 mW. ``make power_breakdown POWER_RUN=...`` (``scripts/power_breakdown.py``) split that run's per-instance power by class and by unit. A register's clock-pin part is its Liberty clock-pin energy at the pin's slew in the run's parasitics, times the pin's toggle rate. The enable duty comes from the same workload window in the RTL, from line coverage counted only inside it (``scripts/enable_duty.py``), and for the memory wrappers, which had no enables, from the duty of their request and read registers in the power run's activity.

.. list-table::
   :header-rows: 1

   * - class
     - mW
     - share
   * - output pads, 10 pF board load
     - 11.93
     - 29.9%
   * - output pads, inside the 30 mA drivers
     - 5.41
     - 13.6%
   * - register clock pins
     - 7.77
     - 19.5%
   * - register data and internal logic
     - 6.95
     - 17.4%
   * - clock buffers and inverters
     - 5.59
     - 14.0%
   * - other logic, hold and repair buffers
     - 1.01
     - 2.5%
   * - SRAMs
     - 1.16
     - 2.9%
   * - clock gates, input pads
     - 0.08
     - 0.2%

The pads draw 17.38 mW. The board load alone is 11.93 mW from ``dsp_data[14:0]``, which change once a slot at full load, and from ``dsp_slot`` and ``host_slot``, which toggle at every slot boundary by the specification (2.79 mW each). Both belong to the interface. The 22.49 mW left in the core must fall by 7.97 mW, more than a third, to reach the 31.9 mW target.

Of 4,234 registers, 1,788 never changed in the window and 1,046 more changed in under 1% of the cycles, and most of them were clocked every cycle:

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - mW in r012
     - load condition
     - duty at full load
   * - wrapper address, data and byte enables (ten wrappers)
     - 662
     - 2.71
     - every cycle, followed the bus
     - request 0.016 (table 0) to 0.20 (FIFO 0)
   * - wrapper read data
     - 512
     - 1.96
     - every cycle, followed A_DOUT
     - read 0 (table 0) to 0.088 (interleaver banks)
   * - wrapper BIST registers and fail bits
     - 194
     - 0.89
     - every cycle
     - 0 (no MBIST)
   * - MBIST engines
     - 181
     - 0.82
     - start, abort, running, drain
     - 0
   * - controller command parser, checked and active sets
     - 196
     - 0.89
     - an SPI byte, a passing check, the swap
     - 0
   * - interleaver transition, epoch, next set and schedule
     - 292
     - 1.33
     - start of a transition, the cut, a product, the switch
     - 0 to 0.0001

These 2,037 flops drew 8.60 mW, 58% of the register power. By unit, the interleaver (2.80 mW), the controller outside its derive and table parts (1.19 mW), the MBIST control (1.03 mW) and the ten memory wrappers (0.42 to 0.79 mW each, 6.89 mW together) led the core; the clock network drew 5.59 mW on its own. The enabled units that work at full load (tone mapper 0.97 mW, RS encoder 0.96 mW, framer 0.89 mW, ingress FIFO 0.81 mW) have enable duties from 0.19 to 0.54 in their busy groups and were left alone.

The fix that followed is r014. Not looked at: glitch power (the activity comes from a run without cell delays, as the sign-off notes), and the output pads' drive strength, which the fix does not change.
