r018: release 1.3, revision 2 as a metal-only change on release 1.2
===================================================================

``git clone`` of commit 63950ab into ``/work/release13``, beside the locked files, with ``build`` linked to an empty folder, then ``make signoff``: synthesis and the layout of release 1.2 from the locked files, the base check against release 1.2, the patched sources of revision 2 and their synthesis, the change on the release 1.2 database, the own checks of revision 2 with the stricter antenna deck beside them, the whole ``signoff run signoff/olr_chip_rev2.toml``, the functional power run and the hand-off views of revision 2. It ran for 66 min 47 s on 15 cores, and ``make`` exited 0.

.. image:: images/r018_routed.png
   :width: 400

.. code-block:: text

   PASS: the DEF and all 60 GDS items equal the release
   PASS  lock         2 of 2 items passed, 2 s
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  frozen       10 of 10 items passed, 310 s
   PASS  rtl          6 of 6 items passed, 493 s
   PASS  power        5 of 5 items passed, 777 s
   PASS  routing      5 of 5 items passed, 873 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 1003 s
   PASS  lvs          25 of 25 items passed, 1599 s
   PASS  drc          3 of 3 items passed, 2481 s
           note: not counted: 1446 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS olr_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults

   functional power run (+test=workload, mode func, 349,854 to 965,893 ns)
   PASS  power        4 of 4 items passed, 130 s
   figures: power_mw=29.326

The DRC ran the kit's 863 rules with the extra rules and the density deck on the GDS of revision 2 and found no marker. Every own check of revision 2 passed (final-netlist MBIST with IDCODE 0x20D50001 and all ten macros, shift through the eight chains, the four-state simulation, utilization, hold buffers, clock tree at both corners, TDO, fill density, the spare check with the used spares and version 2, the macro clocks), the own checks' fault cases failed as they should, and the stricter antenna deck found 0 markers. The manifest names checkout 63950ab, the database ``build/rev2/flow/final.def`` (SHA-256 ``573752a3…``) and the sign-off report with verdict PASS. ``.ci/run`` passed on a clean clone of the same commit with an empty HOME in 6 min 9 s.

Base
----

The base was rebuilt from the locked files, and ``make check_base`` found ``final.def`` byte-identical to release 1.2 (SHA-256 ``bac84a21…``) and the GDS equal item by item, all 58 layer and datatype items, the structure references and the library header. The raw SHA-256 of the GDS is not stable. Two builds of release 1.2 from the same commit gave ``60214aca…`` and ``c16881d0…``, and a third clean build gave ``29176e68…``, because the library and structure records carry the date of writing. With those dates zeroed the two builds are equal, so the check compares each layer's records with the dates left out, against ``eco/base_release12.txt``.

The change
----------

The flag is set from the SWAPS count. A first plan took it from ``trigger_stage``, the register after the swap select, but that net drives the framer's and interleaver's trigger registers 450 um away and has 301 um of TopMetal1 and 20 um of TopMetal2. A load on it would have rerouted a net on the top metals. The spare list of release 1.2 gave these spares, each the one with the least wire to the nearest pin of every net that it joins:

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - nets joined
   * - ``swap_seen``
     - ``spare_36_flop``
     - D ``swaps[0]``, RESET_B ``net6223`` (core reset, 7 loads before)
   * - swap compare
     - ``spare_36_xnor2``
     - ``swaps[0]``, ``swap_seen``, out ``rev2_swap_set_n``
   * - ``swap_taken``
     - ``spare_31_flop``
     - D ``rev2_swap_taken_d``, RESET_B ``net5550`` (core reset, 3 loads before)
   * - hold of the flag
     - ``spare_36_nand2``
     - ``swap_taken``, CLEAR term ``_1014_``, out ``rev2_swap_hold_n``
   * - next state of the flag
     - ``spare_31_nand2``
     - ``rev2_swap_set_n``, ``rev2_swap_hold_n``, out ``rev2_swap_taken_d``
   * - STATE bit 7 term
     - ``spare_31_aoi21``
     - address-0 select ``_0745_``, ``swap_taken``, read mux bit 7 ``_0904_``, out ``rev2_read7_n``
   * - STATE bit 7 out
     - ``spare_31_inv``
     - out ``rev2_read7`` to ``_1947_`` A1
   * - REJECT reason hold
     - ``spare_36_mux2``
     - S ``_0193_``, A1 buffered CLEAR term ``net1455``, out to the four reason hold gates
   * - REJECT bit 7 hold
     - ``spare_41_mux2``
     - S ``net1455``, A1 ``_0901_``, A0 the cluster's tie-high, out to ``_2165_`` B1

The IDCODE cells ``u_bit_28`` (tie-high) and ``u_bit_29`` (tie-low) swapped their nets. The first route attempt found ``spare_36_aoi21`` blocked: a held Metal2 wire of the clock leaf ``clknet_leaf_38__043_`` lies over its pin, and the router left a short there. The connect stage listed it as blocked and took ``spare_31_aoi21``, so no held net was routed again. Two tie-high cells (clusters 31 and 36) lost their only load and keep their nets. A first layout had opened their outputs, and the frozen check counted both as removed cells (``cells_removed`` 2), so they now keep a net without a load.

Thirty nets were routed again (``nets_rerouted`` 30): 23 nets whose pins changed, among them nine tie nets of the three clusters, the CLEAR term ``_1014_`` with its 750 um and the two version nets, and the seven new nets. Their wiring is 3,407 um with 383 vias, on Metal1 (17 um), Metal2 (56), Metal3 (449), Metal4 (1,430) and Metal5 (1,453), and none on the top metals. The other 24,087 routed nets were held as special wiring in the scratch database and keep their wiring as release 1.2 has it. Metal1 to Metal5 and Via1 to Via4 changed, so their fill was made again. TopMetal1, TopMetal2, Activ and GatPoly kept the base's fill.

Timing of the new paths
-----------------------

From the flow's own extraction of the changed layout, mode ``func``:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow (ns)
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``swap_seen`` (``spare_36_flop``)
     - 8.175
     - 0.683
     - 8.745
     - 0.249
   * - ``swap_taken`` (``spare_31_flop``)
     - 4.923
     - 0.871
     - 7.419
     - 0.328
   * - ``tx_data[7]``
     - 3.655
     - 0.747
     - 6.866
     - 0.276
   * - ``reject_flag``
     - 4.460
     - 0.773
     - 7.215
     - 0.279
   * - ``reject_reason[0]`` to ``[3]``, worst
     - 4.395
     - 0.690
     - 7.187
     - 0.243

No delay or buffer spare was needed. The CLEAR term ``_1014_`` (nand4) has a rising slew of 0.52 ns at the slow corner with its one new load (design review R31).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r017 (release 1.2)
     - r018 (revision 2)
   * - setup, mission modes / shift
     - +1.014 / +0.935 ns
     - +1.014 / +0.935 ns
   * - hold
     - +0.105 ns
     - +0.105 ns
   * - insertion and skew, slow
     - 2.301 / 0.542 ns, 0.781 early to late
     - 2.301 / 0.544 ns, 0.783 early to late
   * - insertion and skew, fast
     - 0.997 / 0.225 ns
     - 0.997 / 0.226 ns
   * - hold buffers
     - 4.39%
     - 4.39%
   * - functional power / MBIST power
     - 29.33 / 43.68 mW
     - 29.33 / 43.68 mW
   * - drop at the larger workload
     - 0.17%
     - 0.17% (2.02 mV)
   * - wire length
     - 1,762,340 um
     - 1,763,718 um
   * - DRC with the extra rules, LVS
     - 0 markers, 25 of 25
     - 0 markers, 25 of 25
   * - stricter antenna deck
     - 0 markers
     - 0 markers
   * - fill density, smallest margin
     - 1.71 points (Metal1)
     - 1.71 points (Metal1)
   * - bench, mutants, coverage
     - 11 runs; 28/30, 19/20; 99.09% lines, 98.75% branches
     - 12 runs; 28/30, 19/20; 99.10% lines, 98.75% branches
   * - cells after synthesis
     - 17,949
     - 17,898

Skew grew by 2 ps at the slow corner and 1 ps at the fast corner. No clock net and no clock cell changed (``clock_tree`` 0 changes), so the cause is the coupling of the new wires beside clock leaves in cluster 36 and 31. Synthesis of the patched RTL gives fewer cells than release 1.2's, but the layout keeps release 1.2's netlist with the spares wired in, so the cell count of the layout is unchanged.

Not run
-------

No ``--release`` run was made: it leaves the extra DRC rules out above 10,000 cells. ``make signoff`` no longer runs the proofs against release 1.0 and 1.1 (``equiv_gating``, ``equiv_revision``), since revision 2 changes the controller and the version on purpose; ``make signoff_base`` keeps them for the base, and r017 is their last run. The bench's controller checks on internal signals run in CI (``make rev2_controller_checks``), not in the sign-off.
