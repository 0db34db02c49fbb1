r003: placement after the constraint and reset fixes
====================================================

Commit 072cbc6, five MBIST engines, flow through detailed placement, timing at the slow corner in ``func`` with scan flops, clock gates, 5% derates and 0.3 ns uncertainty, clocks ideal.

.. code-block:: text

   worst slack 0.923 ns
   total negative slack 0.000 ns
   core 4774837 um2, cells 420126 um2, macros 1842094 um2, utilization 47.4%
   8 chains of 517 to 518 flops
   FAIL: utilization 47.4% lies outside 50 to 60%

The worst paths are the interleaver's position update from ``dinv`` (+0.92 ns) and the 1024 x 64 read paths into the wrapper output registers (+0.95 ns). The placed netlist with its chains was proved equal to the RTL with ``scan_en`` held at 0, and the early sign-off run on the placed DEF passed ``sdc``, ``constrained`` and ``exceptions`` in all five modes, once the layout used the LEF views that the sign-off reads.

.. image:: images/r003_placed.png
   :width: 400

All logic sits in the channels and the west column, and the south band is empty. The floorplan check fails on utilization, which r002 explains.
