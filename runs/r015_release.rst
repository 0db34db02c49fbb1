r015: release 1.1, signed off from a clean checkout
===================================================

``git clone`` of commit 96a6b19 into ``/work/release11``, beside the locked files, with ``build`` linked to an empty folder, then ``make signoff``: synthesis, the layout with the shift repair and the ECO of routed loads, the fill and seal ring, the own checks and their fault cases, the proof of the gated units against release 1.0 and its fault case, the whole ``signoff run``, the functional workload's power and the hand-off views. It took 55 minutes 24 seconds on 15 cores, and ``make signoff`` exited 0. The routed database is byte-identical to layout G of r014 (``final.def``, SHA-256 ``30072624…``).

.. image:: images/r015_routed.png
   :width: 400

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   46 of 46 items passed, 176 s
   PASS  slack        105 of 105 items passed, 189 s
   PASS  clocks       55 of 55 items passed, 236 s
   PASS  power        5 of 5 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 825 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  lvs          25 of 25 items passed, 1430 s
   PASS  drc          3 of 3 items passed, 2290 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS olr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

   functional power run (+test=workload, mode func, 349,854 to 965,893 ns)
   PASS  power        4 of 4 items passed, 119 s
   figures: power_mw=29.09

The functional workload drew 29.09 mW against 39.87 mW in release 1.0 (−27.0%, target at most 31.9 mW), and the MBIST workload 43.42 mW against 52.33 mW (target no higher). The MBIST workload stays the larger and sets the drop analysis.

Power by class and unit
-----------------------

From ``make power_breakdown`` on the functional power runs of r012 (release 1.0, byte-identical to r011) and of this run:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (mW)
     - release 1.1 (mW)
   * - clock buffers and inverters
     - 5.585
     - 2.875
   * - clock gates
     - 0.028
     - 0.105
   * - register clock pins
     - 7.767
     - 3.376
   * - register data and internal logic
     - 6.945
     - 3.388
   * - other logic, hold and repair buffers
     - 1.007
     - 0.918
   * - SRAMs
     - 1.157
     - 1.033
   * - output pads, board load
     - 11.927
     - 11.927
   * - output pads, internal
     - 5.405
     - 5.417
   * - input pads
     - 0.047
     - 0.051
   * - total
     - 39.867
     - 29.090

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0 (mW)
     - release 1.1 (mW)
   * - pad ring
     - 17.378
     - 17.395
   * - clock network
     - 5.585
     - 2.875
   * - ten memory wrappers with their SRAMs
     - 6.892
     - 1.939
   * - ``u_interleaver``
     - 2.795
     - 1.502
   * - ``u_ra_ctrl`` outside ``u_derive`` and ``u_table``
     - 1.191
     - 0.304
   * - ``u_mbist_ctrl``
     - 1.032
     - 0.217
   * - ``u_tone_mapper``, ``u_rs_encoder``, ``u_framer``, ``u_ingress_fifo``
     - 3.638
     - 3.625
   * - ``u_ra_ctrl.u_table``, ``u_ra_ctrl.u_derive``
     - 0.391
     - 0.386
   * - ports, SPI, slot timer, reset, TAP
     - 0.402
     - 0.407
   * - top level (hold and repair buffers named by the flow)
     - 0.562
     - 0.442

Timing and clock
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r011)
     - release 1.1
   * - setup slack, slow corner
     - +0.295 ns (mission modes), +0.597 ns (``shift``)
     - +0.899 ns in the mission modes (output ``host_slot``; +0.962 ns inside the core, ``u_framer.frame_check[4]`` to ``u_rs_encoder.remainder[6][4]``), +0.485 ns (``shift``, ``scan_en`` to ``u_spi_slave.miso_q/SCE``)
   * - hold slack
     - +0.065 ns (``shift``, fast)
     - +0.108 ns (every mode, fast)
   * - insertion and skew from the pad, slow (own check)
     - 1.963 ns, 0.332 ns
     - 2.180 ns, 0.528 ns
   * - insertion and skew from the pad, fast (own check)
     - 0.874 ns, 0.141 ns
     - 0.955 ns, 0.230 ns
   * - clock network (own check)
     - 851 cells, 10 clock gates
     - 870 cells, 48 clock gates
   * - hold buffers
     - 5.57% of cell area
     - 4.70% (1,802 cells, 21,388 um2)
   * - static drop
     - 0.20% of VDD at 52.33 mW
     - 0.17% of VDD (2.04 mV) at 43.42 mW
   * - ``jtag_tdo`` after the falling edge
     - 6.464 ns
     - 6.640 ns
   * - ``clk`` to ``dsp_data[0]`` at the pin, slow, latest (hand-off check)
     - 7.216 ns
     - 8.140 ns

Own checks
----------

.. code-block:: text

   mbist_tb: PASS, every macro passed
   shift_tb: PASS, 8 chains shift as described
   xcheck_tb: PASS, no control output unknown in 3016 cycles from reset
   utilization 53.4% (target 53%, allowed 52.5 to 53.5%)
   hold buffers 1802, 21388 um2 of 455311 um2 of standard cells, 4.70% (limit 10%)
   insertion 2.180 ns at u_core.u_ra_ctrl.u_table.table_wdata[47]$_DFFE_PP0P_/CLK (limit 3.5 ns)
   skew 0.528 ns (limit 0.8 ns), 0.756 ns from the early to the late derate
   insertion 0.955 ns at u_core.u_table_bank1.wdata_q[1]$_DFF_PP0_/CLK (limit 3.5 ns)
   skew 0.230 ns (limit 0.8 ns), 0.329 ns from the early to the late derate
   jtag_tdo valid 6.640 ns after the falling edge of jtag_tck at the pins (limit 12.0 ns)
   measure_density: pass (least margin 1.69 points, Metal1 global)
   check_macro_clocks: pass
   ra_ctrl: EQUIVALENT (exit 0), mode reset, against 682fa18
   interleaver: EQUIVALENT (exit 0), mode reset, against 682fa18

The fault cases failed as they should: a stuck read bit and a three-engine duration for MBIST, swapped and cut scan inputs and swapped described outputs for the shift, an unreset register for the four-state check, and a schedule gate that misses its load for the proof against release 1.0. The floorplan check, which ``make signoff`` does not run, gives 52.6% on this run's placed design, with eight chains of 520 to 521 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,834.40 x 2,838.78 um, 8,046,238 um2 (goal at most 8,135,000)
   * - core
     - 2,074.08 x 2,075.22 um
   * - cells
     - 17,859 after synthesis, 23,563 placed, 455,311 um2
   * - DRC, LVS, antenna, router
     - 0 markers, 25 of 25, 0 nets, 0 violations
   * - bench
     - 11 runs pass; 245,760 kb/s, 6 cycles to the first tone, 12,288-cycle burst
   * - mutants, coverage
     - 28 of 30 (19 of 20 in control logic); lines 99.09%, branches 98.75%

Hand-off
--------

``build/handoff/manifest.txt`` names checkout 96a6b19, the sign-off report with verdict PASS, and that the run judged this ``final.def``, this GDS and these mode SDCs. All four view checks passed.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``olr_chip.gds``
     - 81,114,272
   * - ``olr_chip.v``
     - 6,332,868
   * - ``olr_chip.lef``
     - 19,637
   * - ``olr_chip_slow.spef``, ``_typical``, ``_fast``
     - 39,086,110, 39,096,217, 39,108,170
   * - ``olr_chip_slow.lib``, ``_typical``, ``_fast``
     - 154,579, 146,787, 147,191
   * - ``olr_chip_scan_chains.txt``
     - 252,490
   * - ``olr_chip_mbist.txt``
     - 2,743
   * - ``constraints/`` (eight SDC files)
     - 9,649 in all
   * - ``manifest.txt``
     - 4,267

.. code-block:: text

   outline: LEF 2834.400 x 2838.780 um, GDS 2834.400 x 2838.780 um from (0.000, 0.000)
   LEF shapes found in the GDS with their names: 96 of 96
   signal pins on a bond pad: 60 of 60
   corner slow
   figure (ns)                               full chip      model difference
   clk to dsp_data[0], latest arrival            8.140      8.147     +0.006
   clk to dsp_data[0], earliest arrival          6.375      6.375     -0.000
   host_data[0] setup to clk                     0.095      0.095     +0.000
   host_data[0] hold to clk                      0.903      0.903     -0.000

Release 1.0 from its own checkout
---------------------------------

A clean clone of the tag ``release-1.0`` (commit 682fa18) in ``/var/cache/olr/check10``, with an empty build folder, ran ``make layout`` on the same machine and rebuilt a ``final.def`` with the SHA-256 ``f79dd280958923f0…`` of r011 and r012. Only the layout was rebuilt there, not the sign-off.

Not run, and weaknesses
-----------------------

- The DRC extra rules (left out above 10,000 cells, as the sign-off does at a release) and the stricter antenna deck of the kit's notes.
- The release bars (``SIGNOFF_FLAGS=--release``) were not run on this commit.
- The proof of the MBIST control against release 1.0 was undecided, and no bench run sends functional traffic after MBIST without a core reset (r014, design review R19 and R20).
- Skew from the pad grew from 0.332 ns to 0.528 ns at the slow corner, and the slow arrival at ``dsp_data[0]`` from 7.216 ns to 8.140 ns, both within their limits (0.8 ns, valid 12 ns after the pad edge).
- The output pads keep their 30 mA drivers. A 16 mA driver into 10 pF would draw about a third of the internal energy (5.41 mW now) at about 0.16 ns more delay at the slow corner, but it changes the interface's edges and was not tried.
