r002: first placement of the whole design
=========================================

The first placement of the real RTL (commit c0fffe0) was legal, with eight chains of 509 to 510 flops and three lockup latches, but failed timing and the utilization band.

.. code-block:: text

   worst slack -32.085 ns
   total negative slack -57.146 ns
   core 4774837 um2, cells 409089 um2, macros 1842094 um2, utilization 47.1%

Diagnosis:

- ``spi_cs_n`` into the first stage of the SPI reset-hold synchronizer carried its 40 ns input delay on ``spi_sck`` into the one-period crossing bound of ``clk``. The bound now counts the port's own 40% plus one ``clk`` period.
- The scan heads of the ``spi_sck`` domain take ``host_data`` on their scan inputs, which the kit's scan flops time in every mode (−6.3 ns). That path shifts only with both clocks on one edge, so it is bounded by the port's 14 ns plus one ``clk`` period.
- Once those were bounded, the worst path was the rising edge of ``rst_n`` through ``reset_sync``'s AND gate to the reset pins of every register (−0.157 ns recovery). In mission modes the port's rising edge never reaches the registers directly, because the synchronizer holds its output low for two cycles. ``reset_sync`` now selects the synchronized release unless ``test_mode`` is high, so case analysis removes that path instead of an exception (r003).
- The core side was set by the macro field (2,185.6 um), wider than the 53% target (2,086 um) or the pad ring (2,120 um), which left 47% utilization. The floorplan correction is the next flow change: macros flush with the core's east and west edges, where they have no pins, and the core sized by the pad ring.

Not run: clock tree, routing, hold.
