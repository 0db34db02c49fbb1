r017: release 1.2, spare cells, metal revision and the kit's whole DRC deck
===========================================================================

``git clone`` of commit 2459669 into ``/work/release12``, beside the locked files, with ``build`` linked to an empty folder, then ``make signoff``: synthesis, the layout with the spare-cell stage and the routed timing ECO, the fill and seal ring, the own checks and their fault cases, the proofs against release 1.0 and release 1.1 with their fault cases, the whole ``signoff run`` with the kit's extra DRC rules, the functional workload's power and the hand-off views. It took 71 minutes 50 seconds on 15 cores, and ``make signoff`` exited 0. The routed database is byte-identical to layout 6 below (``final.def``, SHA-256 ``bac84a21…``).

.. image:: images/r017_routed.png
   :width: 400

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        105 of 105 items passed, 244 s
   PASS  clocks       55 of 55 items passed, 295 s
   PASS  gatesim      22 of 22 items passed, 486 s
   PASS  power        5 of 5 items passed, 604 s
   PASS  mutants      2 of 2 items passed, 1117 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  lvs          25 of 25 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 2954 s
           note: not counted: 1446 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS olr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

   functional power run (+test=workload, mode func, 349,854 to 965,893 ns)
   PASS  power        4 of 4 items passed, 129 s
   figures: power_mw=29.326

The DRC item ``deck`` ran 863 KLayout rules with the extra rules and the density deck. Every own check and every fault case ran as in release 1.1, and the new ones too: ``check_spares`` passed, and ``make equiv_revision`` proved the TAP equal to release 1.1's while its fault case failed as it should. The hand-off manifest names commit 2459669 and verdict PASS, and its view checks passed (4 of 4).

DRC with the extra rules
------------------------

The extra rules were first run on the release 1.1 GDS (r015's build) with a configuration of its own, ``signoff/olr_chip_drc_extra.toml``, and ``--only drc`` (33 minutes). They found 35,917 markers, all in the project's fill:

.. list-table::
   :header-rows: 1

   * - rule
     - release 1.1
     - release 1.2
     - cause and fix
   * - GFil.j, GatPoly fill extension over Activ fill (end cap) 0.18 um
     - 35,886
     - 0
     - The Activ fill (5 x 5 um squares) and the GatPoly fill (5 x 2 um tiles) were laid on two rasters over the same free area, so GatPoly tiles crossed Activ squares anywhere. Each tile is now an Activ strip with a GatPoly strip along it that ends 0.2 um beyond it at both ends, long tiles (18.8 um) first and short ones (4.3 um) in what is left.
   * - M2Fil.b, M3Fil.b, M4Fil.b (filler space 0.42 um), TM2Fil.b (3 um)
     - 23, 2, 5, 1
     - 0, 0, 0, 0
     - The fill took a raster origin for each free polygon, so squares of two polygons that meet at a corner came closer than the pitch allows. Each layer now has one raster for the whole die.
   * - total
     - 35,917
     - 0
     -

The kit's bond pad against its I/O cell breaks Pad.fR in both layouts (1,446 markers in release 1.1), which the sign-off notes and does not count. Before the release run, a small KLayout script of the same checks (GFil.j, GFil.b, GFil.c, AFil.b and the filler spaces of Metal2 to TopMetal2) found 40,132 markers on the release 1.1 GDS and none on the new fill; it is not part of the project.

The new Activ and GatPoly fill lowers both layers' share of the free area: the long tiles cover 85.5% of it with Activ and 66.3% with GatPoly. With a GatPoly strip of 3.0 um the density check measured GatPoly at 15.99% (margin 0.99 points, under the check's 1.0), so the strip is 3.8 um wide. On the release layout Activ is 36.81% and GatPoly 18.02%, and Metal1 keeps the least margin, 1.71 points.

Strict antenna deck
-------------------

``make check_antenna_strict`` makes the stricter copy of the kit's antenna deck from the sign-off's notes at run time and runs it on a GDS. On the release 1.1 GDS it ran 48 minutes and found no marker. On the release 1.2 GDS of this run it ran 54 minutes and found no marker either:

.. code-block:: text

   markers 0
   metal ratio markers up to 220, which may stand: 0
   markers over 220, or of a rule without that allowance: 0
   antenna_report: pass

Spare cells and revision cells
------------------------------

``flow/spare_cells.tcl`` ran after global placement on the cluster centres of ``scripts/spare_clusters.py``: 4,257 registers covered by 48 clusters of 130 um radius. Each cluster holds twelve spares and four tie cells:

.. code-block:: text

   spare cells: 576 in 48 clusters (flop 48, inv 48, nand2 48, nor2 48, aoi21 48, oai21 48, mux2 48,
     xnor2 48, buf2 48, buf8 48, delay 48, diode 48), and 192 tie cells
   spare flops: 48
   spare share: 576 spare cells against 22806 other logic cells (2.53%), 48 spare flops against 4257
     other flops (1.13%); tie, fill, decap, antenna and revision cells, pads and macros are not counted
   largest register to cluster distance: 145.5 um, u_core.u_rs_buffer1.wdata_q[1]$_DFF_PP0_ to cluster 25 (limit 150.0 um)
   revision bit 28 u_core.u_jtag_tap.u_revision.u_bit_28 (sg13g2_tiehi): 5.2 um to u_core.u_jtag_tap.data_shift[9]$_DFFE_PN0P_ (limit 50.0 um)
   reference: 772 spare and revision cells as in build/flow/detail_place.def
   check_spares: pass

Every spare and version cell of the final layout has the master, place and orientation that it had after detailed placement. The spare flops' clock arrivals lie inside those of the other sinks (2.065 to 2.213 ns against 1.758 to 2.301 ns at the slow corner, 0.902 to 0.970 ns against 0.772 to 0.997 ns at the fast corner, on the same database before this run), so they set neither end of the skew. The chains are 526 to 527 flops long, and the shift simulation passed through all eight.

Layouts on the way
------------------

Six layouts were made before this run, each judged with the sign-off's timing, clock and electrical checks and the own utilization, hold-buffer and spare checks.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - 1
     - spare clusters (ten kinds) on release 1.1's flow
     - setup +0.167 ns (``u_rs_encoder.write_active`` to ``remainder[6][4]``), routed utilization 53.47%
   * - 2
     - routed ECO repairs setup with buffers at a 1.0 ns margin and hold at 0.1 ns
     - 1,262 hold buffers, routed utilization 53.8%, over the range
   * - ECO trials A to F on layout 1's routed database
     - sizing only; buffering at 0.95, 0.8, 0.75, 0.6 ns
     - sizing gave +0.840 ns (``host_slot``), buffering +1.167 ns for 4,700 um2 more (0.11 points)
   * - 3
     - ECO by sizing alone, stronger twin for registers that drive output pads, version cells
     - setup +0.950 ns (mission), +0.656 ns (capture, ``rst_n`` recovery), +0.696 ns (shift); 52.63% placed, 53.46% routed
   * - 4, 5
     - delay and diode spares added (review R27, R28), core retargeted
     - 52.49% placed (fail) and 53.53% routed (fail): one row more or less moved the utilization by 0.1 points
   * - 6
     - rows nearest the side, width from the square's area
     - setup +1.014 ns, hold +0.105 ns, 52.56% placed, 53.26% routed; the database of this run

The global routes' estimate had missed the RS encoder path by 1.29 ns (9.45 ns at global route, 10.74 ns routed), and by 1.52 ns in release 1.1, where it had slack to spare. The ECO now sizes cells on the extracted wires, which on this run sized 17 cells and added 7 hold buffers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r015)
     - release 1.2 (this run)
   * - setup slack, slow corner
     - +0.899 ns mission modes (output ``host_slot``), +0.485 ns ``shift``
     - +1.014 ns in ``func``, ``capture``, ``mbist`` and ``jtag`` (``u_interleaver.input_count[1]`` to ``coded_ready``), +0.935 ns ``shift`` (``scan_en`` to ``u_spi_slave.shift_out[6]``)
   * - hold slack, fast corner
     - +0.108 ns
     - +0.105 ns (``u_jtag_tap.u_status_sync`` stage 1 to stage 2)
   * - insertion and skew from the pad, slow (own check)
     - 2.180 ns, 0.528 ns (0.756 ns early to late)
     - 2.301 ns, 0.542 ns (0.781 ns early to late)
   * - insertion and skew from the pad, fast (own check)
     - 0.955 ns, 0.230 ns
     - 0.997 ns, 0.225 ns
   * - clock network (own check)
     - 870 cells, 48 clock gates, 4,143 sinks
     - 867 cells, 48 clock gates, 4,191 sinks
   * - hold buffers
     - 4.70% (1,802 cells)
     - 4.39% (1,625 cells, 20,430 um2)
   * - functional power, full load
     - 29.09 mW
     - 29.33 mW
   * - self-test power (MBIST)
     - 43.42 mW
     - 43.68 mW
   * - static drop
     - 0.17% of VDD
     - 0.17% of VDD (2.02 mV)
   * - core, die
     - 2,074.08 x 2,075.22 um, 8,046,238 um2
     - 2,079.84 x 2,082.78 um, 8,084,061 um2
   * - utilization, placed and routed
     - 52.6%, 53.4%
     - 52.56%, 53.26%
   * - cells
     - 17,859 after synthesis, 23,563 placed
     - 17,949 after synthesis, 24,109 placed
   * - scan chains
     - 8 of 520 to 521 flops
     - 8 of 526 to 527 flops
   * - fill density, least margin
     - 1.69 points (Metal1)
     - 1.71 points (Metal1); Activ 36.81%, GatPoly 18.02%
   * - DRC
     - 0 markers without the extra rules, 35,917 with them
     - 0 markers with the extra rules
   * - strict antenna deck
     - 0 markers
     - 0 markers
   * - ``jtag_tdo`` after the falling edge
     - 6.640 ns
     - 6.498 ns
   * - mutants, coverage
     - 28/30, 19/20; lines 99.09%, branches 98.75%
     - 28/30, 19/20; lines 99.09%, branches 98.75%

Not run or open
---------------

- The skew from the pad at the slow corner grew by 14 ps and its early-to-late spread by 25 ps. The spare flops lie inside the other sinks' arrivals, and the ends are a gated register of the controller's table and a macro clock pin, so the tree's new build, not the spare sinks, moved them. Hold lost 3 ps and stays above the flow's 0.1 ns margin.
- The routed utilization is 0.24 points inside the range and the placed one 0.06 points.
- The run with the sign-off's release bars (``--release``) was not made: it leaves the extra rules out above 10,000 cells, and this plain run is the one that covers them.
- The SPI shift register and the TAP have no spare register of their own (review R25).
