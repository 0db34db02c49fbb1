r024: release 1.6, the chip built on the hard macro
===================================================

``git clone`` of commit 3619373 into ``/work/release16``, beside the locked files, with ``build`` linked to an empty folder, then ``make signoff``. It ran from 21:53:26 to 00:16:44 (2 h 23 min) on 15 cores, and ``make`` exited 0. The chip's part rebuilt release 1.2 and revision 2 equal to releases 1.2 and 1.3 (``make check_base`` and ``make check_rev2``: the DEF and all 60 GDS items equal), the macro's part rebuilt the macro equal to release 1.5 (``make check_macro_release``: ``final.def`` ``6154525b…`` and all 45 GDS items equal) and signed it off, and the chip on the hard macro followed.

.. code-block:: text

   SIGNOFF PASS olr_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS olr_core: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS olr_chip_hier: 31 passed; not applicable: frozen, rebuilt, faults

.. image:: images/r023_hier_routed.png
   :width: 400

The top's layout of this run is byte-identical to the fourth layout of r023 (``final.def`` SHA-256 ``381f807e…``), whose picture this is. The first try of this release, on commit c52af72, was stopped: a rehearsal of ``make chip_hier_signoff`` beside it ended ``SIGNOFF FAIL`` on ``record`` alone, because ``runs/signoff.csv`` had no row for the top, and the hand-off's make include named no corner. Both were mended (``--record``; commits afb4b86 and 3619373) and the release was started again from an empty folder.

Sign-off of the chip on the hard macro
--------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 15 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 96 s
   PASS  equiv        3 of 3 items passed, 101 s
   PASS  crossings    12 of 12 items passed, 101 s
   PASS  grid         11 of 11 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  clocks       5 of 5 items passed, 105 s
   PASS  constrained  40 of 40 items passed, 105 s
   PASS  corners      21 of 21 items passed, 105 s
   PASS  slack        90 of 90 items passed, 106 s
   PASS  rtl          3 of 3 items passed, 106 s
   PASS  exceptions   3 of 3 items passed, 106 s
   PASS  sdc          49 of 49 items passed, 106 s
   PASS  electrical   46 of 46 items passed, 106 s
   PASS  macros       11 of 11 items passed, 283 s
   PASS  design       14 of 14 items passed, 300 s
   PASS  routing      5 of 5 items passed, 309 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  bench        17 of 17 items passed, 325 s
   PASS  power        5 of 5 items passed, 1026 s
   PASS  lvs          23 of 23 items passed, 1088 s
   PASS  ir           2 of 2 items passed, 1100 s
   PASS  gatesim      24 of 24 items passed, 1100 s
   PASS  mutants      2 of 2 items passed, 1281 s
   PASS  drc          3 of 3 items passed, 2421 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s

Worst slack (ns) of the top by mode and corner: flat is ``make hier_flat_timing`` (both final netlists, both levels' SPEF, the chip's own SDCs), sign-off is the top's sign-off with the merged views, and view is the same timed by the flat run's own sessions. The flat worst hold of +0.106 ns lies inside the macro (its own sign-off had +0.105 ns), where the views time nothing, so the sign-off's worst hold outside ``shift`` reads higher. Port path by port path, none is optimistic in the views (beyond 0.5 ps); 1,445 port checks are more than 20 ps pessimistic, the largest 2.71 ns (``rst_n`` setup against ``clk``), and 2.41 and 2.39 ns at two of the crossing arcs that carry the capture clock's insertion (``rst_n`` and ``host_data[0]`` against ``spi_sck``).

.. code-block:: text

   =======  =======  ==========  ==============  ==========  =========  =============  =========  =============  ============
   mode     corner   setup flat  setup sign-off  setup view  hold flat  hold sign-off  hold view  recovery flat  removal flat
   =======  =======  ==========  ==============  ==========  =========  =============  =========  =============  ============
   func     slow     +1.018      +0.848          +0.848      +0.300     +0.602         +0.602     +3.858         +0.767      
   func     typical  +3.909      +2.649          +2.649      +0.186     +0.340         +0.340     +4.315         +0.425      
   func     fast     +5.377      +3.517          +3.517      +0.106     +0.208         +0.208     +4.479         +0.232      
   shift    slow     +1.018      +0.766          +0.766      +0.300     +0.450         +0.450     +3.171         +0.767      
   shift    typical  +3.641      +1.871          +1.871      +0.186     +0.197         +0.197     +3.392         +0.425      
   shift    fast     +3.678      +2.460          +2.460      +0.106     +0.090         +0.089     +3.490         +0.232      
   capture  slow     +1.018      +0.848          +0.848      +0.300     +0.602         +0.602     +1.065         +0.767      
   capture  typical  +3.909      +2.649          +2.649      +0.186     +0.340         +0.340     +2.695         +0.425      
   capture  fast     +5.377      +3.517          +3.517      +0.106     +0.208         +0.208     +3.543         +0.232      
   mbist    slow     +1.018      +0.848          +0.848      +0.300     +0.602         +0.602     +3.858         +0.767      
   mbist    typical  +3.909      +2.649          +2.649      +0.186     +0.340         +0.340     +4.315         +0.425      
   mbist    fast     +5.377      +3.517          +3.517      +0.106     +0.208         +0.208     +4.479         +0.232      
   jtag     slow     +1.018      +0.848          +0.848      +0.300     +0.602         +0.602     +3.858         +0.767      
   jtag     typical  +3.909      +2.649          +2.649      +0.186     +0.340         +0.340     +4.315         +0.425      
   jtag     fast     +5.377      +3.517          +3.517      +0.106     +0.208         +0.208     +4.479         +0.232      

The own checks, from ``build/hier/checks/summary.rpt``:

.. code-block:: text

   check_hier check_macro_release: pass
   check_hier check_hier_floorplan: pass
   check_hier check_hier_top_metal: pass
   check_hier hier_drop_sum: pass
   check_hier hier_flat_checks: pass
   check_hier hier_sim_checks: pass
   check_hier hier_pin_loads: pass
   check_hier hier_views_fault: pass
   check_hier hier_check_cases: pass
   check_hier check_hier_top_metal_fault: pass
   check_hier hier_flat_faults: pass
   check_hier hier_sim_check_faults: pass
   check_hier hier_pin_loads_fault: pass
   check_hier hier_antenna_strict: pass

.. list-table:: Figures of the chip on the hard macro
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 2,895.48 x 2,895.48 um (8,383,804 um2); core 2,132.16 x 2,131.92 um; clearance 9.60 um east and west, 11.34 um north and south
   * - macro
     - ``u_core`` at (389.760, 393.120) um in R0, centred to 0.000 um
   * - straps
     - 35 at the integration notes' first offset, 0.000 um off, 1,207 crossings with full TopVia2 arrays; TopMetal2 over the macro 43.90% with the straps against the raster's 61.44%
   * - drop at the MBIST workload (43.88 mW)
     - top 0.1968% ``VDD``, 0.1621% ``VSS``; with the macro's 0.0385% and 0.0304%, 0.2353% and 0.1925% (limit 1.6%)
   * - clock from the ``clk`` pad, insertion / skew
     - 2.207 / 0.501 ns slow, 1.433 / 0.347 ns typical, 0.978 / 0.254 ns fast; pad and wiring 0.470 ns at slow; ``clk`` and ``spi_sck`` at most 4 ps apart at the macro's pins in ``shift``
   * - pins
     - largest output load 117.8 fF (``dsp_data[11]``, sign-off extraction at slow); 7 inputs driven by ``sg13g2_buf_2``, 15 by their pads
   * - hold buffers, both levels
     - 4.72% (21,858 of 462,882 um2; the top's 14 delay cells 229 um2)
   * - cells at the top
     - 60 synthesized (signal pads and the macro), 81 added in the layout; all levels 16,840 logic cells
   * - wire
     - 35,854 um on Metal2 to Metal5, none on the top metals
   * - mutants, coverage
     - 28 of 30 and 19 of 20; lines 99.10%, branches 98.75%
   * - stricter antenna deck
     - 0 markers

Hand-off
--------

.. code-block:: text

   Hand-off of olr_chip_hier
   Checkout: 3619373341cca4e2f10c70d3a6021b4c033ba7b3
   Database: build/hier/flow/final.def, sha256 381f807eae4a2c5991219a86a1762a773af3631a3f2ebcf0d1e93705aebcd909
   Sign-off run: build/signoff/olr_chip_hier/report.json, verdict PASS, release False, sha256 d7948c0dd76b983ee99693ad78478f73671a3c54ae6e3479f1ea4947de3c41b8
     build/hier/flow/final.def: the run judged this database
     olr_chip_hier.gds: the run judged this file (build/hier/flow/final.gds)
     olr_core.v: the run judged this file (build/macro/handoff/olr_core.v)
   View checks: build/hier/checks/summary.rpt, 14 passed

The manifest lists 18 files: the whole chip's GDS, the top's and the macro's final netlists, both levels' SPEF for each corner, the top's sign-off report, an SDC for each mode written with its sourced files in place, and the chain and MBIST descriptions at the chip's pins.

Not run or not judged
---------------------

- The whole chip's DRC and LVS judged the macro as a black box, passed by its own sign-off on the same GDS; the sign-off counted none of the 1,446 recommended-rule markers (``Pad.fR``) where a bond pad meets its I/O cell, as on the flat chip.
- ``make signoff_base`` (release 1.2's own sign-off) was not run.
- No check measures how far each pin cell stands from its pin (design review R54).
