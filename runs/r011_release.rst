r011: release 1.0, signed off from a clean checkout
===================================================

``git clone`` of commit 682fa18 into a new folder, ``build`` linked to an empty folder, then ``make signoff``: synthesis, the layout with the ECO of routed loads, the fill and seal ring, the own checks and their fault cases, the whole ``signoff run``, the functional workload's power and the hand-off views. It took 51 minutes 52 seconds on 15 cores, and ``make signoff`` exited 0.

.. image:: images/r011_routed.png
   :width: 400

.. code-block:: text

   PASS  electrical   46 of 46 items passed, 179 s
   PASS  slack        105 of 105 items passed, 189 s
   PASS  power        5 of 5 items passed, 575 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 868 s
   PASS  lvs          25 of 25 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1983 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS olr_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in the clean checkout, because the locked files lie beside the working checkout and not beside the new folder. It passed in r009 and r010 on the same limits file. The functional power run passed as well (``power_mw=39.867``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.295 ns (``func``, ``capture``, ``mbist``, ``jtag``), +0.597 ns (``shift``)
   * - hold slack
     - +0.065 ns (``shift``, fast corner), +0.105 ns in the mission modes
   * - die
     - 2,833.44 x 2,835.00 um, 8,032,802 um2 (goal at most 8,135,000)
   * - cells
     - 17,683 after synthesis, 23,261 placed, 450,291 um2
   * - power, static drop
     - 52.33 mW in MBIST (20.34 mW in the SRAMs), 39.87 mW functional; 2.43 mV (0.20%) on VDD
   * - DRC, LVS, router
     - 0 markers, 25 of 25, 0 violations
   * - bench
     - 11 runs pass; 245,760 kb/s, 6 cycles to the first tone, 12,288-cycle burst
   * - mutants, coverage
     - 93.3% caught (95.0% in control logic); lines 99.1%, branches 98.7%

Own checks
----------

.. code-block:: text

   mbist_tb: PASS, every macro passed
   shift_tb: PASS, 8 chains shift as described
   xcheck_tb: PASS, no control output unknown in 3016 cycles from reset
   utilization 53.4% (target 53%, allowed 52.5 to 53.5%)
   hold buffers 1835, 25068 um2 of 450291 um2 of standard cells, 5.57% (limit 10%)
   insertion 1.963 ns at u_core.u_interleaver.span[9]$_DFFE_PP0P_/CLK (limit 3.5 ns)
   skew 0.332 ns (limit 0.8 ns), 0.559 ns from the early to the late derate
   insertion 0.874 ns at u_core.u_ra_ctrl.u_derive.search_step[6]$_DFFE_PP0P_/CLK (limit 3.5 ns)
   skew 0.141 ns (limit 0.8 ns), 0.243 ns from the early to the late derate
   jtag_tdo valid 6.464 ns after the falling edge of jtag_tck at the pins (limit 12.0 ns)
   measure_density: pass (least margin 1.57 points, Metal1 global)
   check_macro_clocks: pass

The fault cases failed as they should: a stuck read bit and a three-engine duration for MBIST, swapped and cut scan inputs and swapped described outputs for the shift, and an unreset register for the four-state check.

Hand-off
--------

``build/handoff/manifest.txt`` names checkout 682fa18, the sign-off report with verdict PASS, and that the run judged this ``final.def``, this GDS and these mode SDCs. All four view checks passed.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``olr_chip.gds``
     - 80,990,622
   * - ``olr_chip.v``
     - 6,231,108
   * - ``olr_chip.lef``
     - 19,623
   * - ``olr_chip_slow.spef``, ``_typical``, ``_fast``
     - 37,882,153, 37,891,263, 37,902,006
   * - ``olr_chip_slow.lib``, ``_typical``, ``_fast``
     - 149,270, 141,448, 142,105
   * - ``olr_chip_scan_chains.txt``
     - 251,110
   * - ``olr_chip_mbist.txt``
     - 2,743
   * - ``constraints/`` (eight SDC files)
     - 9,649 in all
   * - ``manifest.txt``
     - 4,267

.. code-block:: text

   outline: LEF 2833.440 x 2835.000 um, GDS 2833.440 x 2835.000 um from (0.000, 0.000)
   LEF shapes found in the GDS with their names: 96 of 96
   signal pins on a bond pad: 60 of 60
   corner slow
   figure (ns)                               full chip      model difference
   clk to dsp_data[0], latest arrival            7.216      7.219     +0.002
   clk to dsp_data[0], earliest arrival          5.968      5.968     -0.000
   host_data[0] setup to clk                     0.070      0.070     +0.000
   host_data[0] hold to clk                      0.917      0.917     -0.000
   IOVDD (V), corner libraries and model          3.00       3.00

Not run: the DRC extra rules (left out above 10,000 cells, as the sign-off does at a release) and the stricter antenna deck of the kit's notes.
