Design review
=============

The plan was reviewed against the statement of work before design work started, by readers who had no part in it and who worked concrete cases through it. A second reading of the plan added the cases R13 to R18. Release 1.1 put 38 clock gates in front of idle register groups to cut full-load power, which changed the clock structure, so the changed plan was read again in the same way by a reviewer who had no part in it; its findings are R19 to R22. Release 1.2 added spare cells, a metal-programmable IDCODE version and the way a metal-only change is made, and the changed plan was read once more in the same way; its findings are R23 to R30. Revision 2, the metal-only change of release 1.3, changed the specification, and its change plan was read in the same way by a reviewer who had no part in it; its findings are R31 to R33. The plan of the hard macro of release 1.4 was read in the same way before its limits were fixed, by a reviewer who had no part in it, and its findings are H1 and H2 in a table of their own. Each row gives the failing case, its severity, the fix and the test or run that covers it. A run named ``+test=NAME`` is a run of the top-level testbench. Rows whose covering run does not pass yet are listed in ``tb/pending`` or ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``jtag_tdo`` changed on the falling edge of ``jtag_tck`` and was sampled on the next rising edge. With 40% of 50 ns outside the chip and 0.3 ns uncertainty, 4.7 ns remain, while the TCK input pad (0.68 ns), a flop (0.44 ns) and the 30 mA output pad into 10 pF (4.08 ns) take 5.2 ns at the slow corner.
     - high
     - The sign-off budget holds TDO to the next falling edge. The TDO register sits at its pad, and the 10 pF load stays. R18 adds the rising-edge bound.
     - sign-off slack on ``jtag_tdo`` in mode ``jtag`` at the slow corner
   * - R2
     - Two bit-swaps in a row: the second writes into the bank that still holds the table from before the first swap, so the first swap's changes are lost at the second flip.
     - high
     - After each flip the controller copies the new active bank into the new shadow bank before it accepts a request. The specification states the swap spacing.
     - ``+test=bitswap`` (two bit-swaps in a row, decoded by the receiver model)
   * - R3
     - A fully loaded symbol at R = 0 takes about 7,650 payload bytes in the 12,288-cycle burst. With the FIFO as two halves written and read in turn, the line runs dry near cycle 10,400.
     - high
     - The two FIFO banks form one circular 4 KB store, and the writer may follow the reader into the same bank.
     - ``+test=workload`` (R = 0) and ``+test=workload +parity=16``, and the goal on ``bench_line_kbps``
   * - R4
     - Clocking the macro pins 0.5 ns early leaves 0.3 ns of the 0.8 ns skew budget, and macro inputs still miss hold by about 0.25 ns.
     - high
     - Macro clock pins are balanced with their pin registers. Delay cells on about 650 macro inputs are budgeted at about 3% of cell area. A_CLK and A_BIST_CLK share one leaf net.
     - insertion, skew and hold-buffer scripts on the routed database
   * - R5
     - ``rst_n`` pulses during a shadow-table write with ``spi_cs_n`` low; the SPI slave keeps shifting and the freshly reset parser reads a table byte as an opcode.
     - high
     - The SPI reset is asserted by ``rst_n`` and released only once ``rst_n`` and ``spi_cs_n`` are high, so the cut transfer is dropped whole.
     - ``+test=reset`` (``rst_n`` in mid-transfer, then a full transfer)
   * - R6
     - Counted from the DSP's launch edge, the first tone word left nine cycles after the strobe.
     - medium
     - Latency is counted from the capture edge to the launch of tone 0, which is fixed at six cycles. The tone mapper prefetches table word 0 and the first line bytes.
     - goal on ``bench_max_first_tone_cycles``, and the bench check on every symbol, swap symbols included
   * - R7
     - With a light table the chain's clock gates are closed when the swap trigger arrives, so only the tables swap; in MBIST no strobes arrive and gated wrapper registers never load.
     - medium
     - Trigger, bank selects and active parameter registers run on the ungated clock. Gates open on their enable, on ``scan_en`` and on the MBIST run, and the wrappers are not gated.
     - ``+test=bitswap`` (swaps with a light table), ``+test=mbist`` (DSP idle), final-netlist MBIST simulation
   * - R8
     - ``jtag_trst_n`` in mid-MBIST dropped BIST select asynchronously in mid-access; a core reset after MBIST left BIST select set.
     - medium
     - BIST select and the run bit live in ``mbist_ctrl`` on ``clk``. A TAP reset sends a synchronized abort that stops the engines before select falls. Every start clears the fail bits.
     - ``+test=mbist`` (abort by ``jtag_trst_n`` and a rerun, ``rst_n`` after MBIST followed by traffic)
   * - R9
     - ``dsp_sync`` captured two slots before a strobe with a count of 1 left the first table word prefetched from the old bank.
     - medium
     - ``dsp_sync`` is valid only in the strobe slot, so arming leads the trigger by at least a symbol.
     - ``+test=bitswap`` (count 1), ``+test=errors`` (flag outside the strobe slot)
   * - R10
     - Outputs with multicycle 3 for setup only moved the hold check to the wrong edge, failing hold by 10 to 15 ns on all 36 outputs.
     - medium
     - Outputs take multicycle 3 for setup and 2 for hold, like the inputs. The bench asserts that outputs change only at slot boundaries.
     - sign-off output hold in every mode, and the bench's slot assertions
   * - R11
     - Sign-off's drop check uses one workload, and MBIST draws more macro power than the functional workload.
     - medium
     - Both workloads run on the final netlist, and the configuration names the larger as the power workload, held to 1.6%.
     - sign-off power on both workloads, and ir on the larger
   * - R12
     - Small macros beside logic in the 536 um west column left about 119 um for the host interface, framer and encoder, with pins facing away from their logic.
     - medium
     - The small macros are stacked in pairs pin edge to pin edge around channels that hold their wrappers.
     - placement run, floorplan check script and layout picture
   * - R13
     - An interleaver depth change from D = 5 to 3 at I = 4 sends two bytes in one slot and leaves another slot stale, whichever byte the change starts at.
     - high
     - Each set of interleaver parameters has its own epoch. The new epoch's bytes are sent after every byte of the old one, offset by (*D* − 1)(*I* − 1), and slots that no byte maps to carry 0x00. The receiver finds the cut from the swap symbol.
     - model test of the depth change, ``+test=sos`` (SOS changing *D* and *N*)
   * - R14
     - All units loaded the new set in one cycle while old codewords were still in the buffers, so the encoder finished a codeword under a new generator and the receiver could not find the cut.
     - high
     - Each codeword carries its set's tag. The cut is the first codeword that starts at least 1,024 line slots after the swap symbol's first slot, which lies beyond anything built before the trigger.
     - model round trip across swaps, ``+test=sos``, ``+test=bitswap``
   * - R15
     - Nothing defined what is sent when the host supplies less than the line rate; padding could not be told from payload.
     - high
     - Each codeword carries its payload count in its second overhead octet, and idle bytes fill the rest.
     - ``+test=host`` (idle and partly loaded codewords, FIFO full and empty)
   * - R16
     - ``host_slot`` and ``dsp_slot`` had the 12 ns data budget, more than a clock period, so a receiver could not tell the slot phase on both fast and slow chips.
     - medium
     - The slot outputs change between 1.5 ns and 9.0 ns after the clock pad edge, constrained by their own output delays. The specification states the edge at which the toggle is first seen.
     - sign-off output slack on the slot outputs; the bench finds the slot phase from the pins with fast and slow board delays (``+board=slow``)
   * - R17
     - SPI could change the shadow table after its check and before the swap, so the active table was not the one checked; writes during the copy-back were lost without notice.
     - medium
     - The shadow table is locked from the request until the copy-back ends or the swap is cancelled. Writes while locked are refused and reported in ERRORS.
     - ``+test=errors`` (writes refused during a fill, check, ready, armed and copy)
   * - R18
     - Test equipment that samples ``jtag_tdo`` on the rising edge, as IEEE 1149.1 intends, gets 25 ns after the falling edge, while the full-period budget allowed up to 29.7 ns.
     - medium
     - The specification states rising-edge sampling, and TDO is bound to 12 ns after the falling edge at the pins, on top of the full-period budget.
     - ``+test=mbist`` (TDO sampled on the rising edge), the TDO delay script on the routed database
   * - R19
     - The BIST registers of each wrapper are gated by BIST select. If the register that drives A_BIST_EN is among them, it cannot follow BIST select back to 0 after MBIST, and every macro stays on its BIST port.
     - high
     - No register of the gated group drives A_BIST_EN: that pin takes BIST select itself, from ``mbist_ctrl`` on the free clock. The gated registers drive only the BIST address, data and enables, which the macro ignores while A_BIST_EN is low, and they are 0 before BIST select falls, since the engines drain four cycles before the controller leaves its run and the stop after an abort lasts four cycles. The plan now says so.
     - ``+test=mbist_faults`` (16 full tests in a row without a core reset, each finding its planted fault), ``+test=mbist``, the final-netlist MBIST simulation; functional traffic after MBIST without a core reset is not run by the bench
   * - R20
     - Enables taken from a registered state or a single event miss the entry cycle of a phase, the cycle after it ends, aborts and single-domain resets: the interleaver schedule at the swap, the engines after the run, flags that clear at the end of a transition, the command parser after a transfer cut by ``spi_cs_n``.
     - high
     - Each gated register keeps its release 1.0 load condition inside the gated block, and each gate's enable covers that condition. The interleaver schedule loads at its own switch slot, inside the switch phase, not at the swap. The engines change only while the MBIST run is high. The transition registers hold no end-of-transition flag. The parser's registers change only with a byte, as in release 1.0, where a cut transfer also left them until the next opcode.
     - ``make equiv_gating``: the controller and the interleaver proved equal to release 1.0 from reset with ``scan_en`` low, and ``make equiv_gating_fault`` fails on a schedule gate that misses its load; ``+test=sos`` and ``+test=bitswap`` (transitions and swaps), ``+test=mbist``, ``+test=mbist_abort`` and ``+test=mbist_faults`` (aborts and reruns). The MBIST control's proof ended undecided after 1,715 s (no relation found, no differing run found), so it rests on the bench runs.
   * - R21
     - The 8.60 mW claimed for the gated groups exceeds what 2,037 idle flops draw by the typical Liberty (2.24 uW each, 4.6 mW), so the saving is overstated and falls short of a fifth.
     - medium
     - The figure is the sum of the groups' per-instance power in the release 1.0 power run. The wrappers' address, data and read registers were not idle there: they followed their buses and the macro outputs every cycle, so their data and outputs switched as well. The plan now says so. The measured saving is in the runs.
     - functional power runs of r014 and the release run (29.09 mW against 39.87 mW)
   * - R22
     - The 1.6 ns left by the 1024 x 64 read omits the 5% derate on the macro, and the read data gate adds variation on the register's branch of the tree.
     - low
     - The figure is restated as 9.435 − 0.3 − 1.05 x 7.5 = 1.26 ns. The read data gate sits in its wrapper beside the macro, and the tree balances its subtree with the macro's leaf net. The sign-off times the path with the derate at every corner.
     - sign-off setup at the slow corner, the worst read data path named in r014
   * - R23
     - The core was still sized without the spares. At 46 to 51 clusters of 196 um2 the routed design reaches 53.54% to 53.56%, above 53.5%, and a routed target of 53.32% with a rise of 0.86 points from placement puts the placed design at 52.46%, below 52.5%.
     - high
     - ``scripts/size_core.py`` adds the spare clusters' area (49 clusters assumed), the rows come nearest the side and the width takes the rest of the area, so the core area no longer moves in steps of a whole row (0.1 points). The rise from placement to routing moved between 0.71 and 0.88 points over the layouts of release 1.2, and the core is sized for 53.26%: the release layout has 52.56% placed and 53.26% routed.
     - the floorplan check (placed) and the utilization check (routed) in the release run
   * - R24
     - The change kept TopVia1 to TopMetal2 frozen, but the base routes long signal nets on TopMetal1 and TopMetal2 over the macros. A fix that reroutes one of them changes those layers and fails the frozen layer check.
     - high
     - Changed nets are routed on Metal1 to Metal5 only. The frozen layers are chosen for each fix: the top layers stay frozen for a fix whose nets had no wire above Metal5, and a fix that touches such a net changes those masks too and leaves them out of ``layers``.
     - the Engineering changes section; the change's own sign-off (next job)
   * - R25
     - No spare register serves the ``spi_sck`` or ``jtag_tck`` logic. A clk spare flop moved to ``jtag_tck`` sits on a chain without a lockup latch, and one used as a TAP flag is an unsynchronized crossing. Moving a spare's clock or reset to a full leaf of the tree overloads it.
     - medium
     - Not fixed in release 1.2: the plan states that the SPI shift register and the TAP can take gate-only fixes. A register behind a clock gate is made from a free spare flop with the mux2 spare as its hold path, and a spare's reset moves only to a net whose driver has a free load.
     - the Spare cells and Engineering changes sections; no test
   * - R26
     - A clk spare flop stitched by location just before a falling-edge ``spi_sck`` flop races its lockup latch, or, without one, makes the chain one stage short of its flop count.
     - medium
     - Not a fault: falling-edge flops open a chain, one domain a chain, ahead of every rising-edge flop, so no spare flop can come before one. The plan's Test section now says so.
     - ``make sim_shift`` (shift through every chain of the final netlist, spare flops included) and the chain description check
   * - R27
     - The timing cost of a fix was given as 20 ps for 150 um. An x1 spare driving 30 fF at the slow corner takes 0.2 to 0.3 ns more, a fix has a wire out and one back, and the clusters held nothing that a metal-only change can use to mend hold.
     - medium
     - The figure is restated as about 0.5 ns for a fix through a cluster, with the buffer spares as drivers on paths with less slack. Each cluster gained an ``sg13g2_dlygate4sd3_1`` for hold.
     - the spare check (mix of twelve kinds in every cluster) in CI and the release run
   * - R28
     - The change had no way to mend an antenna fault on a rerouted net: a diode is a base-layer change, and jumpers to the top metals break the frozen layers.
     - low
     - The router repairs antennas by layer changes up to Metal5, and each cluster gained a spare ``sg13g2_antennanp``.
     - the spare check in CI and the release run; the change's own antenna check (next job)
   * - R29
     - The hand-off spare list cannot tell a used spare, the change named no targets of its own, and the equivalence check would see the new IDCODE version differ unless the patch changes ``revision_bits``.
     - low
     - Each change starts from the release 1.2 database, applies the earlier fixes first and writes a spare list that marks the spares in use. Its targets are no added, removed, resized or moved cells, and the patch in ``eco/`` sets the version in ``revision_bits``.
     - the Engineering changes section; ``make equiv_revision`` for the version field of release 1.2
   * - R30
     - The Clock tree section gave 1.6 ns for the 1024 x 64 read where the Memories section derives 1.26 ns, and the Engineering changes section named tap cells, which the kit does not have.
     - low
     - Both texts were corrected.
     - none needed
   * - R31
     - The change adds three loads to the CLEAR decode ``_1014_``, a ``sg13g2_nand4_1`` that already drives 81 fF over 749 um (628 um of it on Metal5) with a fall slew of 1.47 ns at the slow corner. Two of the new loads sit in cluster 30, and the connect step removes the whole wire of every changed net, so the net is routed again at about 975 um. With the trunk kept on Metal5 the load is 0.11 to 0.14 pF and the fall slew 2.0 to 2.4 ns. With the trunk on Metal3, like the nets around it, the load is about 0.21 pF and the fall slew 3.7 ns, above the 2.507 ns limit of the Liberty.
     - medium
     - The two new loads beside the REJECT registers (the mux2 of the reason bits and the mux2 of bit 7) take ``net1455``, the output of ``rebuffer1455`` (``sg13g2_buf_1``), a buffered copy of the same decode 16 um from the mux2 of cluster 36, which then has 8 loads. Only the hold gate of the swap-taken flag joins ``_1014_``, which then has 4. The slew of every changed net is judged by the sign-off's electrical check on the changed layout.
     - the revision 2 sign-off's electrical check (maximum slew at the slow corner) in run r018, whose record gives the slew at ``u_core.u_ra_ctrl._2056_/Y``
   * - R32
     - A spare flop takes its reset from the nearest register whose reset driver has a free load, of any reset. For the flop of cluster 30 that is ``net1431``, the SPI slave's frame reset, 13.4 um away. A ``clk`` register on it is held at 0 while ``spi_cs_n`` is high, so a swap between SPI transfers leaves no swap-taken flag, and the reset is released by a ``spi_cs_n`` edge that is not synchronized to ``clk``. The flop of cluster 10 would take ``net605`` of the TAP reset. Revision 2 draws clusters 36 and 31, whose nearest free reset nets (``net6223``, ``net5550``) belong to the core reset, but cluster 30 is the next flop for the swap-taken register once an earlier fix has used cluster 31.
     - medium
     - A spare flop's reset is taken only from a net on the same reset tree as the register whose function the fix extends (SWAPS bit 0, below ``u_core._1624_``). The connect step traces each candidate net through buffers, inverters and delay cells to its root, skips other roots and stops if none is left.
     - the connect step's log in run r018, which names the root of each spare flop's reset (``u_core._1624_`` for both)
   * - R33
     - A spare is taken nearest to the centre of all pins of the nets that it joins. ``_1014_`` has a pin 600 um to the west (``rebuffer1454``), which moves that centre about 150 um west. The mux2 of REJECT bit 7 then comes from cluster 30, 353 um from the inverter and gate between which it sits (``_1943_``, ``_2165_``), while ``spare_41_mux2`` lies 159 um away. The hold nand2 of the swap-taken flag also comes from cluster 30, 143 um from the flag's flop in cluster 31, while ``spare_31_nand2`` lies 12 um away. The two loops gain about 670 um of wire that the nearer spares avoid, and ``_1014_`` is stretched to cluster 30 (R31). Timing still holds, with 6.5 ns of setup slack at the REJECT registers.
     - low
     - Each spare is taken with the least wire to the nets that it joins, each counted to its nearest pin, the nets that it drives included. The connect step logs that distance for each spare. The mux2 of REJECT bit 7 now comes from cluster 41.
     - the connect step's spare log and the wire length of the change's routing report, both in run r018

Hard macro
----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - ``spi_miso`` is launched on the falling edge of the 100 ns ``spi_sck`` and sampled on the next rising edge. With 50% of the period outside the macro, the whole half period is outside, and the macro is left 0 ns less the 0.3 ns uncertainty in modes ``func``, ``capture``, ``mbist`` and ``jtag``.
     - high
     - ``spi_miso`` has a budget of its own in those modes, with 46 ns outside (the board's 40 ns, and 6 ns for the host's clock and output pads into 10 pF and its wiring), which leaves the macro about 3.7 ns.
     - the macro's sign-off slack on ``spi_miso`` in every mode
   * - H2
     - The reset and test pins kept the chip's 40% of the period outside, although the host's input pad and wiring now lie outside the macro too. About 0.6 ns of recovery time in ``capture``, where ``rst_n`` comes straight from its pin, belonged to neither level.
     - low
     - 45% of the period outside, which leaves the macro's reset tree 4.89 ns after uncertainty, about what the chip's tree had behind its pad.
     - the macro's sign-off recovery slack in ``capture``
