r009: whole sign-off on the 53% outline
=======================================

``make signoff`` from an empty build folder on commit 97ad04e: the outline of r007, the restated shift budget of ``spi_miso``, the DSP and host ports single-cycle in shift, the denser fill, the MBIST_CTRL change and the new bench runs. The sign-off run took 36 minutes of the 52, DRC alone 34.

.. code-block:: text

   FAIL  electrical   41 of 46 items passed, 135 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_interleaver.hold_data[30]$_DFF_PP0_/Q 312.9 fF (at most 300)
   PASS  slack        105 of 105 items passed, 143 s
   PASS  lvs          25 of 25 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 2037 s
   FAIL  record       19 of 24 items passed, 0 s
        fail die_area_um2: 8.0328e+06, recorded as 8.3077e+06 (within 1.66e+05)
        fail setup_slack_ns: 0.2952, recorded as -3.8468 (within 0.189)
   SIGNOFF FAIL olr_chip (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

The same capacitance item failed in all five modes. ``hold_data[30]`` of the interleaver drives the write data of all four interleaver banks across the channel, and its routed net reads 282 fF with the flow's nominal extraction against 313 fF at the sign-off's slow corner. The flow checked loads only at global route, so the stage that r010 adds checks the routed loads at the slow corner's capacitance. ``record`` failed on the figures that the outline and the restated limits moved, which r010 records.

Every other check passed. Setup slack is +0.295 ns at the slow corner in the mission modes and +0.597 ns in shift. Hold slack is +0.065 ns at worst (shift, fast corner). The die is 8,032,802 um2, within the goal of 8,135,000 um2. The self-test drew 52.3 mW and the functional workload 39.9 mW, and the static drop was 0.20% of VDD.

Shift and capture ports
-----------------------

The port paths were timed on the same layout with the constraints before and after the change (``--only slack``). Slack is the worst of each group, at the slow corner for setup and at the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - mode, check
     - port group
     - before
     - after
   * - shift, setup
     - DSP and host inputs (``host_data[0]``)
     - +85.499 ns (3 cycles)
     - +5.499 ns (1 cycle)
   * - shift, setup
     - ``dsp_data``, ``dsp_valid``, ``host_ready`` (``dsp_data[30]``)
     - +94.620 ns
     - +14.620 ns
   * - shift, setup
     - slot outputs (``dsp_slot``)
     - +1.480 ns
     - +1.480 ns
   * - shift, setup
     - ``spi_miso``
     - −3.876 ns
     - +12.124 ns
   * - shift, hold
     - inputs, data outputs, slot outputs
     - +1.483, +2.268, +0.791 ns
     - the same
   * - capture, setup
     - inputs, data outputs, slot outputs
     - +7.661, +2.925, +1.480 ns
     - the same

In shift the chain heads and tails now have one 40 ns cycle, and their slack is what a tester sees. The slot outputs keep their 9 ns window after the pad edge in both forms, so their slack is unchanged. Capture keeps its multicycles, which now rest on the test procedure of the specification's Test mode section.

Fill density
------------

The own check ``check_density`` measured the filled GDS of this run. Every rule keeps at least 1.57 points of margin.

.. code-block:: text

   layer       global %    limits  margin  window min %  window max %    limits  margin
   Activ          38.32     35-55    3.32         34.96         46.44     25-65    9.96
   GatPoly        18.56       15+    3.56         11.16         33.99      none
   Metal1         36.57     35-60    1.57         32.96         47.13     25-75    7.96
   Metal2         39.31     35-60    4.31         31.34         59.28     25-75    6.34
   TopMetal2      38.65     25-70   13.65         30.31         43.70      none

.. list-table::
   :header-rows: 1

   * - layer
     - r006 (kit deck)
     - 53% outline, old fill
     - r009
   * - Activ
     - 35.30%
     - 34.67% (AFil.g fails)
     - 38.32%
   * - Metal1
     - not read
     - 35.57%
     - 36.57%
   * - Metal2
     - 35.29%
     - 34.42% (M2.j fails)
     - 39.31%

The smaller die alone took Activ and Metal2 under their 35% minimum, as the kit's density deck showed. The Activ squares grew from 4 to 5 um at a 5.5 um pitch, Metal2 got a second pass of 2 um squares between the routes, and the Metal1 strips now run over the filler cells.

Own checks and hand-off
-----------------------

The own checks passed: MBIST through the TAP and the shift through all eight chains on the final netlist, read from the generated descriptions, the four-state check, utilization 53.4%, hold buffers 5.57%, clock insertion 1.964 ns and skew 0.332 ns at the slow corner (0.874 and 0.141 ns fast), and TDO 6.5 ns after the falling edge. Every fault case failed as it should.

The hand-off step failed. While the run was in DRC, edits for r010 were made in the working tree and taken back, which left newer file dates on the flow scripts. ``make handoff`` therefore rebuilt the layout before it wrote the views. The rebuilt ``final.def`` matched the judged one, but the GDS bytes did not, and the manifest refused the views:

.. code-block:: text

   handoff_manifest: olr_chip.gds differs from the build/flow/final.gds that the sign-off run judged
