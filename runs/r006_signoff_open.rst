r006: whole sign-off run, open on the pending items alone
=========================================================

``make signoff`` on commit fe51c2e, with the layout of r005 (built from an empty folder, no input changed since). It took 25 minutes 29 seconds, and ``make signoff`` exited 0.

.. code-block:: text

   OPEN  slack        103 of 105 items passed
        fail output_setup/shift/slow_1p08V_125C: -3.8468 ns ... [open: limit misstates the requirement ...]
        fail output_setup/shift/typ_1p20V_25C: -0.94155 ns ... [open: limit misstates the requirement ...]
   PASS  lvs          25 of 25 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 1378 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN olr_chip (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

Every check but ``slack`` passes, and ``slack`` fails only on the two items in ``signoff/pending``: ``spi_miso`` against the SPI budget that the limits apply in mode ``shift`` (r004 gives the diagnosis). The own checks passed again: MBIST through the TAP on the final netlist, the shift through all eight chains, the four-state check, utilization 51.0%, hold buffers 4.86%, clock insertion 1.879 ns and skew 0.363 ns at the slow corner, TDO 6.5 ns after the falling edge, and one leaf net for each macro's clock pins. The functional workload drew 40.1 mW over its three full symbols, against 52.8 mW for the self-test.

The chip is therefore not signed off: a verdict of PASS needs the shift-mode SPI budget on ``spi_miso`` to be restated or met.
