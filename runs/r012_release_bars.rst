r012: release 1.0 against the release bars
==========================================

r011 signed off without the sign-off's ``--release`` option, so its manifest says ``release False``. The same clean-checkout run was repeated on commit 682fa18 (tag ``release-1.0``) with ``make signoff SIGNOFF_FLAGS=--release``, in 48 minutes 24 seconds, and ``make signoff`` exited 0.

.. code-block:: text

   PASS  electrical   46 of 46 items passed, 156 s
   PASS  slack        105 of 105 items passed, 166 s
   PASS  lvs          25 of 25 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1903 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS olr_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The rebuilt ``final.def`` is byte for byte the one of r011 (sha256 ``f79dd280…``), and every figure of the run equals r011's, setup slack +0.295 ns, hold slack +0.065 ns and 52.33 mW among them. The manifest of this hand-off reads:

.. code-block:: text

   Checkout: 682fa188a81714e72960f4f53192ecfcd7ac169c
   Database: build/flow/final.def, sha256 f79dd280958923f00c2615509f59b77031195d1b8c4a740bb9b09c8966421f18
   Sign-off run: build/signoff/olr_chip/report.json, verdict PASS, release True

The hand-off of this run is the one to hand over. As in r011, the DRC extra rules are left out above 10,000 cells, and ``lock`` is not applicable in a checkout outside the folder that holds the locked files.
