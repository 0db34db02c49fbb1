r004: first whole sign-off run on the routed chip
=================================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit 39ee99f: synthesis, layout through the sealed GDS, the own checks and the whole ``signoff run``, in 29 minutes on 15 cores. The verdict was SIGNOFF FAIL, with 28 checks passed and one failed.

.. code-block:: text

   FAIL  slack        103 of 105 items passed, 96 s
        fail output_setup/shift/slow_1p08V_125C: -3.8468 ns (at least 0), u_core.u_spi_slave.miso_q$_DFF_NN0_/Q to spi_miso
        fail output_setup/shift/typ_1p20V_25C: -0.94155 ns (at least 0), u_core.u_spi_slave.miso_q$_DFF_NN0_/Q to spi_miso
   PASS  lvs          25 of 25 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1484 s
   SIGNOFF FAIL olr_chip (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 2,880.48 x 2,884.14 um, 2,120.16 x 2,120.58 um
   * - utilization
     - 50.95% (cells 448,808 um2, macros 1,842,094 um2)
   * - setup slack, slow / typical / fast, in func, capture, mbist and jtag
     - +0.646 / +2.636 / +3.619 ns
   * - setup slack in shift, slow / typical / fast
     - −3.847 / −0.942 / +0.546 ns (``spi_miso`` alone)
   * - hold slack, slow / typical / fast
     - +0.262 / +0.166 / +0.091 ns in the mission modes; +0.061 ns worst, shift at the fast corner
   * - clock insertion and skew of ``clk`` from the pad (own check)
     - 1.879 ns and 0.363 ns slow, 0.890 ns and 0.184 ns fast
   * - hold buffers (own check)
     - 1,614 cells, 4.86% of cell area
   * - DRC, LVS, router violations, antenna
     - 0, clean, 0, 0
   * - power and drop
     - see below
   * - bench figures
     - 245,760 kb/s, first tone 6 cycles, burst 12,288 cycles
   * - mutants, coverage
     - 26 of 30 and 19 of 20; 98.4% of lines and 97.9% of branches

The own checks passed on the final netlist and database: MBIST through the TAP with a pass for all ten macros, the shift through all eight chains, the four-state check on the RTL and the netlist, utilization, hold buffers, clock insertion and skew, TDO within 6.5 ns of the falling edge, and the macros' A_CLK and A_BIST_CLK on one leaf net. Their bad cases failed as expected; the ``ERROR`` lines in the log are theirs.

The only failure is the SPI output budget applied in mode ``shift``. There ``spi_sck`` runs at the tester's 40 ns, ``spi_miso`` is launched on the falling edge and sampled on the next rising edge, and 40% of the period outside the chip leaves 4 ns for the clock pad, the tree, the register and the 30 mA pad into 10 pF, which alone takes 4.4 ns. ``spi_miso`` is not a scan output, and at the SPI's own 100 ns it meets its budget with 2.153 ns to spare. The limit applies the SPI interface's budget to the scan shift clock, which the statement of work does not ask for, so the two items stand in ``signoff/pending`` as a misstated limit.

Power: the run measured the self-test over its whole run (34.6 mW, 0.134% drop), which dilutes it with the TAP set-up. The bench now prints the window of one full self-test and of the three full-load symbols, and the configuration measures over them (commit 711ab9a):

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - of it in macros
     - static drop, VDD / VSS
   * - all-engine MBIST, mode mbist, one full test
     - 52.8 mW
     - 20.3 mW
     - 0.21% / 0.19% (limit 1.6%)
   * - full-load function, mode func, three symbols
     - 40.1 mW
     - 1.2 mW
     - not run, the smaller workload

.. image:: images/r004_routed.png
   :width: 400

Not run: the stricter antenna deck of the closing notes, the extra DRC rules (left out as at a release of over 10,000 cells), a flat timing run across a hierarchy and the levels check, which do not apply to one flat level.
