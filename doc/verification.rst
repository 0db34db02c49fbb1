Rourkela-OLR verification
=========================

The top-level testbench ``olr_tb`` drives only the pins, as the DSP, the host, an SPI master and a JTAG master would, and decodes every tone word back to the host's byte stream through a receiver model of its own. It was written from the interface specification, and its receiver agrees with the Python reference model's vectors. The sign-off command builds it in Verilator and runs it on the RTL, on the synthesized netlist and on the final netlist.

The SRAMs are simulated by the models in ``tb/models``, which wrap the kit's behavioural core. A run can plant a stuck cell in one macro through ``olr_tb_pkg`` (macro number, word, bit and value), and every write to that word then stores the stuck value in that bit, on the functional and the BIST port alike. With no cell planted (macro -1) the models behave as the kit's own.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=workload``
     - full table (4,096 tones of 15 bits), R = 0, host at every permitted slot, three symbols; prints the line rate, first-tone latency and burst length
   * - ``+test=workload +parity=16 +board=slow +window=narrow``
     - the same at R = 16, D = 8, reached by SOS, with slow board delays and inputs valid only in the last 2.5 ns before sampling, then three symbols with strobes at the boundary that launches the last tone word, where ``underrun`` must stay 0
   * - ``+test=parity +board=slow``
     - SOS swaps to R = 6, 10 (R alone), 12 and 14 at the shortest strobe period; every codeword's syndromes; strobes captured at the boundary that launches the last tone word, which start the next symbol, and one slot earlier, which are ignored
   * - ``+test=bitswap +board=slow``
     - light table, two bit-swaps back to back with counts 1 and 3, a count of 0 taken as 1
   * - ``+test=sos +window=narrow``
     - the reference vectors, then SOS changing D and N, SOS changing R alone, SRA changing N; the R-alone swap sends the copy-back of a table with scattered gains, written while the mapper read the same bank
   * - ``+test=errors +window=narrow``
     - each reject reason, refusals during fill, check, ready, armed and copy, a shadow write timed against the mapper's read of the shadow bank, CANCEL, sync and strobe flags with the exact missing-strobe boundary after an accepted and after an ignored strobe, CLEAR, WRITE_PARAM to nine registers above 0x02
   * - ``+test=host +board=slow +window=narrow``
     - idle and partly loaded codewords, FIFO full, a byte against ``host_ready``, the line stopped past the missing-strobe window with the FIFO full, stalls
   * - ``+test=reset``
     - ``jtag_trst_n``, ``spi_cs_n`` cut in mid-transfer, ``spi_cs_n`` high for 10 to 20 ns between transfers, ``rst_n`` in mid-burst and during an SPI transfer, each followed by an access at once, a transfer started within the SPI reset after ``rst_n``; the first boundary after reset in test mode
   * - ``+test=mbist +board=slow``
     - IDCODE, BYPASS, TAP pause states, abort by ``jtag_trst_n`` and by MBIST_CTRL, two full tests timed against the specified duration, pass for all ten macros, then ``rst_n`` and traffic
   * - ``+test=mbist_faults``
     - ``jtag_trst_n`` two ``clk`` cycles into a start; a stuck cell in the last word of each macro in turn and in the first word of macros 0, 5, 3, 8 and 9 (one of each engine), each test run through the TAP and read after the latest done, with a fail for that macro and a pass for the other nine; MBIST_CTRL with start and abort together while idle
   * - ``+test=mbist_abort``
     - a failed test on macro 2, then ``jtag_trst_n`` two ``clk`` cycles into the next start, after which every status bit must be 0; MBIST_CTRL written with both bits set 5,000 cycles into a test and with neither bit set 5,000 cycles later, after which the test must run on to a pass for all ten macros; MBIST_CTRL with neither bit set while idle, which must keep the pass

Every run checks that the port outputs move only at slot boundaries, that inputs are ignored outside their sampling windows (they carry garbage there, X in four-state simulation), that tone 0 leaves at *E* + 6 with 4,096 words in consecutive slots, and that ``jtag_tdo`` is sampled on the rising edge. These assertions are the proof of the multicycle paths in the constraints.

The runs take 20 s of processor time together.

Mutants and coverage
--------------------

The figures are those of the release 1.1 sign-off run (r015). The bench catches 28 of 30 mutants over all modules and 19 of 20 in control logic. Lines are 99.09% covered (1,748 of 1,764) and branches 98.75% (788 of 798). The clock gates of release 1.1 moved no survivor: a draw with the active set gated by the armed state let a mutant of the swap condition survive (r014), and the gate now opens on the swap itself, the load condition of that set. The run ``mbist_faults`` catches a fail bit stuck at 0 and an engine that ends a macro after one word, and ``mbist_abort`` catches a TAP that takes every MBIST_CTRL write with bit 0 clear as an abort (``jtag_tap.sv:132``). These survivors remain, because they change no output:

.. list-table::
   :header-rows: 1

   * - survivor
     - reason
   * - ``ingress_fifo.sv:165``, ``slot_word`` without reset
     - a read into a slot is issued before anything is delivered from it, and the returned word overwrites every lane not written since, so the reset value is never used
   * - ``tone_mapper.sv:413``, bit 3 of the missing-strobe counter inverted
     - the comparison is made in a slot's first cycle, where the count is exact after an odd number of slots, and 8,833 is odd; the missing-strobe boundary tests in ``errors`` (8,833 and 8,834 slots after an accepted and after an ignored strobe) pass with it
   * - ``framer.sv:155``, load of ``active_r`` inverted
     - ``active_r`` is read only through ``start_r``, which differs from it only after the cut is known, and the cut lies at least four cycles after that

Ten branches are not reached. Three are unused state defaults (``mbist_ctrl.sv:266``, ``ra_ctrl.sv:427``, ``ra_table.sv:176``). The others cannot be reached from the pins:

.. list-table::
   :header-rows: 1

   * - branch
     - why it is not reached
   * - ``framer.sv:227``, encoder back-pressure in mid-codeword
     - the framer starts a codeword only into an empty output register while the encoder has a free buffer, and the encoder drops its ready only in the check phase, after the last data byte
   * - ``ra_table.sv:115``, shadow write waiting for the mapper
     - the mapper reads the shadow bank only while a swap is armed, and the table is locked then, so the shadow write is refused before it reaches the table port
   * - ``ra_table.sv:162``, copy-back write waiting for the mapper
     - the copy-back writes the shadow bank after the bank select has flipped, and the mapper reads only the active bank until the next swap is armed; the copy-back read does wait for the mapper
   * - ``tone_mapper.sv:313`` (both arms), ``tone_mapper.sv:377`` and ``tone_mapper.sv:387``, the underrun fill
     - the line delivers a symbol's last byte before the last tone is launched even at full load, R = 16 and strobes at the last tone word's boundary, so no tone is short of bits and the next symbol never begins before the last byte of the one before it has been taken

Every rule of the specification that the bench did not test before has a directed test, and all pass. The MBIST wrapper compare branches are now reached by the planted faults, the ``spi_slave.sv:95`` branch by the transfer started within the SPI reset, and the ``mbist_ctrl.sv:231`` branch by ``jtag_trst_n`` two cycles into a start.

Gated units against release 1.0
-------------------------------

The bench is locked at its release 1.0 state, so the clock gates of release 1.1 are also checked against release 1.0 itself. ``make equiv_gating`` synthesizes the controller (``ra_ctrl`` with ``ra_table`` and ``ra_derive``) and the interleaver of the working tree and proves each equal at its ports, from reset and with ``scan_en`` low, to the same unit of commit 682fa18, with the release 1.1 gates taken as the enables of their flip-flops. Both pass, which shows that no gate misses a load of its group. ``make equiv_gating_fault`` opens the interleaver's schedule gate in the drain phase instead of the switch phase, and the proof then fails as it must (``tests/cases/gating/missed_schedule_load.sed``). The MBIST control is not in the check: its proof found no relation between the registers of the two versions within 2,400 s, and no run in which they part, which is no proof. The memory wrappers are not in it either, because their address, data and read registers hold between accesses where release 1.0's followed their buses, so they differ at the macro pins while the macro is idle. Both rest on the bench's MBIST runs, in which ``mbist`` starts the self-test four times and ``mbist_faults`` 17 times without a core reset between starts, with aborts by ``jtag_trst_n`` and MBIST_CTRL among them, and on the final-netlist MBIST simulation. No run sends functional traffic after MBIST without a core reset.

TAP against release 1.1
-----------------------

Release 1.2 takes the IDCODE version field from the tie cells of ``revision_bits`` in place of a constant. ``make equiv_revision`` synthesizes the TAP of the working tree (``jtag_tap`` with ``revision_bits`` and its status synchronizer) and proves it equal at its ports to the TAP of commit 96a6b19, from two ``jtag_tck`` cycles with ``jtag_trst_n`` low. The tie cells' outputs are taken from their Liberty functions, so the proof shows that the four cells give version 0x1. It passes. ``make equiv_revision_fault`` moves bit 29 to a tie-high cell, as a metal revision would, and the proof then fails at ``jtag_tdo`` and names ``u_bit_29`` as the point to mend (``tests/cases/revision/version_bit_29_high.sed``). The bench reads the IDCODE after each ``jtag_trst_n`` and after a paused shift, and passes unchanged on the release 1.2 RTL.

Own checks
----------

The sign-off command does not trace scan chains or measure the clock from the pad, so the project has its own checks (``checks.mk``): a final-netlist MBIST simulation through the TAP, a shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, and scripts for utilization, hold-buffer share, and clock insertion and skew at the slow and fast corners. The sign-off's output slack checks ``jtag_tdo`` against the tester's rising edge. Each was seen to fail on a bad case kept in ``tests/cases``. The MBIST and shift simulations take their instruction codes, register lengths, bit positions, duration, chain ports, lengths and shift timing from the hand-off's MBIST and chain descriptions, which are generated from the design. The MBIST run reads the status shortly before the described duration, when every engine must still run, and shortly after it, when all must be done. Each simulation also fails on a copy of its description with one fault (a three-engine duration, two chains' scan outputs exchanged).

The spare cells of release 1.2 have a check of their own, ``scripts/check_spares.py``. It finds the spares and the IDCODE version cells by name and fails on a cluster without one of the twelve kinds, a wrong master, an unplaced spare, an input that is not tied within its own cluster, a tie cell over the fanout limit, a spare output that drives anything, a spare flop whose data, reset, clock or scan enable is not where the plan puts it, a register farther than 150 um from every cluster's centre, or a version cell farther than 50 um from the TAP's registers. The floorplan check in CI runs it on the placed design. On the final layout it also compares every spare and version cell with the placed design, so a later stage that removed, sized or moved one fails it. ``tests/test_check_spares.sh`` holds a good case and one bad case for each fault. The shift simulation and the chain description include the spare flops, since they sit on the chains. Timing repair after the tree may turn a chain link into an inverter pair that shares a functional inverter, and the chain description follows such links and fails on one that arrives inverted.

The kit's antenna deck counts a diode that only a higher metal joins, so the sign-off's notes for the kit give a stricter copy of it, which ``make check_antenna_strict`` makes from the kit's deck at run time and runs on the GDS. A marker of the cumulative metal ratio may stand up to 220 against the limit of 200; any other marker fails. ``make check_antenna_strict_cases`` runs it on two one-gate layouts from ``tests/cases/antenna/make_case.py``: a ratio of 210 passes and one of 50,000 fails, and CI runs both.

Revision 2
----------

The bench of release 1.2 is locked, so revision 2's bench is a patched copy of it. ``eco/tb.patch`` changes the IDCODE constant to 0x20D50001, lets the SPI master start a transfer on a chosen ``clk`` cycle, and adds the run ``+test=rev2 +window=narrow``, the twelfth and last run that the sign-off allows. The patch also mends the bench's model, which kept a ``host_ready`` sample from before an ``rst_n``, so that a run with traffic at the reset could send a byte in slot 0 and see ``host_overflow``. It also adds two checks to runs of release 1.2, described below. The eleven runs of release 1.2 pass on the patched RTL with the patched bench.

``+test=rev2`` checks the new rules through the pins alone, as the sign-off requires. The sign-off takes twelve runs at most, so the checks of boundary 0 open this run rather than add one, and ``+test=first_boundary`` runs them alone. The edge of boundary 0 is taken from a release with quiet inputs at the same phase of ``clk``, so that the held inputs fall exactly 2 ns after it.

.. list-table::
   :header-rows: 1

   * - part
     - what it checks
   * - swap-taken flag
     - 0 after reset, while ready, while armed with a count of 3 and one strobe before the swap; 1 after SRA, bit-swap and SOS swaps, through repeated READs, a passed REQUEST, CANCEL and a rejection; cleared by CLEAR and set again by the next swap
   * - the cycle of the set
     - READs of STATE placed on single ``clk`` cycles around the swap, each from a fresh ``rst_n``, bisect the first cycle at which the flag reads 1, and READs of SWAPS place that one edge after SWAPS counts the swap; CLEARs at the same cycles must leave the flag set wherever a READ still read 0, and bit-swaps under traffic and an SOS repeat the meeting
   * - REJECT and CLEAR
     - reasons 1 and 8 read as {1, 000, reason}, CLEAR takes REJECT and ERRORS to 0, a later passed check clears REJECT, and CLEAR leaves the ready state as it is
   * - meetings at the end of a check
     - CLEARs swept over the cycle in which a check ends with reason 8, with reason 2 and with a pass; a rejection stands with its reason, and a pass leaves REJECT at 0 with the controller ready
   * - resets in a tone burst, with the flag set and REJECT at 0x83
     - the SPI reset (a CLEAR cut one ``spi_sck`` edge short, then a READ 10 ns later) and ``jtag_trst_n`` leave both; ``rst_n`` clears both, read by a READ that starts one cycle after the latest end of the SPI reset and spans SWAP_COUNT and SHADOW_D, which reset to 1
   * - IDCODE
     - 0x20D50001 after ``jtag_trst_n``, in the first TCK cycles after it, and after BYPASS and a TAP reset through TMS
   * - inputs of boundary 0
     - ``dsp_strobe``, ``dsp_sync`` and a host byte, alone and together, held from inside ``rst_n`` until 2 ns past boundary 0 and low from then on; registers 0x00 to 0x07 read their reset values eight slots later (SYMBOLS 0, ERRORS 0), ERRORS is still 0 some 8,850 slots after a held strobe, and a strobe in a later slot counts

The exact cycle of the set and the same-cycle meetings of CLEAR cannot be placed through the SPI port with certainty, so the patched bench also holds checks on the controller's own signals, compiled only with ``OLR_CONTROLLER_CHECKS`` because the sign-off's runs must not reach inside the design. They check that the flag rises exactly at edge *E* + 2 and falls only after a CLEAR, and that a CLEAR in the cycle of the set, of a rejection or of a passed check gives the specified outcome. They count each meeting and fail the run if any count is 0, so they cannot pass without the meetings. ``make rev2_controller_checks`` runs each line of ``eco/controller_runs.txt`` with them, in CI: ``+test=rev2``, ``+test=reset_write`` and ``+test=status_crossing`` for 2, 3, 4 and 5 engines, which the define ``OLR_MBIST_ENGINES`` sets on the core. The seed-1 run of ``+test=rev2`` counts two meetings with the set, two with a rejection and one with a passed check.

``+test=status_crossing`` gives every bit of the MBIST status synchronizer's input an arrival time of its own, drawn again for each self-test between 0 and one ``clk`` period, and forces the synchronizer's first flop to sample the delayed bits. A first test finds the ``clk`` edges at which the input changes at the end. Twenty-four tests, every second one with a stuck cell in another macro, then place one Capture-DR of MBIST_STATUS at steps of a quarter period across those edges, and every test also polls the status right after its start and until done. Every capture must hold pass equal to done and not fail, show done only with the fail bits of its test, and never show running fallen before done has risen. From the captures taken while the input had held for two cycles, the run learns which MBIST_STATUS bit each input bit carries, whatever the crossing's width, and then requires that done change two ``clk`` cycles or more away from every other bit, and pass bits away from fail bits. That order check also covers a restart, whose change comes sooner after Update-DR than an instruction scan can follow.

``+test=reset_write`` asserts ``rst_n`` at 0.1, 0.3, 0.5, 0.7 and 0.9 of the ``clk`` period during a FILL, a WRITE_SHADOW, the copy-back and the self-test, and steps the reset on until the SRAM models count a cut write to a table bank (or a cut self-test access). With the reset checks on, the models report any address, data or mask pin, and any BIST address pin, that moves between ``clk`` edges while the macro is enabled. They then hand the cut access to the kit's core as a reset that reaches the wrapper's registers at different times would leave it: the enables as they were, each address, data and mask bit at random old or new. After that edge only the word of the cut write may differ, and only as that write meant it. The table holds set bits but for the gains of its lower half, which differ in every 256 tones, and the cut writes write the upper half again, so the check and the tone words of the following swap read it back exactly.

``make rev2_bench_faults`` (in CI) plants eight faults in a copy of the patched RTL, each a ``sed`` script in ``tests/cases/rev2_bench``, and requires its run to fail with the messages that the case names. A case runs ``+test=rev2`` unless a ``# run`` line names other plusargs and defines.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - run and message
   * - ``flag_clear_wins``
     - a CLEAR wins over the set of swap taken
     - ``rev2``: "CLEAR in the cycle of the set left swap taken clear"
   * - ``reject_reason_kept``
     - a CLEAR clears REJECT bit 7 but not the reason
     - ``rev2``: "REJECT 01, expected 00"
   * - ``version_1``
     - the tie cells of revision 1
     - ``rev2``: "IDCODE 10d50001 after jtag_trst_n"
   * - ``first_boundary_strobe``
     - ``dsp_if`` acts on the inputs of boundary 0
     - ``rev2``: "dsp_strobe held into boundary 0: SYMBOLS 1 ERRORS 00" and "dsp_sync held into boundary 0: SYMBOLS 0 ERRORS 10"
   * - ``status_done_with_running``
     - done rises in the cycle that running falls
     - ``status_crossing``: "running fell before done rose" and the order check
   * - ``status_no_settle``
     - the status groups change in consecutive cycles
     - ``status_crossing``: the order check ("status crossing: done rose at clk edge")
   * - ``wrapper_address_reset``
     - the wrappers clear the functional address in reset
     - ``reset_write``: "A_ADDR, A_DIN or A_BM moved between clk edges with A_MEN high" and a changed word
   * - ``wrapper_bist_address_reset``
     - the wrappers clear the BIST address in reset
     - ``reset_write``: "A_BIST_ADDR moved between clk edges with A_BIST_EN and A_BIST_MEN high"

The patched bench run against the unpatched release 1.2 RTL also fails, with 12 errors.

The two checks added to runs of release 1.2 were written for mutants of the hard macro that no run caught (Hard macro, below). Each rests on rules of the interface specification that no run had tested.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - rules (interface specification)
   * - ``+test=mbist_faults``
     - After the stuck cells, a coupling fault is planted in the model of macro 2 (RS buffer 0). A write to word 5 sets bit 17 of word 200, which keeps that value until word 200 is written. A plain read of word 200 shows the bit, and a write that passes its data through to the output does not. The full test through the TAP must fail macro 2 and pass the other nine.
     - Each engine runs March C-, whose reads return the cells as they are, and each wrapper compares the read data of its macro (TAP and memory self-test).
   * - ``+test=reset``
     - With ``test_mode`` high, ``rst_n`` is pulsed low for 2 ns between two ``clk`` edges, 0.5 ns after the first falling ``clk`` edge that follows the fall of ``spi_cs_n`` for a WRITE_PARAM of swap count 9. ``test_mode`` falls 1 ns after the second rising ``clk`` edge that follows, before the first ``spi_sck`` edge of the transfer. The transfer must be ignored in full, so SWAP_COUNT, SHADOW_R and SHADOW_D read their reset values 1, 0 and 1.
     - ``rst_n`` acts directly while ``test_mode`` is high (Test mode). After ``rst_n`` the SPI reset is released only once ``spi_cs_n`` is high, so the rest of a transfer cut by ``rst_n`` is ignored (Resets).

The coupling model follows the kit's behavioural core, whose read data register changes only with a read. A stuck cell cannot take its place, because the stuck value also shows through a write that passes its data through, and an engine that wrote with each read still found it.

In run r025 the sign-off's mutants on the patched RTL, with the four mends, caught 28 of 30 (19 of 20 in control logic). Lines were 99.10% covered (1,764 of 1,780) and branches 98.76% (796 of 806).

Revision 2 is a new layout of the patched sources, so its spare check holds the final layout against its own placed one, with the version that the revision cells must give (``--revision 2``). For a metal change the check also reads the list of used spares (``--used``) and holds the changed layout against the base database, because the clock tree and repairs change every spare flop's nets after placement. A used spare must be joined exactly as the list says, and a used flop must keep its clock, scan enable and chain links. An unlisted spare must be as it was, and a listed spare left as it was fails. ``tests/test_check_spares.sh`` holds a good change and a case for each of these faults.

``make check_base`` (``eco/rev2_metal.mk``, run at release 1.6, commit 3619373) holds the rebuilt base to release 1.2 (``scripts/check_base.py``): the SHA-256 of ``final.def``, and for the GDS one digest a layer and datatype, one for the structure references and one for the library header, each taken over the stream's records with the dates zeroed, against ``eco/base_release12.txt``. ``tests/test_check_base.py`` fails it on a moved shape, a lost layer, an added layer, a moved reference, a cut stream, a changed DEF byte and a missing file, and passes it on the same layout written at another date.

Hard macro
----------

The hard macro ``olr_core`` is the framer core of revision 2 without the pad ring. It has no bench of its own and is tested where it stands, by revision 2's bench on the chip's patched RTL with the macro in place of ``u_core``. Its instance names are the chip's without the ``u_core.`` prefix.

``make eco_sources`` writes the design description of the macro, ``build/eco/src/olr_core.json``, beside that of revision 2, with ``scripts/eco_sources.py``. Its RTL is the patched file list less ``olr_chip.sv``. Its bench is the patched bench with the patched ``olr_chip.sv`` placed before the bench's files, and the macro stands at instance ``dut.u_core``. The sign-off (``signoff/olr_core.toml``) runs all bench runs on the RTL and on the synthesized and final netlists of the macro inside the chip's RTL, whose pads take their models from the pads' Liberty. A netlist takes no parameter, so ``olr_chip`` instantiates ``olr_core`` with no parameter override and ``MBIST_ENGINES`` keeps the core's default of 5. The SRAM models are the patched ones, with the stuck cell and the coupling fault. The bench, coverage and mutants of the macro run in its whole sign-off (``make macro_signoff``). CI checks the lock and the design description alone (``make signoff_core_design``), and runs the same bench on the chip's patched RTL (``make signoff_rev2_bench``).

Mutants and coverage of the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draws the mutants of the macro from names that lack the ``u_core.`` prefix, and the draw therefore differs from the chip's although the RTL is the same. With the bench of release 1.3 it caught 24 of 30 over all modules, under the bar of 26, and 18 of 20 in control logic (run r019). The two checks that revision 2's bench gained (Revision 2, above) catch two of the survivors, which brings the draw to 26 of 30 and 18 of 20:

- ``sync_2ff.sv:13``, ``u_spi_slave.u_select_sync.stage2_q`` never reset, is caught by the ``rst_n`` pulse in ``+test=reset``. Without its reset the second stage still holds the high ``spi_cs_n`` from before the transfer, so the SPI reset ends at the next ``clk`` edge, in mid-transfer.
- ``mbist_engine.sv:130``, ``!read`` stuck at 1 in the write enable of engine 2, is caught by the coupling fault in ``+test=mbist_faults``. The engine then writes the expected value with each read, and the write both clears the coupled bit and passes the written value through.

One mutant of each draw is set aside by the sign-off as a change at an idle SRAM pin (``sram_1024x64.sv:61`` and ``sram_256x32.sv:58``, an enable register without reset), and 30 and 20 are counted. Lines are 99.10% covered and branches 98.75%, as in the chip's revision 2 run.

Six mutants survive the bench. ``make proof_mutants`` proves that five of them change no pin of the macro, and that the sixth changes none before an underrun (``proofs/README.rst`` gives the model). Each proof compares every output of a unit of the patched RTL with its mutated copy, from reset and with all inputs, ``scan_en`` and ``test_mode`` included, free in every cycle. Modules that the proof cuts out are compared at their inputs and give the same free values to both copies, and the SRAM arrays are cut out in the same way behind the output register of the kit's model. A bench cannot catch a mutant that is proved equal from reset, so the draw keeps 26 of 30 and 18 of 20. Each proof fails, as it must, on a mutant of the same unit that the bench catches (``make proof_mutants_fault``).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - proof
     - result
   * - 9, ``ingress_fifo.sv:193``
     - ``pop_lane_stage`` never reset
     - ``ingress_fifo``
     - equal from reset, under 1 s
   * - 98, ``ra_derive.sv:189``
     - the SEARCH match inverted in the logic of ``u_ra_ctrl.u_derive.product``
     - ``ra_derive``
     - equal from reset, 1 s
   * - 100, ``mbist_ctrl.sv:275``
     - ``u_mbist_ctrl.reset_active`` never reset
     - ``mbist_ctrl`` with its engines
     - equal from reset, 3 s
   * - 12, ``sram_256x32.sv:68``
     - ``ren_q`` stuck at 1 in ``read_done`` of ``u_rs_buffer1``
     - ``olr_core`` with ``rs_encoder``, ``mbist_ctrl`` and both ``sram_256x32`` wrappers, the other units cut out
     - equal from reset, 2 s
   * - 23, ``sram_512x32.sv:146``
     - ``reset_active`` inverted in the read gate enable of ``u_fifo_bank1``
     - ``olr_core`` with ``ingress_fifo``, ``mbist_ctrl`` and both ``sram_512x32`` wrappers, the other units cut out
     - equal from reset, 4 s
   * - 6, ``tone_mapper.sv:350``
     - ``fill_pending != 0`` stuck at 0 in ``owed``
     - ``tone_mapper``
     - equal from reset until ``underrun`` is first high, 15 s

Mutant 6 is left as a survivor. It changes the outputs only from the cycle in which ``underrun`` rises, and with free inputs the tone mapper can be starved, so the proof holds only up to that cycle. That no underrun occurs at a permitted load and strobe period is a rule of the interface specification. The bench reads the sticky ``underrun`` flag in its error checks, among them the run at full load and the shortest strobe period, but the rule itself is not proved. A run that reaches an underrun is outside the specification, so no bench check that rests on it can catch this mutant either. The time limit of each proof is 300 s, and an undecided proof fails the target. The proofs read the RTL, and the netlists share the result through their proven equivalence with it.

Reset-release proof
~~~~~~~~~~~~~~~~~~~

The macro's constraints time two reset releases against the falling edge after next, as multicycle paths inside one clock. They are the release of ``spi_cs_n`` at ``u_spi_slave.miso_q`` and ``shift_out``, and the release of ``jtag_trst_n`` at ``u_jtag_tap.tdo_q``. Both rest on the D input of the register being its reset value 0 at any falling edge between the release and the next rising edge, so that the register keeps 0 whether or not it meets that edge. ``make proof_reset_release`` proves this on the patched RTL for all depths, with all clocks, resets and inputs free, and must also reach a falling edge inside the window, so that a window that cannot open does not pass. ``make proof_reset_release_fault`` runs the proof on four faulty copies, where the named check must fail: ``tx_hold`` reset to 0x80 and ``miso_q`` reset to 1 (``transmit_reset_value``), ``tdo_q`` loaded from the instruction register in Test-Logic-Reset (``tdo_reset_value``), and ``jtag_trst_n`` taking the TAP to Run-Test/Idle (``reset_state_held``). Both targets run in CI. The model has no delays and reads the RTL. A netlist shares the result only through its proven equivalence with it. ``proofs/README.rst`` gives the checks and the model.

Own checks of the macro
~~~~~~~~~~~~~~~~~~~~~~~

Because the sign-off does not trace scan chains, measure the clock tree from the ``clk`` pin or look at the layers that the macro leaves to the host, the macro has checks of its own (``macro_checks.mk``), mostly the chip's checks with the macro's limits. ``make macro_own_checks`` runs all but the margin check on the routed macro, and ``make macro_own_check_faults`` runs each of them on its bad case, where it must fail with the messages that the case names. Both run in ``make macro_signoff``. The margin check stands apart. ``make macro_check_margin`` runs it on the final DEF and ``make macro_check_margin_fault`` on its bad cases, and neither is part of ``make macro_signoff``. ``tests/test_check_margin.py`` runs its good case and bad cases in CI. Bad cases are kept in ``tests/cases/macro_checks`` unless the table names another folder.

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - bad case
   * - ``macro_sim_mbist``
     - The final-netlist MBIST simulation, with the macro's final netlist in place of ``u_core`` inside the chip's patched RTL and pads. It reads IDCODE 0x20D50001 and, after a full test through the TAP, a pass for all ten macros. Codes, lengths and duration come from the macro's MBIST description.
     - read data bit 17 of interleaver bank 2 (macro 6) tied to 0, which must read a pass bit of 0 for macro 6 (``stuck_read_bit.txt``)
   * - ``macro_sim_shift``
     - The shift simulation through all eight chains of the macro's chain description, in the same setting. Each chain must carry its input pattern to ``dsp_data[i]`` after the described number of cycles.
     - chains 2 and 5 with their tails traded, and chain 6 cut in the middle (``tests/cases/scan_fault``)
   * - ``macro_sim_xcheck``
     - The four-state simulation after reset, first on revision 2's RTL and then with the macro's final netlist in place of ``u_core``, in the same setting. No control output may be unknown at any mid-cycle sample from the first ``clk`` edge in reset over 3,016 cycles, and each run must print its pass line.
     - an unknown on the net of the macro's ``dsp_valid`` pin, planted in a copy of the final netlist, which must read ``dsp_valid`` unknown at the chip's pin (``unknown_valid.txt``)
   * - ``macro_check_utilization``
     - Cells and SRAMs between 52.5% and 53.5% of the core, spares counted.
     - a DEF at 51.4%
   * - ``macro_check_hold_buffers``
     - Hold buffers under 10% of the cell area.
     - a DEF over the limit
   * - ``macro_check_clock_tree``
     - The ``clk`` tree from its pin, with extracted parasitics, with insertion at most 2.5 ns and skew within 0.8 ns at each of the slow, typical and fast corners. Both clock pins of each SRAM hang on one leaf net.
     - a tree whose insertion exceeds 2.5 ns
   * - ``macro_check_density``
     - The density of each filled layer, over the die and in the kit's windows, at least one point inside the kit's limits. The die outline bounds the windows, since the macro has no seal ring. TopMetal2 is not measured because the host fills it around its straps.
     - a 1 mm die whose Metal3 lies 0.5 points above the minimum
   * - ``macro_check_top_metal``
     - No shape of any datatype on TopMetal2 or TopVia2 in any cell of the GDS, the SRAMs' layouts included.
     - planted in a copy of the macro's GDS: a pin label on TopMetal2 in the top cell, and a TopVia2 cut in the 1024 x 64 SRAM's cell, which its six instances repeat
   * - ``macro_check_spares``
     - The chip's spare check on the final DEF against the placed one, with version field 2 from the revision cells.
     - the tie-high cell of version bit 29 (``u_bit_28``) made a tie-low cell
   * - ``macro_check_antenna_strict``
     - The stricter copy of the kit's antenna deck, with ``olr_core`` as its top cell. A marker of the cumulative metal ratio may stand up to 220 against the limit of 200.
     - the chip's one-gate case over the ratio, with its top cell renamed, which gives seven markers
   * - ``macro_check_margin``
     - No signal or clock wire or via between the core and the die edge except the entries of the pins, each from its own pin to the core edge within the pin's entry window. Supply wires are not judged.
     - ``host_valid`` running 60 um along the margin, and a net without a pin leaving the core through the entry of ``host_valid`` (``tests/cases/macro_margin``)

In the macro a rising-edge flop heads chain 0 (run r019), and the shift constraints leave the host 60% of the 40 ns cycle at the DSP and host ports. A scan input may therefore change after the falling edge, and a scan output must be valid before the inputs change. The chain description gives both times from the shift constraints. The chain plan (``sim/chain_plan.py``) accepts inputs after the falling edge only where no chain starts at a falling-edge flop, and fails otherwise. Where the strobe comes first, the shift simulation reads the outputs before it changes the inputs in each cycle. A lockup latch between a rising-edge head and a falling-edge flop holds the head's bit of the cycle before, and the latency that the simulation expects counts that latch.

The chip's bad case of the four-state simulation is a stand-in for the whole chip, which would fail as well if the simulation read no netlist at all. The macro's bad case therefore changes only the macro's netlist and keeps every other file of the good run. On release 1.4's layout both runs of ``macro_sim_xcheck`` passed with no unknown sample. As in the chip's runs, neither ``dsp_valid`` nor the parity of ``dsp_data`` changes after the first sample (the one change that the bench counts for each), so for these outputs the run shows only that they are known.

The faulty descriptions of the chip's two simulations are not run on the macro.

Simulations of the chip on the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip on the hard macro has no chain or MBIST logic of its own, so its descriptions at the chip's pins are derived from the macro's (``scripts/hier_descriptions.py``). Every macro pin that a description uses is traced through the top's netlist to its chip port, back from an input pin and forward from an output pin. Only the pad, buffers and delay cells may lie on the way, and antenna diodes and bond pads may hang on it. The trace fails on a pin that reaches another port, no pad or an inverted path. Each chain cell and each SRAM of the descriptions must be an instance of the macro's netlist, and they are named by their path in the linked netlist (``u_core/...``). A chain's listed flops must equal its length, and no two chains may differ by more than one flop. The shift window is the chip's own, from its limits: scan inputs change between 2 ns and 14 ns after the ``clk`` edge at the chip's pin, and scan outputs are valid at 23.395 ns (40 − 16.305 − 0.3 ns), as in the flat chip's description. Each description lists its traced pins as ``port`` lines, which the chain and MBIST plans read past.

``hier_sim.mk`` runs the chip's testbenches on the top's routed netlist (``HIER_SIM_NETLIST``, by default ``build/hier/flow/final.v``) with the macro's final netlist from its hand-off in place of ``u_core``. ``make hier_sim_checks`` runs the three simulations, and ``make hier_sim_check_faults`` runs every bad case of ``tests/cases/hier_sim``, each of which must fail with the messages that it names. A bad case edits a copy of one of the two netlists. A case of the macro's netlist names its cells by their path below ``u_core`` (``netlist_fault.py --scope``).

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - bad case
   * - ``hier_sim_mbist``
     - IDCODE 0x20D50001 through the chip's JTAG pins and, after a full test, a pass for all ten SRAMs, with codes, lengths and duration from the MBIST description at the chip's pins.
     - the net from the macro's ``jtag_tdo`` pin stuck at 1 in the top's netlist (``tdo_stuck.txt``), and read data bit 17 of macro 6 tied to 0 in the macro's netlist (``stuck_read_bit.txt``)
   * - ``hier_sim_shift``
     - Shift through all eight chains from ``host_data[i]`` to ``dsp_data[i]`` at the chip's pins, with the chain description's window and latencies.
     - the ``host_data[5]`` pad cut off from the macro's pin (``pad_open.txt``), and chain 6 cut in the middle inside the macro (``cut_chain.txt``)
   * - ``hier_sim_xcheck``
     - The four-state simulation after reset on the linked netlists. No control output may be unknown at any mid-cycle sample over 3,016 cycles. Revision 2's RTL under the chip's pads runs in ``macro_sim_xcheck``.
     - an unknown on the net from the macro's ``dsp_valid`` pin to its pad (``unknown_valid.txt``)
   * - ``hier_descriptions_fault``
     - The derivation of the two descriptions.
     - the ``host_data[2]`` and ``host_data[3]`` pads exchanged at the macro's pins (``swapped_pads.txt``), chain 7 two flops shorter than chains 0 to 3 (``short_chain.txt``), and a macro description with a cell that the macro lacks, a length that its cells do not add up to and a 20 ns shift period (``wrong_description.txt``)

The simulations have no delays, so the top's delay cells pass their bit at once and the runs show connection and function alone. The hold and setup of the chain ports at the chip's pins are left to the top's timing.

View checks
~~~~~~~~~~~

``make check_macro_views`` checks the views that ``make macro_handoff`` writes, and both run in ``make macro_signoff``, as do ``make check_macro_view_faults`` with the bad cases of ``tests/cases/macro_views`` and ``make check_macro_sdc_faults`` with those of ``tests/cases/macro_sdc``. CI runs the SDC check's text rules and the check of the TopMetal1 corridor on small cases, since the others need the routed macro.

.. list-table::
   :header-rows: 1

   * - view
     - what it is held to
     - bad cases
   * - LEF abstract (``check_macro_lef``)
     - The GDS and the routed DEF. The name of the cell must match the database's, its origin and size must match the die, and the GDS must lie inside the die. The LEF has no shape above TopMetal1 and the GDS none on TopMetal2. Each pin has the database's layer, place and direction, reaches the die edge and carries its label on the same shapes in the GDS. ``VDD`` and ``VSS`` are supply pins on the TopMetal1 stripes alone. All metal shapes of the GDS lie in an obstruction or a pin of the LEF.
     - The good abstract of a small case must pass first. A LEF 10 um wider than the die, a pin 2 um off, ``VSS`` left out, an obstruction on TopMetal2 and Metal2 obstructed over half the macro must each fail, as must a GDS with a TopMetal2 strap.
   * - Liberty, each mode, corner and kind (``check_macro_timing``)
     - The macro's own timing of the routed layout in that mode and corner, with the parasitics that the view was written from (the sign-off's for the early view, those with the host's TopMetal2 for the late one) and the sign-off's cell libraries. The late view is held on the setup times and the latest clock-to-output, the early view on the hold times and the earliest clock-to-output, at each pin and for each clock, with the mode's derates. No figure may be more optimistic than the layout's by more than 0.5 ps, nor more pessimistic by more than 65 ps (plan, Timing views).
     - Copies of the ``func`` views at the slow corner: the late view with the ``jtag_tdi`` setup and the ``jtag_tdo`` and ``spi_miso`` delays moved 5 ps towards optimism, the early view with the ``jtag_tdi`` hold and the ``jtag_tdo`` and ``dsp_data[0]`` delays moved 5 ps towards optimism, and two late arcs moved 70 ps towards pessimism.
   * - SDC, each mode (``check_macro_sdc``)
     - The installed timer alone, with no script of the project or of the sign-off, reads the hand-off's netlist, each corner's SPEF and the mode's SDC with the sign-off's cell libraries. Its worst setup and hold slack at each corner must equal the sign-off's within 5 ps, its constraints as read must equal the sign-off's own, and every endpoint that the sign-off timed must be constrained. An SDC line that sources a file or calls ``at_mean_arrival`` fails before any timing.
     - The ``func`` SDC with the sign-off's procedure file sourced again, and with one port delay left out, each timed at the slow corner after the unchanged copy has passed; in CI, small SDCs with a ``source`` line and with ``at_mean_arrival``.
   * - TopMetal2 over the macro (``check_macro_host_metal``)
     - Every mode at every corner, timed with nothing on TopMetal2 and with the host's straps at either offset and grounded fill drawn into a copy of the routed database: setup and hold slack 0 or more.
     - Two tightened SDCs, one with 1.5 ns of setup uncertainty on ``clk`` and one with 0.3 ns of hold uncertainty.

Chip on the hard macro
----------------------

The top of the chip on the hard macro has layout checks of its own (``hier_checks.mk``), because the sign-off does not know the pad lists, the integration notes' straps or the fill raster under which the macro was timed. ``make hier_checks`` runs them on the top's layout, and ``make hier_check_cases`` runs their small cases, in which every good case must pass and every bad case must fail with the messages that it names. The small cases run in CI. ``make check_hier_top_metal_fault`` writes each bad case of the TopMetal2 check into a copy of the chip's GDS as well.

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - bad cases
   * - ``check_hier_floorplan``
     - Every pad of the four pad lists on its side and in the lists' order, and no pad outside them. ``u_core`` placed in R0, its centre within one site and one row of the core's, and between 0 and 30 um from each edge of the core. Over the macro one TopMetal2 strap of each net at every position of Power hookup (integration notes, Hard macro olr_core), or at every position of the half-pitch offset with the nets swapped, within 5 um, at least 10 um wide and across the macro's whole width. Where a strap crosses a TopMetal1 stripe of its own net, a TopVia2 array inside the overlap with as many rows and columns of cuts as the kit's cut width, spacing and enclosure let the overlap hold. Nothing else on TopMetal2 over the macro, and no TopVia2 cut away from such a crossing. The report says which offset was found.
     - a pad out of order, the macro 10 um off centre, the macro in R180, a strap 6 um off its position, a missing via array, an array of too few cuts, a signal wire on TopMetal2 over the macro (``tests/cases/hier_floorplan``, written by its ``make_cases.py``)
   * - ``check_hier_top_metal``
     - On the chip's GDS, drawn TopMetal2 over the macro's outline equal to the DEF's straps and via landings, no other datatype of TopMetal2 there, and fill no denser than the raster of ``flow/host_metal.tcl`` at the offset found. The fill is compared in windows of 100 um stepped by 50 um and over the whole macro. A window of 100 um holds about eight periods of the 13 um raster, so another phase of the same raster differs from it by at most a row and a column of squares, and the window is still short against the macro's wires that the fill loads. Each window's limit is therefore the raster's densest phase within half a period either way.
     - fill of 10 um squares 2 um apart added over the macro, and a stray 20 um square of drawn TopMetal2 between two straps (``tests/cases/hier_top_metal``)
   * - ``hier_drop_sum``
     - The top's drop on each rail from its sign-off report, which must agree with the worst node of its ``ir`` folder within 0.001%, plus the macro's from its own sign-off for straps at the integration notes' positions or from ``make macro_ir_shifted`` for the half-pitch offset, as the top's DEF shows. Each sum must be at most 1.6%, and a missing figure fails.
     - a report without the VSS figure, a figure that its nodes contradict, and a sum of 1.6186% on VDD (``tests/cases/hier_drop``)

CI lays the top out through placement (``hier_ci.mk``) without the macro's hand-off. It writes the macro's abstract from the placed macro, which CI builds anyway, and this abstract equals the hand-off's except in the pins' antenna figures, which only routing sets. The hand-off's timing views need the macro's own sign-off extraction, so the top's flow reads views that hold the macro's pins and no arcs, and the early sign-off of the placed top runs without any view of the macro.

Flat timing of the chip on the hard macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times the macro by its merged views, which hold no path inside the macro. ``make hier_flat_checks`` therefore times both levels linked (``hier_flat.mk``): the top's and the macro's final netlists, the top's sign-off extraction and the macro's own under ``u_core``, and the chip's SDCs of each mode, whose names inside the macro are moved under ``u_core/`` and must each match, in one session a mode and corner with the sign-off's libraries, propagated clocks, on-chip variation and recovery and removal checks. A session fails on negative slack, a missing input, an unmatched query, any output of ``check_setup``, a net with load and no parasitics, or a cell with no timing view. The SPEF of the top is read first, since otherwise the timer drops the top's half of each boundary net.

The same make times the top with the merged views and its own SDCs and sets the two side by side for each port path (``scripts/hier_flat_table.py``). A path on which the views are optimistic against flat fails, and one more than 20 ps pessimistic is listed. The clock check (``scripts/hier_clock_tree.py``) reads the flat sessions for the insertion from the ``clk`` port to every register and SRAM clock pin, the host's share to the macro's pin, and ``clk`` against ``spi_sck`` at the macro's pins in ``shift``. The hold-buffer check counts the macro's hold buffers and the top's delay cells over both levels' cells. ``make hier_pin_loads`` measures the load outside the macro on each of its output pins and the driver of each input pin, from the top's extraction at the slow corner. ``make hier_flat_faults`` and ``make hier_pin_loads_fault`` run the bad cases (``tests/cases/hier_flat``, ``tests/cases/hier_pin_loads``): an inner name left unmoved, the TAP without its clock, the routed SPEF on the synthesized netlist, delay cells on the top's clock, limits under the good figures, a hand-made view 50 ps optimistic, a top whose delay cells take the hold-buffer share to 17%, and pin limits under the layout's figures. Each must fail with the messages that it names.
