r005: second whole sign-off run, from an empty build
====================================================

``make signoff`` from an empty build folder on commit cbe8de2, with the power of each workload measured over its active window and the shift-mode ``spi_miso`` items listed in ``signoff/pending``. It took 29 minutes 41 seconds.

.. code-block:: text

   OPEN  slack        103 of 105 items passed, 122 s
        fail output_setup/shift/slow_1p08V_125C: -3.8468 ns (at least 0), u_core.u_spi_slave.miso_q$_DFF_NN0_/Q to spi_miso [open: limit misstates the requirement ...]
   FAIL  record       19 of 20 items passed, 0 s
        fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_load_from_ns, bench_load_to_ns, bench_mbist_from_ns, bench_mbist_to_ns
   SIGNOFF FAIL olr_chip (not signed off): 28 passed; failed: record; open: slack; not applicable: frozen, rebuilt, levels, faults

Every figure of runs/signoff.csv came out equal to the first run's (r004), so the flow rebuilds the same layout from the committed files. The power figure is now the self-test's over one full test, 52.816 mW, with a static drop of 0.2075% on VDD. The only failure was the record check: the bench prints four new figures, the windows of the two power workloads, which the first run had not recorded. They were recorded with ``--only bench --record`` (commit fe51c2e), and r006 repeats the whole run on that commit.
