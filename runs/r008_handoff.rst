r008: hand-off views and their checks
=====================================

``make handoff`` on commit 0403b77, on the routed database that ``make layout`` rebuilt with that commit's settings, took 40 seconds. All four view checks passed and the manifest was written. No whole sign-off run was made, so the manifest names none. The manifest's link to a run was tried on a run of ``--only parasitics`` alone, which had judged the same ``final.def``.

.. code-block:: text

   outline: LEF 2833.440 x 2835.000 um, GDS 2833.440 x 2835.000 um from (0.000, 0.000)
   LEF shapes found in the GDS with their names: 96 of 96
   signal pins on a bond pad: 60 of 60
   corner slow
   figure (ns)                               full chip      model difference
   clk to dsp_data[0], latest arrival            7.757      7.763     +0.006
   clk to dsp_data[0], earliest arrival          6.233      6.233     -0.000
   host_data[0] setup to clk                     0.281      0.281     -0.000
   host_data[0] hold to clk                      0.688      0.688     +0.000
   IOVDD (V), corner libraries and model          3.00       3.00

The typical and fast models agree with the full chip within 1 ps, with IOVDD at 3.30 V and 3.60 V.

Two faults of the earlier hand-off were mended. Every corner had read one SPEF extracted with nominal rules, so the slow and fast parasitics are now scaled by the ratio of the kit's max and min rule sets to their nominal set on this layout. The models gave IOVDD the core voltage, so it is now taken from each corner's I/O library.

The check also showed that the model writer keeps the constraints' 5% derate in the input checks and leaves it out of the output arcs, which a timer derates as cell delays. A first attempt wrote the models without derates, to keep them from being counted twice. With the constraints' derates applied to both sides, that model's input checks came out too small, so the attempt was reverted and the models keep the derates as written.

.. list-table::
   :header-rows: 1

   * - slow corner
     - earlier hand-off
     - models without derates
     - this run
   * - parasitics, total capacitance
     - 257.78 pF, the same for every corner
     - 287.34 pF
     - 287.34 pF
   * - IOVDD in the model
     - 1.08 V
     - 3.00 V
     - 3.00 V
   * - ``host_data[0]`` setup, model against full chip
     - not checked
     - 0.149 against 0.281 ns
     - 0.281 against 0.281 ns
   * - ``host_data[0]`` hold, model against full chip
     - not checked
     - 0.585 against 0.688 ns
     - 0.688 against 0.688 ns

The capacitance factors were 1.1147 for the slow corner and 0.8770 for the fast. The sign-off's own extraction of the same layout (``--only parasitics``) gave 249.58 pF at the typical corner with factors of 1.12 and 0.88, against the hand-off's 257.78 pF.

The final-netlist simulations passed on the generated descriptions: every chain shifts as described, the status read 20,384 cycles after the start showed running, and the read from 20,584 cycles showed done with all ten macros passed. Each simulation failed as expected on its netlist faults and on its faulty description. Not checked here: the models in modes other than ``func``, and arcs other than ``clk`` to ``dsp_data[0]`` and ``host_data[0]`` against ``clk``.
