r020: release 1.4, the hard macro ``olr_core`` beside the chip of release 1.3
==============================================================================

``git clone`` of commit e15914c into ``/work/release14b``, beside the locked files, with ``build`` linked to an empty folder, then ``make signoff``. The chip's part rebuilt release 1.2 from the locked files, held it to release 1.2 (``make check_base``), made revision 2, held it to release 1.3 (``make check_rev2``) and signed it off with its own checks, the stricter antenna deck, the functional power run and its hand-off views. Beside it, the macro's part (``make macro_signoff``) synthesized revision 2's core, laid it out, wrote its GDS and feed points, ran its own checks beside the whole ``signoff run signoff/olr_core.toml``, then the own checks' fault cases, the functional workload's power, the drop with the host's straps half a pitch away, and the hand-off views with their checks and fault cases. It ran for 84 min 51 s on 15 cores, and ``make`` exited 0:

.. code-block:: text

   SIGNOFF PASS olr_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS olr_core: 31 passed; not applicable: frozen, levels, faults

.. image:: images/r020_macro_routed.png
   :width: 400

The macro as it was routed, from ``build/macro/flow/final.png`` of this run: the ten SRAMs in three wide rows reaching the east edge and a column of smaller ones along the west edge, the logic in the channels between them, the SPI region in the south band, and the pins on the four sides (``clk`` and the DSP port east and north, the host west, SPI, JTAG, reset and test south). The chip's picture is that of r018, whose ``final.def`` this run made again byte for byte.

The first try
-------------

The same steps on a clean clone of commit 790fc74 (``/work/release14``) ran for 82 min 46 s and printed both verdict lines, ``SIGNOFF PASS olr_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults`` and ``SIGNOFF PASS olr_core: 31 passed; not applicable: frozen, levels, faults``, but ``make`` exited 2. The macro's hand-off stopped at its spare list:

.. code-block:: text

   version field: 2 (bits 31 to 28: 0010)
   FAIL: revision cell u_jtag_tap.u_revision.u_bit_28 drives version bit 29, not bit 28 as in build/macro/flow/detail_place.def, and no revision was given to accept it
   FAIL: revision cell u_jtag_tap.u_revision.u_bit_29 drives version bit 28, not bit 29 as in build/macro/flow/detail_place.def, and no revision was given to accept it
   check_spares: 2 faults
   make[3]: *** [macro_handoff.mk:112: build/macro/handoff/olr_core_spare_cells.txt] Error 1

The macro is synthesized from revision 2's RTL, whose revision cells keep the names of the metal change, where ``u_bit_28`` (tie-high) drives bit 29 and ``u_bit_29`` (tie-low) bit 28. The spare list was written without the revision, so it took each cell's bit from its name. The macro's own spare check, which runs with ``--revision 2``, had passed on the same layout, and so had the sign-off. Commit e15914c gives the spare list the same revision. On that first build, ``make macro_handoff_views check_macro_views check_macro_view_faults`` with the fix then wrote every view and passed every view check and fault case, and this run repeated the whole release from a clean clone. Because ``make`` stops a target list at its first error, the view checks had not run in the first try; nothing else in it failed.

Sign-off of the macro
---------------------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 117 s
   PASS  grid         7 of 7 items passed, 153 s
   PASS  bench        17 of 17 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  electrical   46 of 46 items passed, 203 s
   PASS  corners      21 of 21 items passed, 208 s
   PASS  slack        105 of 105 items passed, 216 s
   PASS  crossings    13 of 13 items passed, 223 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  clocks       55 of 55 items passed, 313 s
   PASS  constrained  40 of 40 items passed, 313 s
   PASS  macros       15 of 15 items passed, 313 s
   PASS  sdc          49 of 49 items passed, 316 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  gatesim      24 of 24 items passed, 617 s
   PASS  rtl          6 of 6 items passed, 705 s
   PASS  routing      6 of 6 items passed, 1023 s
   PASS  power        5 of 5 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1251 s
   PASS  ir           2 of 2 items passed, 1366 s
           note: static, with ideal supplies: VDD at the 612 points of power.sources; VSS at the 595 points of power.sources
   PASS  lvs          12 of 12 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 2772 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS olr_core: 31 passed; not applicable: frozen, levels, faults

Own checks of the macro, run beside the sign-off (``build/macro/own_checks.log``):

.. code-block:: text

   IDCODE 0x20d50001
   mbist_tb: PASS, every macro passed
   shift_tb: PASS, 8 chains shift as described
   check_utilization: pass
   check_hold_buffers: pass
   check_clock_tree: pass
   check_clock_tree: pass
   check_clock_tree: pass
   check_macro_clocks: pass
   measure_density: pass
   check_top_metal: pass
   check_spares: pass
   check_margin: pass
   antenna_report: pass
   antenna_report: pass
   macro_own_checks: pass

Every fault case of the own checks failed as it should (``macro_own_check_faults: every bad case failed as expected``): a stuck read bit and two broken chains for the simulations, and a case each for utilization, hold buffers, clock insertion, density, a TopMetal2 label, TopVia2 shapes, the version field and the margin (two), and the antenna deck.

The macro's targets
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - this run
   * - function
     - every run of revision 2's bench with the macro in place of ``u_core``; IDCODE 0x20D50001
     - bench 17 of 17 items and gatesim 24 of 24 (the synthesized and final netlists), 245,760 kb/s, first tone 6 cycles, burst 12,288 cycles; final-netlist MBIST: IDCODE 0x20d50001, status ``pass 1111111111 fail 0000000000``; shift through all eight chains
   * - timing
     - five modes, three corners, 0 or more
     - setup +0.271 ns (recovery of ``rst_n`` at ``u_spi_slave.shift_out[2]``, ``shift``, slow); the worst setup of the mission modes +1.289 ns (slow); hold +0.072 ns (``scan_en`` to ``u_spi_slave.shift_in[0]``, ``shift``, fast), +0.106 ns in the mission modes (fast)
   * - clock (own check, from the ``clk`` pin)
     - insertion at most 2.5 ns slow; skew within 0.8 ns
     - slow 1.911 / 0.562 ns, typical 1.257 / 0.387 ns, fast 0.870 / 0.287 ns; 4,200 sinks, 828 tree cells, 48 clock gates; the SRAM clock pins balanced (``check_macro_clocks``)
   * - hold buffers
     - under 10% of cell area
     - 4.35% (1,718 cells, 20,156 of 462,872 um2)
   * - outline
     - square, 52.5% to 53.5% with spares, at most 20 um a side, die at most 4,540,000 um2
     - core 2,082.24 x 2,079.00 um, 53.2%; margins 15.36 and 15.12 um; die 2,112.96 x 2,109.24 um, 4,456,740 um2
   * - routing
     - Metal1 to TopMetal1, nothing on TopMetal2
     - 0 router violations, 1,761,396 um of wire (TopMetal1 90,184 um, TopMetal2 0); 0 shapes on TopVia2 and TopMetal2 in the GDS; 60 of 24,179 nets leave the core, each only in its pin's entry
   * - drop
     - at most 0.8% at the larger workload, fed at the host's strap crossings
     - MBIST workload: VDD 0.026% (0.314 mV) from 612 points, VSS 0.030% (0.364 mV) from 595 points; host's straps half a pitch away: VDD 0.027% (0.320 mV) from 578 points, VSS 0.030% (0.356 mV) from 595 points
   * - power
     - both workloads reported
     - MBIST 38.08 mW (SRAMs 20.25, clock 5.01); functional 12.09 mW (typical corner)
   * - test
     - eight chains within one flop, lockups, spares, revision cells
     - chains of 527 to 528 flops from ``host_data[i]`` to ``dsp_data[i]``, two lockup latches in chain 0; 660 spares in 55 clusters, farthest register 137.6 um from its cluster; version field 2
   * - decks
     - DRC with the extra rules, LVS, antenna and the stricter deck; fill density with a point of margin
     - DRC 862 rules, 0 markers (density not run, as the specification says); LVS 12 of 12 (68,333 instances, 24,731 nets, 62 ports); antenna pass; stricter antenna deck 0 markers; smallest density margin 1.70 points (Metal5)
   * - verification
     - no worse than the chip's
     - mutants 26 of 30 and 18 of 20 (the chip's draw 28 of 30 and 19 of 20); lines 99.10%, branches 98.75%
   * - views
     - LEF and Liberty checked against the layout
     - LEF: outline, 60 signal pins in the same places in the LEF, the GDS and the database, VDD 102 and VSS 105 rectangles over 34 and 35 TopMetal1 stripes, each layer's shapes inside its obstruction, nothing above TopMetal1. Liberty: 15 views (five modes, three corners), 1,722 figures, all within 20 ps; largest difference 19 ps (``dsp_strobe`` setup, slow, pessimistic), largest optimistic 16 ps (``dsp_strobe`` hold, slow). Seven bad views failed as they should, and the reference abstract passed

The sign-off measures its ``core_area_um2`` (3,754,400 um2) and ``utilisation_pct`` over the placement rows, not over the square core of the target; the own script measures that core.

The chip's part
---------------

.. code-block:: text

   make check_base:  PASS: the DEF and all 60 GDS items equal the release
   make check_rev2:  PASS: the DEF and all 60 GDS items equal the release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        17 of 17 items passed, 216 s
   PASS  slack        105 of 105 items passed, 291 s
   PASS  clocks       55 of 55 items passed, 365 s
   PASS  frozen       10 of 10 items passed, 467 s
   PASS  power        5 of 5 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  lvs          25 of 25 items passed, 2109 s
   PASS  drc          3 of 3 items passed, 3004 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS olr_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults

Every figure of revision 2 equals r018's: setup +1.014 ns (mission) and +0.935 ns (shift), hold +0.105 ns, 29.33 mW functional and 43.68 mW MBIST power, 0.17% drop, DRC 0 markers with the extra rules and density, LVS 25 of 25, stricter antenna deck 0 markers, mutants 28 of 30 and 19 of 20.

Before and after
----------------

Layout 6 of r019 against the release layout. Between them, the margin blockages came to skip the supply pins, TopMetal1 was closed between the stripes, pins stand 10 um apart so that their entries stay apart (commit 5e49dbb), and the fill cells close facing NWells that ended 0.96 um apart (commit 790fc74).

.. list-table::
   :header-rows: 1

   * - figure
     - layout 6 (r019)
     - release layout (r020)
   * - ``final.def`` SHA-256
     - ``b9488ab6…``
     - ``25f393d7…``
   * - worst setup, slow
     - +0.374 ns
     - +0.271 ns
   * - worst hold
     - +0.107 ns
     - +0.072 ns
   * - DRC with the extra rules
     - not run on this layout (1 NW.b marker on layout 7)
     - 0 markers
   * - margin check
     - not run (came later)
     - pass, 60 nets, longest segment 14.98 um outside the core (``dsp_data[0]``, Metal5)

Setup lost 0.10 ns and hold 0.035 ns. Both worst paths end at SPI registers in ``shift`` (the reset release to the transmitter, and ``scan_en`` to the receiver); which of the changes moved them was not traced. Both keep positive slack, and the flow was not tuned further.

What was not run
----------------

No ``--release`` run was made: it leaves the extra DRC rules out above 10,000 cells. The sign-off's density deck was not run on the macro, because TopMetal2 is the host's; the project's density check held the filled layers to the kit's rules with a point of margin. The four-state simulation after reset and the TDO check of the chip were not repeated on the macro. ``make signoff_base`` and the proofs against releases 1.0 and 1.1 were not run; r017 is their last run.
