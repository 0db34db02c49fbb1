r019: the hard macro's first layouts
=====================================

The framer core of revision 2 laid out as the hard macro ``olr_core`` (plan, Hard macro), from its first route to the layout that the release signs off. Each stage of the flow takes seconds to two minutes, so every layout below was routed to the end and judged by the sign-off's timing checks (``--only slack,clocks``, about 2.5 minutes) on its extracted parasitics; the first and the last were judged whole. The chip's scripts that the macro shares still make the chip: its synthesized netlist and the base's ``final.def`` (``bac84a21…``) were rebuilt byte-identical after each change to a shared script.

.. image:: images/r019_macro_routed.png
   :width: 400

The picture is the last layout, routed: the chip's SRAM arrangement, the pins on the sides of the chip's pads, the brown ring of routing blockages in the 15 um margin, and the SPI slave's region in the south band.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - worst setup, slow (ns)
     - worst hold (ns)
     - what it showed
   * - 1
     - first route, draft constraints
     - −2.295 (flow's own report)
     - +0.088
     - the whole flow ran in 90 s with no router violation; the miss was the draft's crossing bound on ``spi_cs_n``, smaller than its own 50 ns input delay
   * - 2
     - the five mode files, a rising edge flop at the head of chain 0, the reset-release multicycles
     - −0.812 (recovery, ``shift``)
     - +0.036
     - only ``shift`` missed: ``rst_n`` and ``scan_en`` reach the eight falling edge SPI registers with 2 ns before their falling edge (8 endpoints each)
   * - 3
     - the SPI slave in a region of the south band beside its pins
     - −0.823 (setup, ``shift``)
     - +0.106
     - no better: the inputs count from ``clk``'s mean arrival (1.76 ns) and the ``spi_sck`` tree reached those registers in 0.49 ns
   * - 4
     - two delay cells at the ``spi_sck`` root
     - +0.492
     - +0.106
     - every slack item passed; the first whole run (below)
   * - 5
     - after the plan's review: pins 40 um from flush macros, no signal wire in the margin, 0.2 ns of ``clk`` to ``spi_sck`` skew in ``shift``
     - −0.113 (recovery, ``shift``)
     - +0.107
     - the added uncertainty took the reset release to the SPI transmitter below 0
   * - 6
     - a third delay cell at the ``spi_sck`` root, clock nets on Metal1 to Metal5
     - +0.374
     - +0.107
     - the last layout of this record (``final.def`` SHA-256 ``b9488ab6…``); the release layout of r020 came after the margin blockages, the 10 um pin spacing and the NWell gap fill

The worst path of layout 5, in ``shift`` at the slow corner:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_spi_slave.shift_out[2]$_DFF_NN0_ (recovery check against rising-edge clock spi_sck')
     1.6242   u_rs_buffer1.rdata[7]$_DFF_PP0_/CLK      (the reference register at clk's mean arrival)
    18.0000   19.6242 ^ input external delay
              21.0524   data arrival time          (a rebuffered branch of the reset tree, 1.43 ns)
    20.0000   clock spi_sck' (rise edge)
              21.6629   shift_out[2]/CLK           (two delay cells, 1.23 ns, then the tree)
    -0.5000   inter-clock uncertainty
    -0.2231   library recovery time
              -0.1125   slack (VIOLATED)

Fill density
------------

The chip's fill raster left Metal3 of the macro at 35.92% against the kit's 35% floor, 0.92 points and short of the project's margin of a point, because more of the macro lies under SRAMs, which draw less Metal3 than the fill. Metal3 and Metal4 fill now use a raster with 1 um gaps instead of 1.2 um (the kit's filler space is 0.42 um), which gave Metal3 36.94% and Metal4 37.34% on layout 5; the smallest margin was then Metal5's, 1.76 points.

The first whole run
-------------------

``signoff run signoff/olr_core.toml`` on layout 4 took 26 minutes, the DRC with the extra rules most of them.

.. code-block:: text

   PASS  slack        105 of 105 items passed, 120 s
   PASS  clocks       55 of 55 items passed, 160 s
   PASS  gatesim      24 of 24 items passed, 440 s
   PASS  power        5 of 5 items passed, 672 s
   PASS  routing      6 of 6 items passed, 685 s
   FAIL  mutants      1 of 2 items passed, 760 s
           fail all: 80 % (at least 85), 24 of 30 caught
   PASS  ir           2 of 2 items passed, 780 s
           note: static, with ideal supplies: VDD at the 612 points of power.sources; VSS at the 595 points of power.sources
   PASS  lvs          12 of 12 items passed, 905 s
   PASS  drc          3 of 3 items passed, 1545 s
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for olr_core: run once with --record, and commit it
   SIGNOFF FAIL olr_core (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (layout 4)
   * - setup, hold (worst of every mode and corner)
     - +0.515 ns, +0.107 ns
   * - ``clk`` insertion, skew (sign-off's figures)
     - 1.820 ns, 0.230 ns
   * - MBIST power, drop
     - 38.42 mW, 0.049% (0.59 mV)
   * - die
     - 2,112.96 x 2,109.24 um, 4,456,740 um2
   * - mutants, control
     - 24 of 30, 18 of 20

The mutants draw of the macro differs from the chip's, because its names lack the ``u_core.`` prefix. Two of its survivors were caught by checks added to revision 2's bench (a coupling fault planted in the SRAM models for ``+test=mbist_faults``, and ``rst_n`` pulsed between two ``clk`` edges in test mode as an SPI transfer starts, in ``+test=reset``), which gave 26 of 30 (verification notes). The record check needs rows of the macro in ``runs/signoff.csv``, written by a run with ``--record`` on the release layout.

What was not run here
---------------------

The own checks and the hand-off views were run on these layouts by the targets that ``make signoff`` runs, and their results are in the release run's record. The drop with the host's straps at the other offset, the margin check and the reset-release proof came after these layouts.
