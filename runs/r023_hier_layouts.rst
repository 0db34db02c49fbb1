r023: layouts of the chip on the hard macro
===========================================

The top ``olr_chip_hier`` was laid out four times on the macro of release 1.5 (rebuilt equal to it, ``make check_macro_release``), each time from the floorplan on, since the whole top takes under a minute to GDS. Every layout routed with 0 violations of the router's checker. Timing is the top's sign-off with the merged macro views (``--only slack,...``), and flat is ``make hier_flat_timing``.

.. image:: images/r023_hier_routed.png
   :width: 400

The fourth layout, from ``build/hier/flow/final.png``: the macro with its TopMetal1 stripes in the middle, the clearance and the 60 um ring gap around it, where the pad-to-pin wiring runs on Metal2 to Metal5, and the pad ring. Supply wiring is hidden.

Layout 1: pin cells on the wrong side
-------------------------------------

The first placement put every delay cell, driver and diode in the north rows. Each cell was placed beside the edge nearest its pin, and the south pins, which stand 0.36 um inside the macro's lower edge, failed the test for the south side and fell through to the north. The ``spi_sck`` net ran 4.05 mm and the drivers' nets 3.6 to 4.1 mm back to the south pins, 112 mm of wire in all, and ``u_pad_spi_mosi/p2c`` broke the pad's 1.2 ns slew limit. The side is now the edge closest to the pin (design review R54).

The ring generator had also joined every east and west pad to the ring, many at the height of a strap of the other net, and had then cut those straps back to the macro's first stripe of their net. Six ``VDD`` straps reached neither ring and twelve only one (R51).

Layout 2: delay chains sized on the func views
----------------------------------------------

With the cells beside their pins the wire fell to 35.9 mm. The chains had been sized on each mode's own early view: ``spi_mosi`` 3, ``spi_cs_n`` 1, ``rst_n`` 2, ``scan_en`` 1, ``jtag_tms`` and ``jtag_tdi`` 1, ``jtag_trst_n`` none. The top's sign-off with the merged views failed hold on one path at every corner:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.5796 ns (at least 0), spi_cs_n to u_core/spi_cs_n; 2 of 18 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.4457 ns (at least 0), spi_cs_n to u_core/spi_cs_n
   fail hold/shift/fast_1p32V_m40C: -0.3466 ns (at least 0), spi_cs_n to u_core/spi_cs_n

In ``shift`` the two clocks run together, and ``spi_cs_n`` is timed against ``clk`` at the first stage of the select synchronizer, which the func view leaves out (R50).

Layout 3: chains resized, straps to both rings
----------------------------------------------

The chains became ``spi_mosi`` 4, ``spi_cs_n`` 3, ``rst_n`` 3 and ``scan_en`` 2. The pads' joins within 5 um of a strap were taken out (64 of 127), and every strap was drawn on to its ring, with 18 links on to the pads' rail where a join of its own net lay. A whole sign-off run passed every check but ``gatesim``, 0 of 24:

.. code-block:: text

   fail synth/test=mbist,board=slow: fails from seed1, seed2, seed3: BENCH FAIL 1 errors, first: IDCODE 00000006 after jtag_trst_n
   fail synth/test=workload: fails from seed2, seed3: BENCH FAIL 12 errors, first: spi_miso gave 03 during a command byte

The sign-off simulates a hardened block without a model as its RTL, from random starts. The bench holds ``jtag_trst_n`` low from time 0 and gives ``spi_sck`` no edge before ``rst_n`` rises, so the TAP's and the SPI transmitter's RTL flops, which reset on an edge only, keep their random state; a netlist's flops get their reset level at power-on. The plain RTL bench passes because it starts every variable at zero. With the macro's final netlist as its model, the gate-level runs passed 24 of 24, and mutants (28 of 30, 19 of 20) and coverage (99.10% and 98.75%) still run on the RTL and equal the chip's. A real chip does not show it, since a silicon clear is level-sensitive; the bench is locked, and the fix (one ``jtag_tck`` and one ``spi_sck`` pulse during reset) is in the closing note of the run.

Layout 4: views mended against flat
-----------------------------------

The flat run passed in every mode and corner, but its table found the merged views optimistic on 734 port checks. Three crossing bounds were 2.2 ns optimistic (``rst_n`` recovery into ``spi_sck`` in ``capture``: flat +1.064 ns, views +3.237 ns), because a bound with ``-ignore_clock_latency`` ignores the capture clock's latency while the view's arc counts the macro's own insertion in its favour. Output hold was up to 70 ps optimistic (``dsp_data[19]``, late clock-to-output delays), and a few input setups up to 17 ps.

The merged views now add the latest insertion of their clock at the macro's registers to the three crossing arcs (``spi_cs_n`` against ``clk`` 1.671 ns at slow, ``host_data[0]`` and ``rst_n`` against ``spi_sck`` 2.377 ns), and 20 ps to every check and delay, and the top's SDC derates the macro's early cell delays by 10%. The table then found no optimistic path. The top's fill cells were also named apart from the macro's, which the GDS merge had joined by name (R56).

.. list-table::
   :header-rows: 1

   * - figure
     - layout 2
     - layout 3
     - layout 4
   * - signal wire
     - 35.9 mm
     - 35.9 mm
     - 35.9 mm
   * - straps fed from both rings
     - 17 of 35
     - 35 of 35
     - 35 of 35
   * - sign-off setup, worst (views)
     - +1.083 ns
     - +0.988 ns
     - +0.766 ns (``shift``, slow)
   * - sign-off hold, worst (views)
     - −0.580 ns
     - +0.111 ns
     - +0.090 ns (``shift``, fast)
   * - flat setup / hold / recovery / removal
     - not run
     - +1.018 / +0.106 / +1.064 / +0.232 ns
     - the same
   * - port paths optimistic in the views
     - not run
     - 734
     - 0
