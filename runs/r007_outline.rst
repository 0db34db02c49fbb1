r007: outline at 53% and the arrangement of the macro rows
==========================================================

The layout of r006 had a core of 2,120 um, set by the 28 pads of the east side, at 51.0% utilization. The die was 8,307,708 um2 against a goal of at most 8,135,000 um2. One core supply pad moved from the east to the south side (plan, Floorplan). The core was then sized at 53% from the netlist to 2,073 um, and the two 1024 x 64 columns were set 5 um apart, so that the macro field fits the smaller core. The die is now 2,833.44 x 2,835.00 um, 8,032,802 um2.

Four layouts were taken to global route on the same netlist, with 8 threads: the r006 outline (commit a00adc1), the new outline with the r006 channels (B), and the new outline with the tone and interleaver channels widened by 150 and 200 um (C1) or by 80 and 100 um (C2). Slack is the worst at global route over the slow and fast corners, with propagated clocks and the flow constraints.

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ns)
     - hold (ns)
     - overflow
     - wire (m)
     - tightest gcell
     - placed utilization
   * - r006 outline, channels 240 and 280 um
     - +0.905
     - +0.091
     - 0
     - 2.329
     - 93%
     - 50.3%
   * - B: 2,073 um core, channels 240 and 280 um
     - +0.652
     - +0.101
     - 2 (TopMetal2)
     - 2.381
     - 94%
     - 52.7%
   * - C1: channels 390 and 480 um
     - +0.865
     - +0.019
     - 2 (TopMetal2)
     - 2.249
     - 96%
     - 52.6%
   * - C2: channels 320 and 380 um
     - +0.740
     - +0.073
     - 2 (TopMetal2)
     - 2.254
     - 107%
     - 52.6%

In every layout the worst setup paths lie inside the interleaver's address arithmetic (``dinv`` to ``byte_position``). Their logic depth sets them, not the wire, so the outline alone costs little. C1 gives the shortest wire and the best setup slack of the three new layouts, and it was taken. Its hold slack at global route is repaired by the later stages (+0.089 ns at the fast corner after routing).

The overflow of two tracks on TopMetal2 was the same in all three new layouts, at the ``clk`` pad's core pin:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:_043_
   	comment: capacity:1 usage:3 congestion:2
   	bbox = (2505.6000, 1519.2000) - (2512.8000, 1526.4000) on Layer -

The pad edge leaves one TopMetal2 track to the pad's core pin, and the tree's double width and spacing on the root net needs three. The nets from the clock pads to their root buffers now take the default rule (commit c87c59d), and global routing ends with no overflow. Routed on the netlist of that commit, C1 gave +0.607 ns of setup slack at the slow corner and +0.089 ns of hold slack at the fast corner in the flow's own timing, and the router reported no violations.

Not compared: a region that holds the SPI slave, TAP and MBIST control in the south band (plan, Floorplan, gives the reason), and detailed routing of B and C2.
