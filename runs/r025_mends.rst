r025: four mends, and revision 2, the macro and the chip on it laid out anew
==========================================================================

Four faults were mended in revision 2's sources and constraints. DSP inputs sampled at the first boundary after reset were acted on (``dsp_if`` had no slots-running qualifier). MBIST_STATUS could be captured torn, because running, done and the pass bits changed in one ``clk`` cycle and crossed bit by bit. The memory wrappers cleared their address, data and mask registers asynchronously while the macro clock ran, so a reset reaching them at different times could write a stray word. ``jtag_tdo`` was timed to the next falling edge, not to the tester's rising edge. The locked constraints now time it against the rising edge at 40% of the TCK period.

The RTL mends are in ``eco/rtl.patch``. The tests are in ``eco/tb.patch``. The first-boundary cases open the ``+test=rev2`` run of the sign-off's bench, and ``make rev2_controller_checks`` runs the status crossing with per-bit arrival delays for 2 to 5 engines and the reset-during-write run. Five new fault cases under ``tests/cases/rev2_bench`` undo each mend, and the bench must then fail. Run on the sources before the mends, the tests failed with, among others:

.. code-block:: text

   ERROR dsp_strobe and dsp_sync held into boundary 0: SYMBOLS 1 ERRORS 08, expected 0 and 0
   ERROR status crossing: running fell at clk edge 20823 and done rose at edge 20823
   ERROR capture 4.7 ns after the predicted end: MBIST status 000e04, running fell before done rose
   ERROR u_table_bank1: word 215 changed from ffffffffffffffff to bbfe76cfd0bfefcd under a reset that cut a write to word 235

Revision 2 is no longer the metal change of release 1.3: it is laid out by the chip's own stages from the patched sources (``rev2.mk``), as the macro always was. The metal change and the checks against releases 1.2, 1.3 and 1.5 moved to ``eco/rev2_metal.mk``, outside the build, and run at release 1.6 (commit 3619373). Each die was signed off in the working build with ``make macro_signoff``, ``make signoff_chip`` and ``make chip_hier_signoff``, on commit 979a859 with the later fixes to fault cases and proof models that this record names (they change no layout):

.. code-block:: text

   SIGNOFF OPEN olr_chip_rev2 (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN olr_core (not signed off): 30 passed; open: slack; not applicable: frozen, levels, faults
   SIGNOFF OPEN olr_chip_hier (not signed off): 29 passed; open: slack, levels; not applicable: frozen, rebuilt, faults

.. image:: images/r025_rev2_routed.png
   :width: 400

.. image:: images/r025_macro_routed.png
   :width: 300

.. image:: images/r025_hier_routed.png
   :width: 300

Layouts
-------

The first layout of revision 2 missed setup by 77 ps in the interleaver's byte position at the slow corner, and the routed ECO stopped on one inverter its own routes had taken to the load limit. The repairs had weighed every path against the ``jtag_tdo`` miss, which no repair can mend ("at this slack 1 % of the period is worth 1.8 % of area"). The flow now leaves ``jtag_tdo`` out of its repairs (``repair_skip_outputs``; the sign-off still times it), the routed ECO mends slew as well as load, buffers a driver without a stronger twin (a ``nand4_1`` driving 737 um read 2.56 ns of slew against 2.51 ns) and repeats on what its routes overload. A new ``tdo`` stage then feeds the TDO register's clock inverter straight from the ``jtag_tck`` pad (``eco/tdo_attempts``, attempt 2).

.. list-table:: Revision 2, slow corner, sign-off timing (ns)
   :header-rows: 1

   * - layout
     - setup, clk
     - ``jtag_tdo``
     - slew
   * - first, repairs aiming at ``jtag_tdo``
     - −0.077
     - −2.041
     - pass
   * - repairs without ``jtag_tdo``
     - +1.159
     - −2.305
     - 2 pins over (nand4_1)
   * - ECO mends slew
     - +1.159
     - −2.305
     - pass
   * - ``tdo`` stage (this run)
     - +1.159
     - −1.532
     - pass

The merged views of the chip on the macro take the new macro's latest register arrival on their three crossing arcs (``clk`` 1.993 ns, ``spi_sck`` 2.363 ns at the slow corner), and ``jtag_trst_n`` got one delay cell after the first top layout missed hold there by 28 ps at the fast corner.

jtag_tdo
--------

``jtag_tdo`` must be valid 4.7 ns after the tester's falling edge at 20 MHz. The board driver (0.25 ns), the ``jtag_tck`` input pad (0.82 ns) and the 30 mA output pad into 10 pF (4.29 ns) take 5.35 ns with an ideal register and wires (``eco/tdo_attempts/README.rst``). Three attempts were made on revision 2: the flow with the path in its repairs (−2.041 ns), the TDO register's inverter fed straight from the pad (−1.532 ns, kept), and the register moved to the ``jtag_tck`` pad with an ``sg13g2_buf_8`` driving the tdo pad (−1.279 ns). The third leaves the register 588 um from its spare cluster, beyond the 150 um every register keeps, so the layout keeps the second. The macro's limits leave its own share of the half period at nothing, and the chip on the macro adds the macro's 2.0 ns clock-to-tdo arc. All three are listed in ``signoff/pending``.

.. list-table:: jtag_tdo output setup slack (ns) and the TCK frequency for a tester that samples on the rising edge
   :header-rows: 1

   * - die
     - slow
     - typical
     - fast
     - TCK at the slow corner
   * - revision 2
     - −1.532
     - +0.838
     - +2.018
     - 15.3 MHz
   * - ``olr_core``
     - −2.031
     - −1.355
     - −0.951
     - by the host
   * - ``olr_chip_hier``
     - −3.456
     - −0.347
     - +1.248
     - 11.8 MHz

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2
     - ``olr_core``
     - ``olr_chip_hier``
   * - worst slack other than ``jtag_tdo`` (ns)
     - setup +1.159, hold +0.107, recovery +0.278, removal +0.296
     - setup +0.965 (``scan_en``, ``shift``), hold +0.096, removal +0.095
     - setup +0.699 (``rst_n``, ``shift``), hold +0.162; flat ``jtag_tdo`` −3.416, the rest met
   * - die (um)
     - 2,840.16 x 2,846.34
     - 2,112.96 x 2,109.24
     - 2,895.48 x 2,895.48 um, clearance 9.60 and 11.34 um
   * - cells
     - 17,929 synthesized, 24,517 placed, 53.35% of the core
     - 17,758 synthesized, 24,328 placed, 53.3% (own script)
     - 88 cells of its own
   * - clock from the pad or pin (slow / fast)
     - 2.052 / 0.915 ns insertion, skew 0.474 / 0.235 ns
     - 2.033 / 1.023 ns insertion, skew 0.435 / 0.278 ns
     - insertion 2.517 / 1.117 ns from the pad, skew 0.453 / 0.253 ns
   * - hold buffers
     - 4.68%
     - 5.30%
     - 5.34% over both levels
   * - power, MBIST and functional
     - 44.05 mW, 29.57 mW
     - 38.32 mW, 12.27 mW
     - 43.97 mW (MBIST, the macro's own included)
   * - drop at the MBIST workload
     - 0.169% (VDD), 0.147% (VSS)
     - 0.072%
     - 0.197% top, 0.269% with the macro's
   * - decks
     - DRC with the extra rules 0, LVS 25 of 25, stricter antenna deck 0
     - DRC 0, LVS 12 of 12, stricter antenna deck 0
     - DRC 0 with the extra rules, LVS 23 of 23, stricter antenna deck 0
   * - bench, gate level, mutants, coverage
     - 17 of 17, 24 of 24, 28 of 30 and 19 of 20, 99.10% and 98.76%
     - 17 of 17, 24 of 24, 26 of 30 and 18 of 20, 99.10% and 98.76%
     - 17 of 17, 24 of 24, 28 of 30 and 19 of 20, 99.10% / 98.76%

Not run or failed
-----------------

- The macro's host-metal check (``make check_macro_host_metal``) fails on ``jtag_tdo`` alone, in every case, mode and corner, because it holds every end to 0 or more. The host's straps move that slack by 2.1 ps at most (−2.0888 ns bare, −2.0909 ns with the straps, flow extraction). ``make macro_signoff`` therefore exits 1.
- Two view fault cases of the macro planted 5 ps of optimism where the new views are up to 6 ps pessimistic, so they missed two expected messages. They now plant 8 ps and fail as they should.
- The mutant proofs of 12 and 23 failed once the wrappers' address, data and mask registers lost their reset, since the two designs then differ on an idle macro's pins. The proof models now pass those pins to the cut array only with their port's enables, and all six proofs pass.
- The chip on the macro's own checks (``build/hier/checks/summary.rpt``): ``hier_flat_checks`` fails on ``jtag_tdo`` alone (flat −3.416 ns slow, −0.311 ns typical; every other end of the flat run is met and no port path is optimistic in the views). ``hier_views_fault`` and ``hier_sim_check_faults`` failed because five of their fault cases named the old macro's templates, chain lengths and cell names (``$_DFF_PP0_`` became ``$_DFF_P_`` without the reset); the cases were rewritten for the new macro, and both targets then passed on their own after the run. With a failed line in the summary the top's hand-off manifest was refused, so ``build/hier/handoff`` has no manifest.
- ``levels`` of the chip on the macro is open because the macro's own run is OPEN.
- No clean-checkout run of ``make signoff`` was made. The three sign-offs ran in the working build, one after another as the make targets order them, with the record rows renewed before each.
- ``make signoff_base`` was not run. The flow scripts changed, so the base layout of ``rtl/`` no longer equals release 1.2.
