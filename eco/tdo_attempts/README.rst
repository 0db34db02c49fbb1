jtag_tdo output budget
======================

``jtag_tdo`` is launched by ``u_core.u_jtag_tap.tdo_q`` on the falling edge of jtag_tck and sampled by the board on the next rising edge. The register is an ``sg13g2_dfrbpq_1`` with its own clock inverter (``u_core.u_jtag_tap._387_``). The output delay of 40% of the 50 ns period leaves the data 4.7 ns after the falling edge at the jtag_tck pin, once the 0.3 ns setup uncertainty is taken off. The figure holds at the slow corner (1.08 V, 125 C) with 10 pF on the pad. Both pads are on the south edge, jtag_tck at x = 1527 um and jtag_tdo at x = 2220 um.

The flow itself was the first attempt. With the path in view of the repairs it reached -2.04 ns. The flow now leaves the path out of its repairs, and the routed database of revision 2 gives -2.305 ns at the sign-off. The two scripts here are the second and third attempts, each an ECO on a copy of that database.

Path in revision 2
------------------

The register sits beside the tdo pad, at the end of a clock tree that first runs west to x = 833 um and back. The sign-off's slow-corner path reads:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - delay (ns)
   * - board driver into jtag_tck
     - ``sg13g2_buf_4``
     - 0.246
   * - input pad, falling
     - ``sg13g2_IOPadIn``
     - 0.814
   * - clock tree, six buffers and the inverter
     - ``clkbuf_0__053_`` to ``_387_``
     - 0.966
   * - clock to Q
     - ``sg13g2_dfrbpq_1``
     - 0.493
   * - output pad into 10 pF, rising
     - ``sg13g2_IOPadOut30mA``
     - 4.487
   * - valid after the falling edge
     -
     - 7.005

Attempt 2, a clock branch of its own
------------------------------------

``attempt2.tcl`` takes the inverter off its leaf buffer, feeds it from the jtag_tck pad's p2c net, places it beside the root buffer and sizes it to ``sg13g2_inv_8``. The inverter drives the 600 um branch to the register by itself, so the branch has no buffer. The register stays beside the tdo pad. Three tree buffers served only this register (``clkbuf_4_1_0__053_``, ``clkbuf_5_4__f__053_`` and ``clkbuf_leaf_23__053_``) and are removed. The inverter was also tried at sizes 4 and 16, and from the root buffer's output, and each was 0.02 to 0.17 ns slower in the flow's extraction.

The falling edge now reaches the register 0.81 ns earlier. The input pad is 0.04 ns slower, because p2c also drives the inverter, and the register's clock to Q grows by 0.04 ns with the slower edge at the end of the branch. The output pad's delay is unchanged.

Attempt 3, the register at the jtag_tck pad
--------------------------------------------

``attempt3.tcl`` places the inverter, the register and a new ``sg13g2_buf_8`` (``tdo_data_buffer``) in a row beside the root buffer. The inverter is fed from p2c as in attempt 2, and the same three tree buffers are removed. The buffer drives the 700 um net ``tdo_pad_data`` to the tdo pad's c2p, so the long wire is on the data side. An ``sg13g2_buf_16`` there loaded the register more than it gained on the wire (-1.32 ns against -1.28 ns in the flow's extraction), and an ``sg13g2_buf_4`` gave -1.38 ns. A second buffer at the pad was not used, because the c2p slew is already 0.10 ns and the pad's delay falls by under 0.05 ns for a faster edge.

Results
-------

The sign-off measured each DEF with ``--only slack,clocks,electrical,placement,routing,antenna``, through a copy of ``signoff/olr_chip_rev2.toml`` that names it. The slack is the same in all five modes.

.. list-table:: jtag_tdo output setup slack (ns)
   :header-rows: 1

   * - layout
     - slow
     - typical
     - fast
     - valid after the falling edge, slow
   * - revision 2
     - -2.305
     - +0.346
     - +1.691
     - 7.005 ns
   * - attempt 2
     - -1.532
     - +0.838
     - +2.018
     - 6.232 ns
   * - attempt 3
     - -1.279
     - +0.991
     - +2.100
     - 5.979 ns

.. list-table:: attempt 3 at the slow corner
   :header-rows: 1

   * - stage
     - delay (ns)
   * - board driver
     - 0.246
   * - input pad, falling, p2c at 27.7 fF
     - 0.825
   * - inverter
     - 0.070
   * - clock to Q
     - 0.306
   * - ``tdo_data_buffer`` and the 700 um net
     - 0.169
   * - output pad into 10 pF, c2p slew 0.10 ns
     - 4.363
   * - valid after the falling edge
     - 5.979

Every other check kept its worst figure in both ECOs. The worst setup slack elsewhere stays +1.159 ns, hold +0.107 ns (fast), recovery +0.278 ns, removal +0.296 ns and output hold +0.730 ns. Slew, capacitance and fanout pass 46 of 46 items, and the worst clock slew stays 98.3 ps. The jtag_tck port skew, which in revision 2 was set by the late ``tdo_q``, is now set by the early one and stays within its 1.5 ns limit.

.. list-table:: jtag_tck at the port registers, slow corner
   :header-rows: 1

   * - layout
     - ``tdo_q`` clock arrival
     - mean
     - port skew
   * - revision 2
     - 1.901 ns
     - 1.488 ns
     - 0.413 ns
   * - attempt 2
     - 1.131 ns
     - 1.499 ns
     - 0.368 ns
   * - attempt 3
     - 1.059 ns
     - 1.464 ns
     - 0.405 ns

The router left no violation on the rerouted nets, and the placement, routing and antenna checks pass on both layouts. DRC, LVS, equivalence, the gate-level simulations and IR drop were not run on either layout.

Lower bound
-----------

With an ideal register and ideal wires, the path is the board driver and the two pads. The figures come from the slow Liberty views, ``sg13g2_stdcell_slow_1p08V_125C`` for the driver and ``sg13g2_io_slow_1p08V_3p0V_125C`` for the pads, at the smallest load and input transition of each table. The sign-off adds its 5% late derate to every stage.

.. list-table::
   :header-rows: 1

   * - term
     - table point
     - Liberty (ns)
     - with 5% derate (ns)
   * - ``sg13g2_buf_4`` into the pad
     - 0.233 pF
     - 0.235
     - 0.247
   * - ``sg13g2_IOPadIn`` pad to p2c, falling
     - 0.024 pF, driver's slew
     - 0.779
     - 0.818
   * - ``sg13g2_IOPadOut30mA`` c2p to pad, rising
     - 0.02 ns, 10 pF
     - 4.082
     - 4.286
   * - valid after the falling edge
     -
     - 5.096
     - 5.351
   * - slack against 4.7 ns
     -
     - -0.396
     - -0.651

The falling output is faster (3.907 ns), so the rising one sets the bound. No placement, buffering or clocking of the register can meet the budget, because the pads and the board driver alone take 5.10 ns. Attempt 3 lies 0.63 ns above the derated bound, which is the inverter, the register, the buffer and the slower edge at c2p. Only a faster output pad, a smaller board load or a later sampling point can close the path.

Choice for the layout
---------------------

Attempt 2 is the chip flow's ``tdo`` stage (``flow/tdo.tcl``), run on the routed ECO's database before the final stage, and revision 2's layout has its -1.532 ns. Attempt 3 gains 0.25 ns more but moves ``tdo_q`` 588 um from its nearest spare cluster, beyond the 150 um that every register must keep (``check_spares``), so it stays here.

Running the scripts
-------------------

The scripts are not part of the build. Each runs from the project root in the router's batch mode (the ``layout`` call of ``tools/tools.mk``), with ``FLOW_BUILD`` set to a copy of ``build/rev2/flow``. It reads ``final.odb`` there, reroutes the changed nets, and writes ``tdo_attempt2`` (or ``tdo_attempt3``) as ``.odb``, ``.def`` and ``.spef`` beside it, with the jtag_tdo path in the log.
