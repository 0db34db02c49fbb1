r016: release 1.1 against the release bars
==========================================

r015 signed off without the sign-off's ``--release`` option, so its manifest says ``release False``. The clean-checkout run was repeated with ``make signoff SIGNOFF_FLAGS=--release`` on commit e2d1469, which differs from the release commit 96a6b19 only in documents and run records, in ``/work/release12`` beside the locked files. It took 53 minutes 53 seconds, and ``make signoff`` exited 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   46 of 46 items passed, 130 s
   PASS  drc          3 of 3 items passed, 2192 s
   PASS  slack        105 of 105 items passed, 141 s
   PASS  lvs          25 of 25 items passed, 1358 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS olr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rebuilt ``final.def`` is byte for byte the one of r015 (SHA-256 ``30072624…``), and the figures equal r015's: 43.42 mW in MBIST, 29.09 mW in the functional power run, setup +0.485 ns and hold +0.108 ns. The proof of the gated units against release 1.0 passed and its fault case failed as it should. The GDS has the size of r015's, 81,114,272 bytes, and all 3,300 bytes that differ lie in the time stamps of its library and cell records. The manifest reads:

.. code-block:: text

   Checkout: e2d1469d44b3ff137f8bfcecfeeac29eb6d9ff4c
   Database: build/flow/final.def, sha256 30072624005fa22132eef434a3d66ed0671b802ad1959fb0ff533867fa06ec36
   Sign-off run: build/signoff/olr_chip/report.json, verdict PASS, release True

The netlist, LEF, parasitics, timing models and descriptions of the hand-off equal r015's byte for byte; the manifest and the logs name this run. The hand-off of this run is the one to hand over. As before, the DRC extra rules are left out above 10,000 cells.
