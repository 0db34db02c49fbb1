r010: routed loads at the slow corner, by ECO
=============================================

r009 failed ``electrical`` on one pin: the flop ``u_core.u_interleaver.hold_data[30]`` drives the write data of the four interleaver banks, and its routed net carried 312.9 fF at the sign-off's slow corner against the flop's limit of 300 fF. The flow repairs loads at global route, with a 35% margin on the estimated wires, and its nominal extraction of the routed net gave 282 fF. The sign-off reads the same extraction with about 11% more wire capacitance at the slow corner (0.2674 pF of wire in both SPEF files, 312.7 fF in total at the pin).

A first ECO ran the design repair on the routed database with a 15% margin. It resized 22 cells and added 19 buffers for fanout and for its own crosstalk rules, but it estimates the wires again rather than reading the extraction, and the pin stayed at 312.7 fF. That attempt was dropped.

The ECO stage of commit 3c9b0ff (``flow/eco.tcl``, between detailed routing and the final views) extracts the routed design, scales every capacitance by 1.15 (``scripts/scale_spef.py``), and gives each cell pin over its limit the next drive strength of its own cell. It then legalizes, routes the touched nets again with the fill cells put back, and checks the loads once more. It fails if any pin stays over.

.. code-block:: text

   eco: 1 pins over their capacitance limit: {u_core.u_interleaver.hold_data[30]$_DFF_PP0_/Q}
   eco: u_core.u_interleaver.hold_data[30]$_DFF_PP0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   eco: 6 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - r009
     - r010
   * - capacitance at ``hold_data[30]/Q``, slow
     - 312.9 fF (limit 300)
     - under the limit, electrical 46 of 46
   * - setup slack, slow
     - +0.295 ns
     - +0.295 ns
   * - hold slack, fast
     - +0.065 ns
     - +0.065 ns

The sign-off checks ``electrical``, ``slack``, ``clocks`` and ``antenna`` passed on the new layout. A partial run with ``--record`` (lock, design, bench, size, placement, routing, slack, exceptions, constrained, power and goals, all passed) then renewed ``runs/signoff.csv`` for the outline, the restated limits and the ECO (commit c973e24). DRC, LVS and the other checks were left to the release run, r011.
