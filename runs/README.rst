Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner in mode ``func`` unless a record says otherwise; "ideal" means before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - `r001 <r001_first_synthesis.rst>`_
     - ca6fdbf
     - synthesis, MBIST_ENGINES 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,449 cells with pads and macros
   * - `r002 <r002_first_placement.rst>`_
     - c0fffe0
     - detailed placement
     - −32.085 (ideal)
     - −57.146
     - not run
     - not run
     - not run
     - utilization 47.1%
   * - `r003 <r003_placement.rst>`_
     - 072cbc6
     - detailed placement, MBIST_ENGINES 5
     - +0.923 (ideal)
     - 0.000
     - not run
     - not run
     - not run
     - 17,716 cells, utilization 47.4%
   * - `r004 <r004_whole_signoff.rst>`_
     - 39ee99f
     - whole sign-off on the routed, filled and sealed GDS
     - −3.847 (shift, spi_miso); +0.646 in the mission modes
     - −3.847
     - +0.061
     - 0
     - 0
     - core 4.496 mm2, die 8.308 mm2, utilization 50.95%
   * - `r005 <r005_second_signoff.rst>`_
     - cbe8de2
     - whole sign-off from an empty build, power over active windows
     - −3.847 (shift, spi_miso, pending); +0.646 in the mission modes
     - −3.847
     - +0.061
     - 0
     - 0
     - as r004; 52.8 mW in MBIST, drop 0.21%
   * - `r006 <r006_signoff_open.rst>`_
     - fe51c2e
     - whole sign-off, SIGNOFF OPEN
     - −3.847 (shift, spi_miso, pending); +0.646 in the mission modes
     - −3.847
     - +0.061
     - 0
     - 0
     - as r004
   * - `r007 <r007_outline.rst>`_
     - c87c59d
     - global route of four outlines and arrangements
     - +0.865 (C1, global route, slow and fast)
     - 0.000
     - +0.019
     - 0 after the clock pad fix
     - not run
     - core 4.294 mm2, die 8.033 mm2, utilization 52.6% placed
   * - `r008 <r008_handoff.rst>`_
     - 0403b77
     - hand-off views and their checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r009 <r009_signoff.rst>`_
     - 97ad04e
     - whole sign-off from an empty build, SIGNOFF FAIL (electrical, record)
     - +0.295 in the mission modes, +0.597 in shift
     - 0.000
     - +0.065
     - 0
     - 0
     - core 4.294 mm2, die 8.033 mm2, utilization 53.4%; 52.3 mW in MBIST, drop 0.20%
   * - `r010 <r010_eco.rst>`_
     - 3c9b0ff
     - ECO of the routed loads; electrical, slack, clocks, antenna and a partial run with --record
     - +0.295
     - 0.000
     - +0.065
     - 0
     - not run
     - as r009, one flop upsized
   * - `r011 <r011_release.rst>`_
     - 682fa18
     - release 1.0: make signoff from a clean checkout, SIGNOFF PASS, hand-off with manifest
     - +0.295 in the mission modes, +0.597 in shift
     - 0.000
     - +0.065
     - 0
     - 0
     - core 4.294 mm2, die 8.033 mm2, utilization 53.4%; 52.3 mW in MBIST, drop 0.20%
   * - `r012 <r012_release_bars.rst>`_
     - 682fa18
     - release 1.0 again with --release, SIGNOFF PASS, manifest with release True
     - +0.295 in the mission modes, +0.597 in shift
     - 0.000
     - +0.065
     - 0
     - 0
     - identical database to r011
   * - `r013 <r013_power_breakdown.rst>`_
     - 682fa18
     - breakdown of release 1.0's full-load power by class, unit and register group
     - not run
     - not run
     - not run
     - not run
     - not run
     - 39.87 mW at full load
   * - `r014 <r014_clock_gating.rst>`_
     - eeadc7b to 8d53cb4
     - seven routed layouts with clock gates, judged by the sign-off's power, slack, clocks and electrical checks
     - +0.485 (shift), +0.899 in the mission modes
     - 0.000
     - +0.108
     - 0
     - not run
     - core 4.304 mm2, die 8.046 mm2, utilization 52.6% placed and 53.4% routed; 29.09 mW at full load, 43.42 mW in MBIST

   * - `r015 <r015_release.rst>`_
     - 96a6b19
     - release 1.1: make signoff from a clean checkout beside the locked files, SIGNOFF PASS with lock, hand-off with manifest
     - +0.899 in the mission modes, +0.485 in shift
     - 0.000
     - +0.108
     - 0
     - 0
     - core 4.304 mm2, die 8.046 mm2, utilization 53.4%; 29.09 mW at full load, 43.42 mW in MBIST, drop 0.17%
   * - `r016 <r016_release_bars.rst>`_
     - e2d1469
     - release 1.1 again with --release, SIGNOFF PASS with lock, manifest with release True
     - +0.899 in the mission modes, +0.485 in shift
     - 0.000
     - +0.108
     - 0
     - 0
     - identical database to r015
   * - `r017 <r017_release.rst>`_
     - 2459669
     - release 1.2 with 48 spare clusters, the metal-programmable IDCODE version and the kit's extra DRC rules; SIGNOFF PASS with lock
     - +1.014 in the mission modes, +0.935 in shift
     - 0.000
     - +0.105
     - 0
     - 0 with the extra rules (release 1.1's GDS: 35,917, all fill)
     - die 8.084 mm2, utilization 52.56% placed, 53.26% routed, 24,109 cells placed
   * - `r018 <r018_release.rst>`_
     - 63950ab
     - release 1.3, revision 2 as a metal-only change on release 1.2 (9 spares, 30 nets rerouted on Metal1 to Metal5, top metals and base layers frozen); SIGNOFF PASS with lock
     - +1.014 in the mission modes, +0.935 in shift
     - 0.000
     - +0.105
     - 0
     - 0 with the extra rules
     - die 8.084 mm2, utilization 53.26% routed, no cell added, removed, resized or moved
   * - `r019 <r019_macro_layouts.rst>`_
     - 10e0c28
     - the hard macro ``olr_core``: six routed layouts judged by the sign-off's timing checks, the first whole run on layout 4 (FAIL on mutants and record)
     - +0.515 worst of all modes on layout 4, +0.374 on layout 6
     - 0.000
     - +0.107
     - 0
     - 0 with the extra rules (layout 4)
     - die 4.457 mm2, utilization 53.2% of the square core
   * - `r020 <r020_release.rst>`_
     - e15914c
     - release 1.4: the chip's revision 2 rebuilt equal to release 1.3 and the hard macro ``olr_core`` signed off beside it, from a clean checkout; SIGNOFF PASS for both with lock (a first try on 790fc74 passed both sign-offs but stopped in the macro's hand-off)
     - chip +1.014 mission, +0.935 shift; macro +0.271 (reset recovery, ``shift``), +1.289 mission
     - 0.000
     - chip +0.105; macro +0.072
     - 0
     - 0 with the extra rules, both
     - macro die 4.457 mm2, utilization 53.2% of the square core; chip as r018
   * - `r021 <r021_macro_layouts.rst>`_
     - e0a56df to 8d0e14c
     - the hard macro's layouts of release 1.5: signal wire off TopMetal1 but in a corridor above the north pins, the DSP pins beside the tone channel, spare flops on ``spi_sck`` and ``jtag_tck``, a round of repair in ``shift`` after the ECO
     - macro +0.763 (reset recovery, ``shift``), layout 8c
     - 0.000
     - macro +0.105
     - 1 track at global route (8b, 8c)
     - 0 router violations
     - macro TopMetal1 signal wire 5.7 mm (90.2 mm in r020)
   * - `r022 <r022_release.rst>`_
     - 8d0e14c
     - release 1.5: the chip of release 1.3 rebuilt equal to it and the hard macro laid out anew with its hand-off for a host team's own tools, from a clean checkout; SIGNOFF PASS for both with lock
     - chip as r020; macro +0.763 (reset recovery, ``shift``), +1.164 in the other modes
     - 0.000
     - chip as r020; macro +0.105
     - 0
     - 0 with the extra rules, both
     - macro die 4.457 mm2, utilization 53.2% of the square core
   * - `r025 <r025_mends.rst>`_
     - 979a859 and later
     - revision 2, the hard macro and the chip on it laid out anew from revision 2's sources with four mends; SIGNOFF OPEN on all three, on ``jtag_tdo`` alone
     - revision 2 +1.159, ``jtag_tdo`` −1.532; macro +0.965, ``jtag_tdo`` −2.031; chip on the macro ``jtag_tdo`` −3.456
     - ``jtag_tdo`` only
     - revision 2 +0.107; macro +0.095
     - 0
     - 0 with the extra rules, revision 2 and macro
     - revision 2 die 8.084 mm2, 53.35% of the core; macro as r022
