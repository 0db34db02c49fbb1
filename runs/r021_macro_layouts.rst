r021: the hard macro's layouts of release 1.5
==============================================

Release 1.5 lays ``olr_core`` out anew so that its signal wire keeps off TopMetal1, under the host's TopMetal2, wherever the floorplan lets it (plan, Hard macro, Routing layers), and adds spare flops on ``spi_sck`` and ``jtag_tck``. The floorplan, the grid and the outline are release 1.4's. Each layout below was routed to the end in its own build folder and judged by the sign-off's timing checks (``--only timing``, about 3 minutes) on its extracted parasitics. The change plan was read by a reviewer before layout 8c (design review, R43 to R49), and layouts 8a and 8b are the cases that the reading worked.

.. image:: images/r021_layout8a_routed.png
   :width: 400

The picture is layout 8a. The light blue vertical wires on TopMetal1 still cross the middle and south rows of SRAMs outside the corridor above the north pins. The release layout is pictured in r022.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - signal wire on TopMetal1
     - worst setup / hold (ns)
     - what it showed
   * - r020
     - release 1.4
     - 90.2 mm on 265 nets
     - +0.271 / +0.072 (sign-off)
     - the starting point
   * - 8a
     - TopMetal1 without capacity outside the corridor by global-routing adjustments, two spare flops each on ``spi_sck`` and ``jtag_tck``
     - 15.8 mm on 41 nets, 10.9 mm on 30 nets outside the corridor
     - +0.854 / +0.099 (flow's own report, ``func``); recovery in ``shift`` −0.42 at ``u_spi_slave.miso_q`` on the flow's extraction
     - the global router overflowed onto the layer anyway (first-route overflow 15,499 tracks against 9,477), and the SPI slave's reset hung behind the detoured trunk (design review, R43, R44)
   * - 8b
     - routing blockages on TopMetal1 between the stripes outside the corridor, the DSP pins beside the tone channel
     - 5.7 mm on 16 nets, all in the corridor
     - removal in ``shift`` −0.153 (fast), 13 endpoints; slew over the limit at 4 pins (slow)
     - the global routes converged to 1 track of overflow with 2.45 m of wire against 2.29 m; the repairs before routing had not seen the ``shift`` paths as routed (R44)
   * - 8c, first try
     - a round of repair in ``shift`` after the ECO: hold misses, weak drivers
     - 5.7 mm on 16 nets
     - +0.014 / +0.105 (sign-off)
     - removal was repaired, but ``scan_en`` reached ``u_spi_slave.shift_out[6]`` with 0.014 ns to spare, behind a 0.64 ns delay cell of the scan enable tree
   * - 8c
     - the falling edge registers' scan enables on a buffer of their own at the port buffer
     - 5.7 mm on 16 nets
     - +0.763 / +0.105 (sign-off)
     - every timing check of the sign-off passed; the release layout (``final.def`` SHA-256 ``6154525b…``)

Layout 8c's worst setup path before the branch, in ``shift`` at the slow corner:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_spi_slave.shift_out[6]$_DFF_NN0_ (rising edge-triggered flip-flop clocked by spi_sck')
    18.0000   19.6216 v input external delay
     0.1455   19.8107 v input16/X (sg13g2_buf_16)
     0.6406   20.4513 v scan_en_buffer_819/X (sg13g2_dlygate4sd2_1)
     ...      21.3858 v u_spi_slave.shift_out[6]$_DFF_NN0_/SCE
   -0.50 inter-clock uncertainty, capture at 22.2615 (spi_sck' through three delay cells)
              0.0140   slack (MET)

Channels
--------

The nets that cross a row of SRAMs, counted on the routed DEF of layout 8c against r020:

.. list-table::
   :header-rows: 1

   * - crossing
     - r020
     - layout 8c
   * - the 5 um gap between the SRAM columns, middle row
     - 13 nets, three clock nets
     - 17 nets, the same three clock nets
   * - the same gap, south row
     - 2
     - 7
   * - the west channel at 1,170 um
     - 34 (6 on Metal2, 28 on Metal4)
     - 173 (82 on Metal2, 91 on Metal4)

The detailed router routed layout 8c with 0 violations, and the sign-off's routing check passed (r022).

Not checked here
----------------

Layouts 8a and 8b were judged on timing and wire alone; their decks, power and own checks were not run. The fill density of layout 8c came to 36.0% on Metal3 and Metal5 with the 1 um raster, under the point of margin that the own check asks, so the release closes the raster on those layers (r022).
