r022: release 1.5, the hard macro's hand-off for a host team's own tools
=========================================================================

``git clone`` of commit 8d0e14c into ``/work/release15``, beside the locked files, with ``build`` linked to an empty folder, then ``make signoff``. The chip's part is release 1.3's and was not changed: it rebuilt release 1.2 and held it to release 1.2 (``make check_base``, ``final.def`` ``bac84a21…``, all 60 GDS items equal), made revision 2 and held it to release 1.3 (``make check_rev2``, ``final.def`` ``573752a3…``), and signed it off with its own checks, the stricter antenna deck, the functional power run and its hand-off views. Beside it, the macro's part laid out layout 8c of r021 again, byte for byte (``final.def`` ``6154525b…``), ran its own checks beside the whole ``signoff run signoff/olr_core.toml``, the own checks' fault cases, the functional workload's power, the drop with the host's straps half a pitch away, the timing with the host's TopMetal2, the mutant proofs, and the hand-off views and SDCs with their checks and bad cases. It ran for 77 min 31 s on 15 cores, and ``make`` exited 0:

.. code-block:: text

   SIGNOFF PASS olr_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS olr_core: 31 passed; not applicable: frozen, levels, faults

.. image:: images/r022_macro_routed.png
   :width: 400

The macro as it was routed, from ``build/macro/flow/final.png`` of this run. The dark strips are the routing blockages that close TopMetal1 between the supply stripes, and the light patch above the north pins is the corridor where the north outputs cross the tone tables on TopMetal1. The DSP pins stand on the east edge beside the tone channel, ``clk`` beside the interleaver channel.

Sign-off of the macro
---------------------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  bench        17 of 17 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  electrical   46 of 46 items passed, 170 s
   PASS  corners      21 of 21 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  slack        105 of 105 items passed, 184 s
   PASS  crossings    13 of 13 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 251 s
   PASS  constrained  40 of 40 items passed, 251 s
   PASS  clocks       55 of 55 items passed, 252 s
   PASS  sdc          49 of 49 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  macros       15 of 15 items passed, 409 s
   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  rtl          6 of 6 items passed, 663 s
   PASS  power        5 of 5 items passed, 990 s
   PASS  routing      6 of 6 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1126 s
   PASS  ir           2 of 2 items passed, 1214 s
   PASS  lvs          12 of 12 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 2405 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS olr_core: 31 passed; not applicable: frozen, levels, faults

The recorded figures in ``runs/signoff.csv`` were renewed for layout 8c before this run (``--only slack,routing --record``). Every own check passed (``macro_own_checks: pass``), the new ones among them: the four-state simulation after reset, the TDO check, the TopMetal1 corridor and the spare flops of the other clocks. Every fault case failed as it should (``macro_own_check_faults: every bad case failed as expected``), as did the bad cases of the host's TopMetal2 check, the mutant proofs, the view checks and the SDC check.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - r020
     - r022
   * - signal wire on TopMetal1
     - 90.2 mm on 265 nets
     - 5.7 mm on 16 nets, all in the corridor above the north pins
   * - wire, all layers
     - 1,761,396 um
     - 1,911,861 um
   * - worst setup (sign-off)
     - +0.271 ns (recovery, ``shift``, slow)
     - +0.763 ns (recovery of ``rst_n`` at ``u_spi_slave.shift_out[2]``, ``shift``, slow)
   * - worst hold (sign-off)
     - +0.072 ns (``scan_en``, ``shift``, fast)
     - +0.105 ns (removal of ``rst_n`` at ``u_spi_slave.shift_in[3]``, ``shift``, fast); +0.106 ns in the mission modes
   * - slack change with the host's straps and fill (own check)
     - up to −82 ps (release 1.4's layout, the same scripts)
     - −3.5 to +2.9 ps; 0.92 pF more on 258.49 pF of wire
   * - clock, insertion / skew from ``clk`` (own check)
     - 1.911 / 0.562 ns slow, 0.870 / 0.287 ns fast
     - 1.725 / 0.492 ns slow, 1.185 / 0.363 ns typical, 0.870 / 0.286 ns fast
   * - hold buffers
     - 4.35%
     - 4.68% (1,645 cells, 21,629 of 462,086 um2)
   * - utilization (own script)
     - 53.2%
     - 53.2%
   * - drop at the MBIST workload
     - VDD 0.026%, VSS 0.030%
     - VDD 0.039% (0.462 mV) from 612 points, VSS 0.030% from 595; half a pitch away VDD 0.039% from 578 points, VSS 0.031% from 630
   * - power
     - MBIST 38.08 mW, functional 12.09 mW
     - MBIST 38.24 mW, functional 12.17 mW
   * - spares
     - 660 in 55 clusters
     - 616 in 51 clusters, and two spare flops each on ``spi_sck`` (cluster 00) and ``jtag_tck`` (cluster 16)
   * - chains
     - 527 to 528 flops
     - 527 to 528 flops
   * - smallest fill density margin
     - 1.70 points (Metal5)
     - 1.64 points (Metal3)
   * - decks
     - DRC 0 of 862 rules, LVS 12 of 12, stricter antenna deck 0
     - DRC 0 of 862 rules, LVS 12 of 12 (69,196 instances, 24,402 nets, 62 ports), stricter antenna deck 0
   * - mutants
     - 26 of 30, 18 of 20, six survivors argued
     - 26 of 30, 18 of 20; five survivors proved to change no pin, mutant 6 proved only up to the first underrun
   * - Liberty views
     - 15, within 20 ps either way, up to 16 ps optimistic
     - 30 (early and late), never optimistic: every one of 1,722 figures 1.2 to 11.9 ps pessimistic
   * - hand-off SDCs
     - sourced the sign-off's procedure file
     - one a mode, read alone by the installed timer: its slacks equal the sign-off's within 0.00 ps at every mode and corner, every endpoint constrained

Hand-off
--------

The view checks passed (``View checks: build/macro/handoff/check/summary.rpt, 32 passed``: the LEF, 30 Liberty views and the SDCs), and the manifest names commit 8d0e14c and this run's sign-off report. The largest pessimism of a view is 11.9 ps (``dsp_strobe`` hold, early view) and 9.7 ps in a late view (``dsp_strobe`` setup). The figure nearest to optimism is 1.2 ps pessimistic (``dsp_data[28]`` earliest clock-to-output, early view), within the 2 ps guard band. The SDC check in the installed timer:

.. code-block:: text

   largest slack difference 0.00 ps
   check_macro_sdc: pass

The timing with the host's TopMetal2, from ``build/macro/host_metal/summary.rpt``, the flow's extraction and the kit's cell libraries:

.. code-block:: text

   mode     corner         bare setup       bare hold     straps setup     straps hold
   func     slow               1.0273          0.2794   1.0238 -0.0035  0.2806 +0.0012
   shift    slow               0.6865          0.2794   0.6894 +0.0029  0.2806 +0.0012
   shift    fast               1.1411          0.0785   1.1435 +0.0024  0.0801 +0.0016
   straps: change against bare from -0.0035 to +0.0029 ns

The mutant proofs:

.. code-block:: text

   mutant proof mutant_100: PASS in 3 s, every output of mbist_ctrl is equal from reset
   mutant proof mutant_12: PASS in 2 s, every output of olr_core is equal from reset
   mutant proof mutant_23: PASS in 4 s, every output of olr_core is equal from reset
   mutant proof mutant_6: PASS in 13 s, every output of tone_mapper is equal from reset until underrun is first high
   mutant proof mutant_9: PASS in 0 s, every output of ingress_fifo is equal from reset
   mutant proof mutant_98: PASS in 1 s, every output of ra_derive is equal from reset

Not checked
-----------

Mutant 6 stays a survivor: it is proved equal only until ``underrun`` first rises, which the interface specification rules out but nothing proves. The host's TopMetal2 was timed with the flow's extraction, not the sign-off's, which holds no TopMetal2. The sign-off does not know the mutant proofs, so its count stays 26 of 30 and 18 of 20. The sign-off measures its ``core_area_um2`` and ``utilisation_pct`` over the placement rows, not over the square core of the target; the own script measures that core.
