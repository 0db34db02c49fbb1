Design review
=============

The plan was reviewed against the statement of work before design work started, by readers who had no part in it and who worked concrete cases through it. A second reading of the plan added the cases R13 to R18. Release 1.1 put 38 clock gates in front of idle register groups to cut full-load power, which changed the clock structure, so the changed plan was read again in the same way by a reviewer who had no part in it; its findings are R19 to R22. Release 1.2 added spare cells, a metal-programmable IDCODE version and the way a metal-only change is made, and the changed plan was read once more in the same way; its findings are R23 to R30. Revision 2, the metal-only change of release 1.3, changed the specification, and its change plan was read in the same way by a reviewer who had no part in it; its findings are R31 to R33. The plan of the hard macro of release 1.4 was read in the same way before its limits were fixed, by a reviewer who had no part in it, and its findings are H1 and H2 in a table of their own. The change plan of release 1.4, the hard macro, was read in the same way by a reviewer who had no part in it, and its findings are R34 to R42. Release 1.5 lays the macro out anew to close five gaps in its hand-off, which are listed in a table of their own (Hand-off of release 1.4), and its change plan, which changed the routing layers, the DSP pins and the spare cells, was read in the same way before the layout by a reviewer who had no part in it; its findings are R43 to R49. Each row gives the failing case, its severity, the fix and the test or run that covers it. A run named ``+test=NAME`` is a run of the top-level testbench. Rows whose covering run does not pass yet are listed in ``tb/pending`` or ``signoff/pending``.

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
     - The constraints time TDO against the rising edge with 40% of the period outside, as ``spi_miso``. The TDO register's clock inverter is fed straight from the ``jtag_tck`` pad over a branch of its own (the flow's ``tdo`` stage), and the 10 pF load stays. The pads alone take 5.35 ns at the slow corner, so the bound is missed there.
     - the sign-off's output slack on ``jtag_tdo``, missed at the slow corner (−1.532 ns for revision 2, −3.456 ns on the hard macro)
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
     - The SPI reset is asserted by ``rst_n`` and released only once ``rst_n`` and ``spi_cs_n`` are high, so the rest of the cut transfer is ignored.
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
     - The specification states rising-edge sampling with 40% of the period outside, and TCK up to 15.3 MHz at the slow corner, where TDO is valid 6.23 ns after the tester's falling edge.
     - ``+test=mbist`` (TDO sampled on the rising edge), and the sign-off's output slack on ``jtag_tdo``, missed at the slow corner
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
     - Not fixed in release 1.2: the plan states that the SPI shift register and the TAP can take gate-only fixes. A register behind a clock gate is made from a free spare flop with the mux2 spare as its hold path, and a spare's reset moves only to a net whose driver has a free load. The hard macro of release 1.5 has two spare flops on each of ``spi_sck`` and ``jtag_tck`` (plan, Hard macro); the chip's layout is not changed.
     - the Spare cells and Engineering changes sections; for the macro, its spare check with a bad case of such flops off their clock and reset tie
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
   * - R34
     - ``spi_miso`` must reach the board 40 ns before the next rising edge of ``spi_sck``, so 10 ns remain after the falling edge at the board. The host's ``spi_sck`` input pad (0.68 ns) and its output pad into 10 pF (4.08 ns) take 4.76 ns at the slow corner. The macro's 46 ns outside count from the mean arrival of ``spi_sck`` at its registers, so the macro's own ``spi_sck`` insertion falls in the host's share. On the routed layout that insertion is 1.70 to 1.92 ns at the falling edge registers at the slow corner, 1.22 to 1.36 ns of it in the two delay cells at the root. The constraint lets ``spi_miso`` reach its pin 5.55 ns after the falling edge at the ``spi_sck`` pin, which makes 10.31 ns with the host's pads before any wire of the host. The layout itself takes 2.62 ns from pin to pin.
     - medium
     - The specification's budget stays, 46 ns outside from the mean arrival of ``spi_sck``, and the sign-off holds it. The macro's insertion lies inside the arcs of its Liberty views, so a host that times the SPI port with the views counts it. The integration notes state that the host's 4.76 ns of pads and its wiring must fit beside the views' ``spi_sck`` to ``spi_miso`` arc, not beside the 46 ns. A pin-to-pin promise of 4.0 ns was not taken into the constraints, because they count from the mean arrival as the specification asks.
     - the macro's sign-off slack on ``spi_miso`` in every mode, and the view check (``make check_macro_views``), which holds each view's ``spi_sck`` to ``spi_miso`` arc to the macro's own timing within 20 ps
   * - R35
     - The macro promises ``jtag_tdo`` 12.5 ns after the falling edge at the mean arrival of ``jtag_tck`` at its registers, which is 0.84 ns after the edge at its pin at the slow corner, so the host's other 12.5 ns also hold the macro's insertion. A host that gives the interface specification's bound at its own pins (TDO valid within 12 ns of the falling edge) adds its ``jtag_tck`` pad (0.68 ns), the macro's allowance from its pin (13.05 ns as constrained) and its output pad (4.08 ns), 17.8 ns in all. The routed layout takes 1.58 ns from pin to pin. The plan also says that the TDO register sits at its pin, but on the routed layout ``u_jtag_tap.tdo_q`` stands in the interleaver channel 665 um above the south edge, and its pin net is 807 um long, 653 um of it on TopMetal1 over the south row of macros.
     - low
     - The macro's constraints give the outside the whole half period against the rising edge, so the macro's share after the falling edge is nothing, and the integration notes give its 1.73 ns from the mean arrival at the slow corner. The views carry the macro's insertion in their ``jtag_tck`` to ``jtag_tdo`` arcs, which the integration notes point the host to. The plan no longer says that the TDO register sits at its pin, and gives its place and the pin-to-pin time.
     - the macro's sign-off output slack on ``jtag_tdo``, missed at every corner (−2.031 ns slow), and the view check
   * - R36
     - The input hold budget relies on the sign-off holding port registers within 0.3 ns of the mean arrival. That is its bar for a layout without macros. With SRAMs in the layout the bar is the larger of 3% of the period and 0.5 ns. The arithmetic also leaves out the derates. The input delay counts from the reference register's early arrival, 0.05 ns before the mean at the fast corner (0.651 against 0.702 ns on the routed layout), and the hold check takes the capturing register's late arrival, 0.05 ns after its own. ``u_dsp_if.sync_capture``, 0.02 ns after the mean, holds by 0.143 ns in mode ``func`` at the fast corner. The same register 0.5 ns after the mean passes the sign-off's clock check and misses hold by about 0.36 ns, more than one ``sg13g2_dlygate4sd3_1`` gives at its fastest (0.27 ns). The plan counts eleven inputs, but ``host_data[7:0]`` also reach the eight chain heads, four of them behind clock gates (the shift gate of ``u_rs_encoder``, the read and input gates of ``u_rs_buffer1`` and the input gate of ``u_fifo_bank1``), and the worst input hold at the fast corner is at ``u_rs_encoder.remainder[0][6]`` (SCD, 0.140 ns).
     - low
     - The plan must count the derates and the 0.5 ns bar, and budget up to two delay cells on each DSP and host input and on each chain head behind ``host_data``. Two cost 0.54 to 0.80 ns at the fast corner and about 1.3 ns at the slow corner, which the 3.0 ns setup budget of an input still holds.
     - the macro's sign-off hold at the fast corner on the eleven inputs and the eight chain heads in every mode, and its clock check on port registers
   * - R37
     - The pin rule keeps pins 10 um from the ends of a macro that stands flush with the core edge, less than the 40 um halo. On the routed layout ``clk`` stands 10.5 um below the south edge of ``u_interleaver_bank1.u_macro``, which is its pin edge with 350 Metal2 pins, and ``host_ready`` and ``host_valid`` stand 10 to 11 um above the pin edge of ``u_fifo_bank1.u_macro``. Their nets then run along the die edge in the 15 um margin, 192 um of ``clk`` on Metal4 0.48 um inside the die edge and 234 um of ``host_ready``. ``dsp_strobe`` and ``dsp_sync`` stand in the interleaver channel's span while their registers stand in the tone channel, so ``dsp_sync`` runs 454 um up the east margin beside ``u_interleaver_bank1.u_macro``. Their pin nets are 789 and 1,077 um long, and a timing model written from the layout in mode ``func`` at the fast corner gives them 93 and 80 fF at the pin, against 10.5 fF at ``host_data[1]``. In all, 68 nets have 5.1 mm of wire outside the core, 17 of them over 100 um, where the plan keeps only the pins and the stripe ends. The host's wiring runs beside them outside the boundary, and the macro's extraction does not see it.
     - medium
     - Pins keep the 40 um halo from the span and the ends of a macro within 40 um of the core's edge, and the floorplan blocks Metal1 to Metal5 in the margin between the core and the die edge except 3 um either side of each pin (``flow/macro/global_place.tcl``). TopMetal1 stays open there for the supply stripes. The DSP inputs go where the pin placer finds their logic.
     - ``make macro_check_margin`` on the final DEF, which finds no signal wire outside the core but the pins' own entries, with a DEF case of a wire along the margin that it fails
   * - R38
     - In ``shift`` the constraints take ``clk`` and ``spi_sck`` as one edge at the macro's pins, while the host brings them through different pads and wires. The plan leaves the host 1.0 ns for its ``clk`` pad and wiring, and an ``spi_sck`` pad takes 0.68 ns, so ``spi_sck`` can arrive 0.32 ns before ``clk`` at the slow corner. On the routed layout ``scan_en`` reaches ``u_spi_slave.shift_out[6]`` (SCE) with 0.380 ns of setup slack and ``rst_n`` reaches ``u_spi_slave.shift_out[1]`` with 0.455 ns of recovery slack in ``shift`` at the slow corner, both against the falling edge of ``spi_sck``, so such a host leaves 0.06 ns. An ``spi_sck`` that arrives late takes the 0.234 ns of hold of ``host_data[0]`` at the chain head ``u_spi_slave.bit_count[1]`` at the fast corner. Nothing bounds the skew between the two pins.
     - medium
     - The shift constraints add 0.2 ns of pin skew between ``clk`` and ``spi_sck`` to their uncertainty (0.5 ns for setup, 0.25 ns for hold), and the integration notes bound the skew at the pins in shift to 0.2 ns. With that uncertainty the reset release to the SPI transmitter missed by 0.11 ns, and a third delay cell at the ``spi_sck`` root closed it.
     - the macro's sign-off setup, recovery and hold in ``shift`` at every corner
   * - R39
     - The constraints time the release of ``spi_cs_n`` at ``u_spi_slave.miso_q`` and ``shift_out``, and of ``jtag_trst_n`` at ``u_jtag_tap.tdo_q``, against the falling edge after next. Both are multicycle paths inside one clock. Their argument holds in the RTL of revision 2. After ``frame_rst_n`` rises, ``bit_count`` and ``tx_hold`` stay 0 until the next rising edge, so the falling edge registers load their reset value, and ``tdo_q`` loads 0 while the TAP is in Test-Logic-Reset. The argument stands only in comments, and no proof or testbench assertion covers it. A later change that gives ``tx_hold`` a reset value other than 0, or drives ``spi_miso`` high outside transfers, would leave the exception in place and hide a recovery race.
     - medium
     - ``make proof_reset_release`` proves both claims of the RTL with every clock, reset and input free, and the constraints name it beside the two exceptions. Four planted faults make it fail (``make proof_reset_release_fault``, ``tests/cases/reset_release``), among them ``tx_hold`` reset to 0x80 and ``tdo_q`` loaded in Test-Logic-Reset. Both run in the test command.
     - ``make proof_reset_release`` and its fault cases, in CI
   * - R40
     - The views are checked against the macro's own timing within 50 ps either way, and the plan argues that no smaller error can turn into a race because every hold check keeps that uncertainty. That uncertainty is the specification's allowance for jitter and skew, and an optimistic view spends it. The model writer gives one delay for each output arc, while at the fast corner the macro's own earliest and latest arrivals at ``dsp_data[0]`` are 1.009 and 1.184 ns. One arc that the host derates by 5% either way spans only 0.11 ns, so every arc that passes the check is optimistic at both ends, for hold by 17 to 50 ps. The views also cannot hold the two release multicycles. A timing model written from the layout in mode ``func`` at the fast corner has single-cycle checks of ``spi_cs_n`` (setup −0.258 ns, hold 0.346 ns) and ``jtag_trst_n`` (setup 0.189 ns) against the falling edges, which the macro's own timing moves by a period. In a wrapper the view holds no register, so ``at_mean_arrival`` falls back to the clock pin, and the mode constraints count from the pin edge, 1.65 ns before the mean arrival at the slow corner.
     - medium
     - The view check compares the earliest and the latest clock-to-output at every output and the setup and hold times at every input, for each clock, with the macro's own timing of the same mode and corner, both with the mode's derates, within 20 ps either way rather than 50 ps. The integration notes state that the host derates the views' cell delays as its own and adds no derate to their checks, and that the two release multicycles are single-cycle checks in the views, stricter than the macro needs. A check that accepts only pessimistic errors was not made; a view may still be up to 20 ps optimistic.
     - the view check of the hand-off, with a view whose arcs are moved by 40 ps as its fault case
   * - R41
     - The macro's extraction sees nothing above TopMetal1, where the host places its straps and fill. On the routed layout 277 nets have wire on TopMetal1, 84 mm of signal and 10 mm of clock wire, among them 1,439 um of the clock net ``clknet_leaf_0_clk`` (347 fF at the slow corner) and 390 to 550 um of each of nine north outputs over the tone tables. TopMetal2 lies 3.0 um above TopMetal1, and a 1.64 um wire gains about 0.02 fF/um from the plate term alone under a full sheet. The host's fill at the kit's maximum density of 70% therefore adds about 20 to 35 fF to that clock net, 6 to 10%, which neither the SPEF nor the views hold.
     - low
     - The clock nets of the macro are routed on Metal1 to Metal5 only (``clock_routing_layers``), so the clock trees lie under TopMetal1, which shields them from the host's straps and fill. Signal nets keep TopMetal1 over the SRAMs, where no other layer crosses them. No extraction with a TopMetal2 sheet was run.
     - release 1.4: not covered by a run. Release 1.5: V3 of the table Hand-off of release 1.4
   * - R42
     - The feed points hold for one placement of the host's straps, with the first ``VDD`` strap 30 um above the die's lower edge, and the drop is judged only there. The plan says that no cell lies more than 60 um along the stripes from a feed of each net, but the first ``VSS`` strap lies at 90 um, so the rows of the south band below 30 um, where the SPI slave's region stands, are 60 to 75 um from a ``VSS`` feed. A host that shifts its straps by half a pitch swaps the two nets' positions and moves every feed by 60 um, which no run covers.
     - low
     - The integration notes give the strap positions as a requirement, and the drop is judged again with the straps half a pitch away, which swaps the two nets' feed points.
     - the sign-off's ir check on the committed feed points, and ``make macro_ir_shifted``, the same check with the feed points at the other offset
   * - R43
     - The first layout of the change gave TopMetal1 no capacity outside the corridor above the north pins by global-routing adjustments alone. The global router still overflowed onto it, and the detailed router followed: 15.8 mm of TopMetal1 on 41 nets, 10.9 mm of it on 30 nets outside the corridor, among them ``u_interleaver_bank1.bist_addr_q[1,3,4,7]`` straight over interleaver bank 1 and ``_1085_`` with 1,162 um. No check saw it, and judging the layout at global route missed it.
     - high
     - Routing blockages on TopMetal1 between the supply stripes close the layer outside the corridor in every stage that routes (``flow/macro/global_place.tcl``). The routed layout is judged, not the global route.
     - ``make macro_check_top_layer`` on the final DEF, with a copy of it that has one segment added in the west column as its bad case
   * - R44
     - In ``shift`` the reset release and ``scan_en`` reach the SPI slave's falling edge registers half a period after ``clk``'s edge and its rising edge ones after the ``spi_sck`` edge. With the other nets going round the SRAM rows, the first layout of the change missed recovery from ``rst_n`` at ``u_spi_slave.miso_q`` by 0.42 ns at the slow corner on the flow's extraction, where the SPI slave's reset hung behind the trunk's buffers in the interleaver channel. The next layout missed removal from ``rst_n`` at ``u_spi_slave.tx_seen`` by 0.153 ns at the fast corner in the sign-off, and setup from ``scan_en`` at ``u_spi_slave.shift_out[6]`` came to 0.014 ns at the slow corner behind a 0.64 ns delay cell of the scan enable tree. The stages that repair shift worked on estimates that missed these paths by up to 0.25 ns, and the ECO after routing repairs ``func`` only.
     - high
     - A round of repair in ``shift`` after the ECO (``flow/macro/shift_eco.tcl``), on the extracted wires: hold misses are repaired, the falling edge registers' scan enables take a buffer of their own on the port buffer's net, and drivers over the slew limit get a stronger cell or a buffer.
     - the macro's sign-off setup, recovery and removal in ``shift`` at every corner
   * - R45
     - ``dsp_sync`` and ``dsp_strobe`` stood in the interleaver channel's span on the east edge while their registers stand in the tone channel. Without TopMetal1 their nets went round the middle row through the west channel, 3,208 um against 1,081 um, and setup in ``func`` at the slow corner fell from 2.09 to 1.19 ns on them.
     - medium
     - The DSP pins are placed only beside the tone channel, between the two upper rows of SRAMs on the east edge. This changes the LEF, and the integration notes give the new places.
     - the macro's sign-off setup and hold on the DSP inputs, and the pin table of the integration notes
   * - R46
     - The two columns of 1024 x 64 SRAMs stand 5 um apart, and the plan said that no channel runs between them. The global router used the gap as one, with 16 nets across the middle row, two clock nets among them, and 47 global-routing cells at capacity 6 and use 10. The west channel carries 172 nets at the height of ``u_rs_buffer0``, 76 on Metal2, which is all of its derated capacity.
     - medium
     - The plan counts the gap as a channel of about ten tracks a layer. The detailed router routes the layout with 0 violations, and the run record gives the use of the gap and of the west channel on the routed DEF.
     - router and DRC violations of the macro's sign-off, and the channel use in the run record
   * - R47
     - The spare flops on ``spi_sck`` are rising edge registers on the scan chains. Made a falling edge register on the SPI slave's inverted clock, a spare is timed single-cycle from ``spi_cs_n``, because the release multicycle names the transmit registers alone, and as the last flop before a lockup latch it would shorten its chain by one stage. The integration notes also say that every flop outside the TAP is on a chain, which the ``jtag_tck`` spares are not.
     - medium
     - The plan states that a fix which takes a spare as a falling edge register extends the release multicycle and its proof to it and keeps it off a chain's last place before a lockup latch, and the integration notes say that the ``jtag_tck`` spares stay off the chains like the TAP's own flops. The chains were not reordered.
     - not covered by a run: no fix has used the spares, and the plan carries the rule
   * - R48
     - One set of parasitics cannot bound a host whose TopMetal2 over the macro lies anywhere between none and fill at the densest raster at either strap offset. Fill without a net is seen by the extractor as floating and reduced to ground, a third of what the same shapes add when grounded.
     - medium
     - The hand-off carries the sign-off's parasitics (nothing on TopMetal2) and those with the host's straps and grounded fill at the densest raster; the early views take the first and the late views the second, and the integration notes say so.
     - ``make check_macro_host_metal`` (every mode and corner with no TopMetal2 and with the straps at both offsets and fill), and the view check at both ends
   * - R49
     - The hand-off SDC names internal register clock pins with ``-reference_pin``, chosen anew for each layout and each corner, which mean something only with the macro's netlist and parasitics. A host that times the views needs the bounds in port terms, the 0.2 ns ``clk`` to ``spi_sck`` skew in ``shift`` and the choice of view per mode, and it must know which arcs of the early and late views already hold the derates.
     - low
     - The integration notes give the port budgets, the skew and the views to use in each mode. They tell the host to derate the views' clock-to-output arcs as its own cells, which the view check does with the mode's 5%, and to add no derate to their setup and hold arcs, which hold it already. A host SDC in port terms alone was not written.
     - not covered by a run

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

Hand-off of release 1.4
-----------------------

Read as a host team would take it into its own timer, extractor and router, the hand-off of release 1.4 (run r020) left five gaps, which release 1.5 closes on a new layout of the macro.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Every mode's SDC sources the sign-off tool's procedure file from outside the checkout to get ``at_mean_arrival``. The hand-off names that file and does not carry it, so another timer cannot read the SDCs, and the register from whose clock arrival each port budget counts is written nowhere. The sign-off takes another register at each corner for ``clk`` and ``jtag_tck``.
     - high
     - One SDC a mode, written by the timer from a session of the routed macro with the sign-off's libraries and parasitics of each corner. Every port delay names its reference register's clock pin with ``-reference_pin``, from a table by corner that the host selects with ``olr_core_corner``. The two reset-release multicycles carry a comment naming their proof.
     - ``make check_macro_sdc``: the installed timer alone, with no script of the project or of the sign-off, on the hand-off's netlist, parasitics and SDC of every mode and corner against the sign-off's worst slacks within 5 ps and its constrained endpoints; bad cases of an SDC that sources the procedures and of one with a port delay left out
   * - V2
     - Each Liberty view gives one figure per arc and is held to the macro's own timing within 20 ps either way, so a view may be optimistic. In r020 ``dsp_strobe`` hold at the slow corner was 16 ps optimistic. Its input buffer stood 1.17 mm from its pin, and a host's driver charges that RC net as one lumped capacitance, about 25 ps slower than the real net, while the view's tables counted the wire's own delay as well.
     - medium
     - An early and a late view for each mode and corner. Each arc counts a port net's wire delay on its late side and leaves it out on its early side. Each view moves the tables of the arcs that it answers for 2 ps towards pessimism. The check is one-sided, with 0.5 ps of rounding and a pessimism bound of 65 ps derived in the plan (Hard macro, Timing views). The DSP pins of release 1.5 stand beside their logic (R45).
     - ``make check_macro_views`` on all 30 views, with bad cases of an early and a late view moved 5 ps towards optimism and of arcs moved 70 ps towards pessimism
   * - V3
     - About 90 mm of signal wire on 265 nets lies on TopMetal1 under the host's TopMetal2 straps and fill, and no extraction of the macro holds them (R41).
     - medium
     - Signal wire keeps off TopMetal1 but in a corridor above the north pins, whose nets must cross the tone tables (R43). The routed macro is timed with the host's straps at both offsets and grounded fill at the densest raster that the kit's fill rules allow, drawn into a copy of the database, and the late views carry that case.
     - ``make macro_check_top_layer`` and ``make check_macro_host_metal``, each with its bad cases
   * - V4
     - The macro's mutants caught 26 of 30 and 18 of 20, and the survivors were argued unreachable from the pins without proof.
     - medium
     - Five survivors (9, 12, 23, 98 and 100) are proved to change no pin of the macro: a miter of revision 2's RTL and its mutated copy, with reset held in the first cycle and every input free after it, so that every mode is covered, the clock gates as enables and the SRAM arrays cut at their pins, proved for all depths within 300 s each (``proofs/README.rst``). Mutant 6 is proved equal only up to the first underrun, which the interface specification rules out, so it stays a survivor. Neither the design nor the draw changed, and the sign-off's count stays 26 of 30 and 18 of 20.
     - ``make proof_mutants``, and ``make proof_mutants_fault``, in which six mutants that the bench catches each fail one proof; both run in CI and in ``make macro_signoff``
   * - V5
     - The chip's four-state simulation after reset and its TDO check were not repeated on the macro.
     - low
     - The four-state simulation runs on the macro's final netlist inside the chip's revision 2 RTL, inside ``make macro_signoff``. TDO is checked by the macro's sign-off output slack against the rising edge, which is missed.
     - ``make macro_sim_xcheck`` with its bad case (an unknown on the register behind ``dsp_valid`` in a copy of the netlist), and the macro's sign-off output slack on ``jtag_tdo``

Chip on the hard macro
----------------------

The plan's decisions for the chip on the hard macro were reviewed against the statement of work before the layout (D1 to D3). The change plan of the first layout was then read by a reviewer who had no part in it, who timed that layout with the macro's views and flat (R50 to R58).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The chip lets ``spi_mosi`` and ``spi_cs_n`` change at the ``spi_sck`` edge at its pins, through the same pad cell as ``spi_sck``, while the macro's hold repair assumed no change before the clock's mean arrival at its registers (2.295 ns after the pin at slow, 0.977 ns at fast). ``rst_n`` and ``scan_en`` against ``clk`` and the JTAG inputs against ``jtag_tck`` fail the same way by less.
     - high
     - Delay cells between each such pad and the macro's pin, in rows of the clearance, sized against each path's setup room (plan, Chip on the hard macro, Hold at the macro's pins).
     - the flat run's hold at every corner in every mode, and the top's sign-off hold
   * - D2
     - The chip's SDCs set case values on the SRAMs' BIST select pins and bound ``clk`` to ``jtag_tck``. At the top the SRAMs are inside one Liberty cell, so these match nothing, and one view a corner has no arc of ``scan_en`` or the chain heads in ``func``.
     - medium
     - The top has its own SDC for each mode in port terms. The top reads one view a corner merged from all five modes, and the checks of the macro's own shift and capture paths rest on the flat run, a failing step of the release run.
     - the top's sdc and exceptions checks; the flat run in five modes at three corners
   * - D3
     - ``dsp_data[0]`` to ``dsp_data[3]`` run 1.30 to 1.71 mm to east pads, 203 to 256 fF with the pad's input, over the 200 fF that the macro's views assume.
     - low
     - An output whose pad lies over 600 um from its pin gets an ``sg13g2_buf_4`` beside the pin, 19 of 38 outputs; the longest unbuffered net is 571 um (``jtag_tdo``), about 53 fF of wire and 40 fF of pad.
     - the flat run against the top's sign-off at the ports; the plan's table of the macro's assumptions
   * - R50
     - Hold at the macro's input pins with the first chains (``spi_mosi`` 3, ``spi_cs_n`` 1, ``rst_n`` 2, ``scan_en`` 1): in ``shift`` the view checks ``spi_cs_n`` against ``clk`` (the select synchronizer's first stage), −0.59 ns at slow and −0.35 ns at fast from the views and −0.61 and −0.36 ns flat; ``spi_mosi`` at fast +0.007 ns from the view and just under 0 flat; ``scan_en`` into the ``spi_sck`` registers in ``shift`` at slow −0.07 ns flat.
     - high
     - Every chain sized on the worst mode's merged view and kept at 0.1 ns or more: ``spi_mosi`` 4, ``spi_cs_n`` 3, ``rst_n`` 3, ``scan_en`` 2.
     - the top's sign-off hold and the flat run's hold in five modes at three corners
   * - R51
     - Six ``VDD`` straps of the first layout reached neither ring and twelve only one, because the ring generator had joined pads to the ring at their height; 204 of the 612 ``VDD`` crossings hung on straps fed only through the macro's stripes.
     - high
     - The pads' joins within 5 um of a strap are taken out, and every strap is drawn on to its ring at both ends and to the pads' rail where its net's join lay.
     - the top's floorplan check (every strap across the macro, every crossing's via array) and the top's sign-off drop
   * - R52
     - The merged view carries ``shift``'s arcs from ``rst_n`` to the ``spi_sck`` registers into every mode, where ``clk`` and ``spi_sck`` are unrelated, so the timer met them at an arbitrary pair of edges (−4.75 ns at slow). Bounds with ``-ignore_clock_latency`` are also looser on views than flat by the macro's capture clock insertion, which lies inside the arc.
     - medium
     - The top bounds ``clk`` to ``spi_sck`` by one ``clk`` period with no hold check in every mode but ``shift``. The flat run times the crossings with the chip's own bounds, and the run record's table lists the difference.
     - the top's sdc and exceptions checks, and the flat against hierarchical table
   * - R53
     - The views are optimistic against flat on a few port paths: ``scan_en`` into the ``spi_sck`` scan enables in ``shift`` at slow by 80 ps, ``spi_mosi`` at fast by about 10 ps.
     - medium
     - The run record's table lists every port path on which the views are optimistic against flat or more than 20 ps pessimistic; the delay cells keep 0.1 ns at the top, more than the optimism seen.
     - the flat run, a failing step, and its table
   * - R54
     - The first placement put every delay cell, driver and diode in the north rows, so that the ``spi_sck`` net ran 4.05 mm and the drivers 3.6 to 4.1 mm back to the south pins. No check would have seen it.
     - medium
     - Each cell beside the macro takes the side of the edge that holds its pin.
     - the top's timing with the views, whose driver is the views' ``sg13g2_buf_2``; not covered by a check of distances
   * - R55
     - The pads' LEF gives no antenna area on ``c2p``, so the router does not check the nets into the output pads, and several run over 1 mm on one layer (``dsp_data[0]`` 1,608 um on Metal2).
     - medium
     - The stricter antenna deck runs on the whole GDS, which holds the pads' gates.
     - ``make hier_antenna_strict`` in ``make signoff``
   * - R56
     - The top's fill cells had the names of the macro's, so the GDS merge joined them by name into cells that both levels use.
     - low
     - The top's fill cells are named apart (``fill_cell_prefix``).
     - the whole chip's LVS and DRC, and the levels check on the macro's GDS
   * - R57
     - The 600 um rule leaves ``jtag_tdo`` at 571 um unbuffered; a check of the net's total capacitance would count the view's own pin capacitance and fail wrongly.
     - low
     - The plan's table of the macro's assumptions gives the outside load of each output.
     - the flat run against the top's sign-off at the ports
   * - R58
     - ``clk`` and ``spi_sck`` reach the macro's pins within a few picoseconds of each other in ``shift``, but the pad's falling edge takes 0.854 ns at slow, so the host's share on the falling edge is about 1.1 ns, over the macro's 1.0 ns.
     - low
     - The share is stated for the rising edge, which clocks the macro's registers; the falling edge of ``clk`` opens the clock gates' latches, whose checks the flat run makes.
     - ``make hier_clock_tree`` at every corner
