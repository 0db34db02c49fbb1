Rourkela-OLR implementation plan
================================

Rourkela-OLR is a single-line VDSL2 transmit framer with seamless rate adaptation, built as one flat chip ``olr_chip`` on IHP SG13G2 at 105.984 MHz. It pairs with a line DSP in industrial Ethernet extenders over copper. The pins and registers are specified in the interface specification, and the unit boundaries in the microarchitecture document. This plan gives the clocking, the memories, the test structures, the floorplan with its spare cells, the power grid, the budgets and the way a metal-only change is made, with the sizes and margins derived from the statement of work. The core of revision 2 is also delivered as a hard macro for a host SoC (see Hard macro), and a second die of the chip is built around that macro (see Chip on the hard macro).

Data flow and rates
-------------------

Payload bytes enter on the host port, wait in the ingress FIFO, and are framed into codewords of *N* bytes with two overhead octets and *R* Reed-Solomon check bytes. The encoder stages codewords in ping-pong buffers, the convolutional interleaver spreads them over a 32 KB store, and the tone mapper takes *b* bits per tone and sends one word per tone to the DSP.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core clock
     - 105.984 MHz, 9.435 ns
     - three times the 35.328 MHz sample rate of profile 17a
   * - symbol
     - 26,496 cycles, 8,832 slots
     - 4,000 symbols a second
   * - tone burst
     - 12,288 cycles
     - 4,096 tones, one word per three-cycle slot
   * - full line rate
     - 245.76 Mb/s
     - 4,096 tones x 15 bits x 4,000 symbols a second
   * - host port rate
     - 282.6 Mb/s
     - one byte a slot, 35.328 Mbyte/s
   * - mapper demand
     - 5 bits a cycle, 0.625 byte a cycle
     - 15 bits a slot during the burst
   * - full-load framing at R = 0
     - *B* 7,680, *M* 31, *N* 247, *P* 245
     - derivation in the interface specification
   * - FIFO content needed at the strobe
     - about 3,520 bytes of 4,096
     - 7,618 payload bytes in the burst, less 4,096 that the host adds during it
   * - interleaver store
     - 32,768 bytes
     - two epochs of at most 16,256 bytes of delay each, plus 64 bytes of run-ahead
   * - cut horizon
     - 1,024 line slots
     - the framer runs at most 829 slots ahead of the line, counted with the offset of the epoch that the line is sending: 64 in the interleaver, two staged codewords of 255 and one in the framer

Clocks and resets
-----------------

``clk`` enters on the east side and drives the whole core. ``spi_sck`` drives only the SPI shift register, and ``jtag_tck`` only the TAP. The three clocks are asynchronous in every mode but shift, where the tester drives ``clk`` and ``spi_sck`` on the same edges.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``spi_sck``
     - ``jtag_tck``
     - case analysis
   * - func
     - 9.435 ns
     - 100 ns
     - 50 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - 40 ns
     - 40 ns, edges of ``clk``
     - 50 ns
     - ``test_mode`` 1, ``scan_en`` free and timed as a tester input
   * - capture
     - 9.435 ns
     - 100 ns
     - 50 ns
     - ``test_mode`` 1, ``scan_en`` 0
   * - mbist
     - 9.435 ns
     - 100 ns
     - 50 ns
     - ``test_mode`` 0, ``scan_en`` 0, macro BIST select 1
   * - jtag
     - 9.435 ns
     - 100 ns
     - 50 ns
     - ``test_mode`` 0, ``scan_en`` 0, macro BIST select 0

Every crossing passes a ``sync_2ff`` or a register that a synchronized toggle qualifies. The constraints bound each crossing to one ``clk`` period with ``set_max_delay -ignore_clock_latency`` and drop its hold check. ``rst_n`` resets the core through ``reset_sync``, which ``test_mode`` bypasses. The SPI reset hold and ``spi_cs_n`` reset the SPI shift register, and ``jtag_trst_n`` resets the TAP alone.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, 48 in all. Each gate's enable is the load condition of the register group behind it, or a registered state that covers it, and every gate opens on ``scan_en``. The ten gates of release 1.0 (framer payload, RS encoder shift and queue, interleaver gather, hold and output FIFO, tone mapper words, controller derive and table) also open on the MBIST run, because their functional enables never rise in MBIST. The 38 gates added for power (see Power) open on ``scan_en`` alone. Their groups either are idle in MBIST or have an enable that MBIST drives itself. Every added gate is also held open by a register that the core reset sets and the first cycle after the reset clears, so that its registers reach their reset values in simulation, where the reset may have no falling edge. A register and not the reset itself, because in capture mode the reset comes straight from its pin. The swap trigger, the bank selects, the port registers, the memory wrappers' request registers and the controller's state and counters run on the ungated clock.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - memory
     - kit macro
     - clock to A_DOUT, slow corner
   * - 0, 1
     - ingress FIFO banks
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 6.4 ns
   * - 2, 3
     - RS ping-pong buffers
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 5.1 ns
   * - 4 to 7
     - interleaver banks
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 7.5 ns
   * - 8, 9
     - tone table banks
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 7.5 ns

Each macro sits behind a wrapper (``sram_512x32``, ``sram_256x32``, ``sram_1024x64``) with input registers, an output register that takes A_DOUT with no logic before it, the BIST input registers, the compare and the sticky fail bit. A_DLY is tied to 1, and A_CLK and A_BIST_CLK share one leaf net, because the Liberty times A_DOUT from A_CLK alone. A read requested in cycle *c* returns data in cycle *c* + 3. The 1024 x 64 read leaves 9.435 − 0.3 − 1.05 x 7.5 = 1.26 ns, with the 5% derate on the macro, for the pin register's setup and the skew between the macro and that register, so the two are balanced in the clock tree. The read data register sits behind a clock gate of its own wrapper, and its subtree is balanced with the macro's leaf net like the rest. Bit masks are tied high where whole words are written, byte masks come from one register per lane, and BIST data inputs take one pattern bit per macro, which keeps the number of macro inputs that need hold delay near 650.

Test
----

Every flop outside the TAP is on one of eight scan chains of equal length within one flop. Chain *i* runs from ``host_data[i]`` to the register that drives ``dsp_data[i]``, so no test multiplexer sits in a functional path. Chains are stitched in placement order after global placement, with an ``sg13g2_dllrq_1`` lockup latch where a chain passes between ``clk`` and ``spi_sck``, and no chain ends on a synchronizer's first stage. Falling-edge flops open a chain, one clock domain a chain, so that they capture half a cycle before the rising-edge flops behind them. ``scan_en`` reaches the scan enables through a buffer tree.

The spare flops (see Spare cells) are scan flops on ``clk`` like any other and are stitched into the eight chains by location, so manufacturing test reaches them and the chain lengths still match within one flop.

The TAP offers IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. The IDCODE version field (bits 31:28) comes from four tie cells in the TAP's ``revision_bits`` wrapper, placed beside the TAP, so that a change in the metal layers alone can set it. It reads 0x1 in revision 1 and 0x2 in revision 2, whose patched RTL sets it. ``MBIST_ENGINES`` March C- engines, 2 to 5, run at once, each over its group of macros one after the other. With three engines the groups take 25,600 cycles each.

Floorplan
---------

The core is square and sized for 53% utilization from the synthesized netlist and the spare cells. ``scripts/size_core.py`` derives the side and writes it with its derivation into ``flow/core_size.tcl``. The growth from the netlist with its scan twins to the routed design, 14.2%, is the one measured on the first routed layout with the clock gates of release 1.1 (0.397 to 0.453 mm2), and the spare clusters are added to it as they are. The floorplan check holds the utilization of the placed design, and the utilization check that of the routed design, within 52.5% to 53.5%. The tree, the hold buffers and the repairs put the routed design 0.71 to 0.88 points above the placed one on the layouts of release 1.2, so the core is sized for 53.26% (revision 2 routed at 53.35% in run r025). The rows come nearest the side and the width takes the area of the square, because one row more or less moves the utilization by 0.1 points, which the range cannot absorb. The core is therefore square within one row.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cells after scan, tree and repair
     - 0.454 mm2 expected
     - 0.336 mm2 synthesized, 0.062 mm2 for the scan twins, 14.2% for the tree and repair
   * - spare clusters
     - 0.011 mm2
     - 49 clusters of 12 spares and 4 tie cells, 218 um2 each
   * - macros
     - 1.842 mm2
     - ten SRAMs
   * - side for 53.26% utilization
     - 2,081 um
     - (0.454 + 0.011 + 1.842) / 0.5326, square, so that both the placed and the routed design fall within 52.5% to 53.5%
   * - side for the macro field
     - 2,071 um
     - west column 416.64 um, two 40 um halos, two 1024 x 64 columns of 784.48 um 5 um apart, flush with the core's east and west edges
   * - side for the pad ring
     - 2,040 um
     - 27 pads of 80 um on the east side, less the 60 um ring gap at each end
   * - core
     - 2,079.84 x 2,082.78 um
     - 551 rows nearest the side, and the width that gives the side's area on the site grid
   * - die
     - 2,840.16 x 2,846.34 um
     - core, 60 um ring gap, 180 um pads, 70 um bond pads and 70 um seal-ring clearance on each side

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - core supply
     - I/O supply
   * - east
     - 19: ``clk`` near the middle, ``dsp_data[13:0]``, ``dsp_valid``, ``dsp_slot``, ``dsp_strobe``, ``dsp_sync``
     - 2
     - 6
   * - north
     - 18: ``dsp_data[31:14]``
     - 3
     - 6
   * - west
     - 11: the host port
     - 3
     - 6
   * - south
     - 12: ``rst_n``, SPI, JTAG, ``test_mode``, ``scan_en``
     - 4
     - 6

The east side sets the die: with 28 pads it needed a core of 2,120 um, and a ring within the 2,850 um die of a 53% core holds at most 27 pads of 80 um on a side. One core supply pad (``u_pad_vdd_e1``) therefore moves from the east side to the south side. The I/O supply pads stay where they were, because they serve the output drivers of their own side, and the east side keeps six of them for its 16 outputs. Core supply is the one that can move, because the core ring joins all its pads and the static drop is far below its limit. The south side has the fewest outputs and had one core VDD pad against two VSS pads, so the moved pad evens it out.

An I/O filler separates abutting supply pads. Data flows from west to east. The six 1024 x 64 macros fill the east three quarters in three rows of two, flush with the core's east edge and 5 um apart, since they have no pins on their facing edges. The tone tables form the north row with their pins facing south onto the tone mapper, and the interleaver banks form the middle (R0) and south (MX) rows with their pins facing the channel between them, where the interleaver logic sits. The ingress FIFO and RS buffers stand in the west column beside the host pads, each pair pin edge to pin edge around a channel that holds its wrappers. Halos of 40 um surround every pin edge and the north edge.

The two east channels are 390 um (tone) and 480 um (interleaver) from macro edge to macro edge, which leaves about 110 um south of the macro rows as a channel to the south pads. On the first routed layout (2,120 um core, channels of 240 and 280 um) the logic sat in the west column and in the two channels, while the band south of the macro rows, about a quarter of the core, held almost nothing. The placer puts the SPI slave in the tone channel beside the controller that it writes, and the TAP beside the MBIST control in the interleaver channel, because each has four or five pad nets against many core nets. The smaller core was therefore given to the channels rather than to that band. Three arrangements of the new outline were placed and routed globally, and the one with the widest channels gave the shortest wire and the best setup slack of the three (run r007). A region that forces the control group into the south band was not tried, because it would lengthen its many core nets to save a few pad nets.

Spare cells
-----------

Spare cells let a logic fix be made in the metal layers alone once the base layers are made. They are grouped in clusters, and each cluster holds what a small fix of this logic takes:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - use in a fix
   * - flop
     - ``sg13g2_sdfrbpq_1``
     - a missing register stage or flag, with asynchronous reset, like every functional register on ``clk``
   * - inv
     - ``sg13g2_inv_1``
     - a wrong polarity
   * - nand2, nor2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - a missing term in a decode or a condition
   * - aoi21, oai21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - a term added to an existing AND-OR or OR-AND condition in one cell
   * - mux2
     - ``sg13g2_mux2_1``
     - a wrong select, or a hold path that turns the spare flop into an enabled register
   * - xnor2
     - ``sg13g2_xnor2_1``
     - a parity, compare or counter bit, as in the RS encoder and the interleaver's address arithmetic
   * - buf2, buf8
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - a new long wire or a larger load
   * - delay
     - ``sg13g2_dlygate4sd3_1``
     - hold on a new path, 0.27 to 0.40 ns at the fast corner, where a metal-only change can neither size a cell nor add one
   * - diode
     - ``sg13g2_antennanp``
     - an antenna diode for a rerouted net whose gate area is too small for its new wire

Every cluster holds one of each, twelve spares in all. A cluster also has its own tie cells: three ``sg13g2_tielo``, which hold the 21 gate, diode and D inputs low at no more than eight pins each (the kit's fanout limit), and one ``sg13g2_tiehi`` on the flop's RESET_B. Outputs are left open. The spare flop's CLK is on the ``clk`` tree, and its SCE on the scan-enable tree.

The clusters are spread so that every register (flops and lockup latches, the TAP's and the controller's included) lies within 150 um of a cluster's centre. A wire of that length adds about 30 fF, which costs an x1 spare 0.2 to 0.3 ns at the slow corner, and a fix has a wire out to its spare and one back. A fix through a cluster therefore costs about 0.5 ns, which paths with that much setup slack can take. A path with less needs the buf2 or buf8 spare as its driver, and a fix that needs a second gate of one kind takes it from the next cluster. ``scripts/spare_clusters.py`` chooses the centres after global placement, as a greedy cover of the placed registers with discs of 130 um, pruned of centres that the others make redundant. The 20 um between the two radii is left for legalization and the later placement steps, after which the farthest register of revision 2's layout lay 140.4 um from its cluster's centre in run r025. On the placements so far the cover gave 46 to 52 clusters, with as many flops; revision 2's layout of run r025 has 50.

That is about 3% of the 20,200 logic cells at placement, 2.5% after the tree and repairs, and 1.1% to 1.2% of the 4,257 flops. A count of 1.5% of the cells would leave about six spares a cluster, fewer than the eleven gate kinds above, and a fix can only use what lies within its reach. Every cluster therefore keeps the whole set. A cluster takes 218 um2 with its tie cells, 49 clusters about 10,700 um2 or 0.25 points of utilization, and the core size counts them.

The spare flops are on ``clk``. The SPI shift register (46 flops on ``spi_sck``) and the TAP (92 flops on ``jtag_tck``, off the chains) have no spare register of their own, so a fix there can use spare gates but not a spare register in its own domain. A clk spare flop moved to one of these clocks would sit on a chain without its lockup latch, and a TAP flag taken from a clk flop would be an unsynchronized crossing.

The spare flops are not behind a clock gate of their own. A fix that needs a register needs it on the clock of the logic that it joins, and a gate with a tied enable would take one more metal edit before the flop works. A flop with a mux2 spare holds its value like an enabled register. Fifty flops on the free clock draw about 0.3 mW, at the 4.2 uW a flop and 1.4 uW a leaf sink that the release 1.0 power run measured for idle registers. That is 1% of the functional power.

``flow/spare_cells.tcl`` inserts the clusters after global placement at their centres, ties their inputs, and places the four IDCODE version tie cells beside the TAP's registers. The scan stitch then puts the spare flops on the chains. Detailed placement legalizes the spares among the logic, and from then on they are locked, so no later placement step moves them. The spare gates, the tie cells and the tie nets are marked as not to be touched, so that no repair sizes, buffers or removes them. The spare flops are not, because the tree builder stops at a flop that may not be touched. They stay the same because no repair has cause to change them: their only output is the chain. ``scripts/check_spares.py`` finds the spares by name and checks the mix, the ties, the open outputs, the flops' pins, the distance from every register to its nearest cluster and the version cells' distance to the TAP. On the final layout it also checks that every spare and version cell has the master, place and orientation that it had after detailed placement.

Clock tree
----------

The ``clk`` tree starts at the east pad and reaches every register and every macro's A_CLK and A_BIST_CLK, which share one leaf net. The budget from the pad is 3.5 ns of insertion (input pad 0.9 ns, tree 2.6 ns) and 0.8 ns of skew, so that the chip's port registers match the DSP's own tree on the shared board clock. Macro clock pins are balanced with the registers at their pins, since the 1024 x 64 read leaves 1.26 ns for setup and skew (see Memories). The kit's fanout limit of 8 binds the leaves. Each clock gate sits near its registers and drives a subtree of its own, and the tree builder balances the gated subtrees against the free ones within the same skew bound. Sink clusters are driven by ``sg13g2_buf_2``: left to choose, the builder drove those behind the gates with ``sg13g2_buf_8`` to make up the gate's delay, and the tree grew by half. A gate's enable must be set up at the gate's clock pin, which is earlier than the registers' by the subtree below it, so the enables come from registers or from a few gates of logic after them. The spare flops are free sinks of the ``clk`` tree like the functional registers near them. ``spi_sck`` and ``jtag_tck`` have small trees of their own. After the tree the constraints switch to propagated clocks, and setup and hold are repaired at the slow and fast corners, with a hold margin of 0.1 ns for the SRAM inputs.

Power grid
----------

The core ring runs on TopMetal1 and TopMetal2, 10 um wide, and every core supply pad joins it. A mesh of 4 um straps at a 60 um pitch on TopMetal1 and TopMetal2 covers the core, Metal5 straps cross each SRAM's Metal4 supply pins, and the cell rails run on Metal1. Routing uses Metal1 to TopMetal2. The static drop limit is 2% of 1.2 V per rail at 1.25 times the larger workload power, which is 1.6% at that power itself. Both workloads run on the final netlist, and the larger sets the sign-off's power workload.

Power
-----

The full-load functional workload (three symbols of 4,096 tone words at R = 0) drew 39.87 mW in release 1.0 at the typical corner. The output pads took 17.38 mW of it, 11.93 mW for the 10 pF board loads of ``dsp_data[14:0]``, ``dsp_slot`` and ``host_slot`` and 5.41 mW inside the 30 mA drivers. The register clock pins took 7.77 mW, the data and the rest inside the registers 6.95 mW and the clock buffers 5.59 mW. Of 4,234 registers, 2,834 changed in less than 1% of the cycles. The largest groups that hold for most of the workload sat on the ungated clock: the memory wrappers' address, data, read and BIST registers (1,368 flops), the MBIST engines (181), the controller's command parser and its checked and active sets (196) and the interleaver's transition, epoch and schedule registers (292). The wrappers' address, data and read registers loaded every cycle, so they followed their buses and the macro outputs while no access was made.

Release 1.1 puts a clock gate in front of each of these groups. The pad power belongs to the interface and is left as it is.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - gate enable
     - enable duty at full load
   * - wrapper address, data and byte enables (one gate per macro)
     - 662
     - the request
     - 0.016 to 0.20 by macro
   * - wrapper read data (one gate per macro)
     - 512
     - a read, functional or BIST, in the cycle before
     - 0 to 0.088 by macro
   * - wrapper BIST registers and fail bit (one gate per macro)
     - 194
     - BIST select
     - 0
   * - MBIST engines
     - 181
     - the MBIST run
     - 0
   * - controller command parser
     - 71
     - an SPI byte
     - 0
   * - controller checked set
     - 74
     - the check passing
     - 0
   * - controller active set
     - 51
     - the swap
     - 0
   * - interleaver transition registers
     - 41
     - the start of a transition
     - 0
   * - interleaver epoch registers
     - 61
     - waiting for the cut
     - 0
   * - interleaver next set and its products
     - 100
     - the start of a transition or a product in progress
     - 0
   * - interleaver schedule
     - 90
     - the switch phase
     - 0

The memory wrappers' request registers (``men_q``, ``wen_q``, ``ren_q``) stay on the free clock, so the macro sees a request for exactly one cycle. The read data register loads in the cycle after a read and otherwise holds, which is all that its users read, since data is taken three cycles after the request.

Summed over their instances in the release 1.0 power run, these groups drew 8.60 mW. At the enable duties above, gating them saves 8.22 mW in their registers, plus the leaf buffers of their subtrees, which drew about 1.4 uW for every sink in release 1.0. The clock gates themselves cost about 2 uW each. The layout of release 1.1 measured 29.09 mW at full load against 39.87 mW, with the core down from 22.49 mW to 11.70 mW and the pads unchanged, and 43.42 mW in MBIST against 52.33 mW (run r014). The MBIST workload stays the larger and sets the drop analysis.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - DSP and host outputs
     - valid 12 ns after the ``clk`` pad edge into 10 pF: output delay 3 x 9.435 − 12 = 16.305 ns against the third edge, multicycle 3 for setup and 2 for hold
   * - slot outputs
     - between 1.5 ns and 9.0 ns after the pad edge: output delays −1.5 ns and 3 x 9.435 − 9.0 = 19.305 ns, same multicycle
   * - DSP and host inputs
     - 14 ns input delay and 2 ns hold, captured at the third edge, multicycle 3 and 2
   * - SPI and JTAG
     - 40% of the period outside the chip, 10 pF on outputs; ``spi_miso`` has half a period less 40%, 9.7 ns after uncertainty; ``jtag_tdo``, launched on the falling edge and sampled on the next rising edge like ``spi_miso``, has a tenth of the period less 0.3 ns, 4.7 ns at 20 MHz, which the pads alone exceed at the slow corner (5.35 ns)
   * - scan shift at 40 ns
     - the DSP and host ports with the same delays in one cycle, since the chain heads and tails move every cycle; ``spi_miso``, masked by the tester, settles before the next rising edge of ``spi_sck`` (output delay 0)
   * - capture
     - the DSP and host multicycles stand, because the tester holds the inputs and reads the outputs only in shift
   * - output path estimate
     - input pad 0.9, tree 2.6, flop 0.4, route 0.3, output pad into 10 pF 4.2: 8.4 ns of 12 ns, and of the 9.0 ns slot bound
   * - clock insertion
     - at most 3.5 ns from the ``clk`` pad to every register and macro clock pin, skew within 0.8 ns
   * - input hold
     - about 1.8 ns of delay on each DSP and host input at the slow corner, since the insertion exceeds the 2 ns hold
   * - hold buffers
     - under 10% of standard-cell area; about 3% is planned for the macro inputs
   * - static drop
     - 2% of 1.2 V per core rail at 1.25 times the larger workload power, which is 1.6% at that power itself

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns on every clock. A 5% derate, early and late, applies to cells and nets at every corner.

Hand-off
--------

``make handoff`` builds the views that chip integration receives in ``build/handoff``, from the routed database, and ``make signoff`` runs it after the sign-off run. Nothing that it builds is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``olr_chip.gds``
     - the layout with metal fill and seal ring
   * - ``olr_chip.v``
     - the final netlist
   * - ``olr_chip_slow.spef``, ``_typical``, ``_fast``
     - parasitics of each corner
   * - ``olr_chip.lef``
     - abstract of the die, with the signal and supply pins on their bond pads
   * - ``olr_chip_slow.lib``, ``_typical``, ``_fast``
     - timing model of each corner, mode ``func``
   * - ``constraints/``
     - the five mode SDCs and the files they source
   * - ``olr_chip_scan_chains.txt``
     - each chain's scan input and output, length, clock domains in order, lockup latches and cells, and the shift procedure
   * - ``olr_chip_spare_cells.txt``
     - each spare and tie cell with its kind, master, cluster, place and orientation, and the four IDCODE version cells with their bit
   * - ``olr_chip_mbist.txt``
     - TAP instructions and codes, IDCODE, data registers and their bits, the engines' macros in test order, the duration and how a pass or fail of each macro is read
   * - ``manifest.txt``
     - SHA-256 and commit of each file, the database and the sign-off run that judged it, and the result of the view checks

The chain description is traced on the routed database from the scan inputs through the scan data pins, with each flop's clock traced back to its pad, and its shift procedure comes from the shift constraints. The MBIST description is read from the RTL of the TAP, the controller and the engines, and the netlist must hold the registers and macros that it names. The final-netlist simulations of shift and MBIST take their ports, lengths, codes, bit positions, timing and duration from these two files, so a wrong description fails them.

Parasitics follow the sign-off. The layout is extracted with the flow's nominal rules (``IHP_rcx_patterns.rules``), and also with the kit's three corner sets (``ihp-sg13g2.min``, ``.nom`` and ``.max.magic.rules``). The slow file scales the capacitance of the nominal extraction by the max-to-nom ratio of the kit's sets on this layout, and the fast file by the min-to-nom ratio (1.115 and 0.877). Resistance stays as extracted, as in the sign-off. Only the ratio of the kit's sets is used, because their absolute capacitance is about 2.5 times that of the flow's rules. The port nets end on the bond pads as special nets and carry no parasitics.

Each timing model is written in a session that loads only its corner's libraries and parasitics, from the ``func`` constraints without the board's driving cell, which the integrator's own driver replaces. The model writer gives every supply the core voltage, so the pads' supply is set afterwards from the corner's I/O library: IOVDD is 3.0 V slow, 3.3 V typical and 3.6 V fast. The models keep the 5% derate of the constraints in their input checks but not in their output arcs, because a timer derates a model's arcs as cell delays and leaves its checks alone, so the integrator must apply the same derates. The models cannot express the following port timing, which stays in the mode SDCs:

- The DSP and host ports transfer once every third ``clk`` cycle. The multicycles of 3 for setup and 2 for hold, on inputs and outputs, are not in the models, whose arcs are single-cycle figures.
- ``spi_cs_n`` reaches the ``clk`` domain within 49.435 ns, and ``host_data`` reaches the ``spi_sck`` scan flops within 23.435 ns. The models show these crossings as plain setup and hold arcs against an asynchronous clock.
- The models time mode ``func`` alone. Shift, capture, MBIST and JTAG timing, with their case values on ``test_mode``, ``scan_en`` and the macros' BIST select, is only in the mode SDCs.

Every view is opened once after it is built (``make check_handoff``), and the results are written to ``build/handoff/check``. The router reads the LEF, whose outline, pin shapes and pin names are compared with the GDS and the netlist's ports, and each signal pin must lie on a bond pad. The timer reads each model in a wrapper and times it, with the derates of the constraints, against the full chip at the same corner from the netlist and that corner's parasitics: the latest and earliest arrival from ``clk`` to ``dsp_data[0]`` and the setup and hold times of ``host_data[0]`` must agree within 50 ps, and the VDD and IOVDD of the model must be those of the corner's libraries.

Engineering changes
-------------------

A logic fix after the base layers are made is done in the metal layers on this base. Every cell of the base, filler cells included, keeps its master, place and orientation, so the wells, Activ, GatPoly, the implants, Cont and the Activ and GatPoly fill stay as they are. No cell is sized, since a larger cell is a base-layer change. The fix may change the metal and via layers, and the metal fill on a changed layer is made again. Changed nets are routed on Metal1 to Metal5 only, so that a fix whose nets had no wire above Metal5 leaves TopVia1, TopMetal1, TopVia2 and TopMetal2, with the power grid, the core ring and the pad connections, as they are. The layout routes some long signal nets on TopMetal1 (over the macros), and a fix that changes one of those changes those masks too. The router repairs antennas on the changed nets by layer changes up to Metal5, and where that is not enough a spare diode of the nearest cluster is connected.

The RTL change and its test change are kept as a patch in ``eco/``, and the fix is a script on the base's final database. For each new gate or register the script takes the nearest unused spare of that kind, by the hand-off spare list, from the cluster nearest to the centre of the nets that it joins. A used spare's inputs are cut from its cluster's tie net and joined to the fix's nets, and its output gets a new net. The tie cell stays with its other loads. A spare flop keeps its clock, scan enable and place in its chain, so the chains and their description do not change, and its RESET_B moves from the tie-high net to the core reset net of a neighbouring register where the fix needs a reset. A buffer spare is used where a new net is too long for its driver. Only the changed nets are routed again, with an incremental global route and a detailed route of those nets.

Each metal revision sets the IDCODE version field. Its four bits are rewired between the tie-high cell (bit 28 in revision 1) and the tie-low cells beside the TAP, and the patch in ``eco/`` changes ``revision_bits`` to match, so that the equivalence checks and the IDCODE simulation read the new value. Each change's script starts from its base database, applies every earlier fix of the same base first, and writes a spare list that marks the spares in use and the nets that they joined. The hand-off views are all made again from the changed database.

A metal change is held to its base by the sign-off's ``[frozen]`` table: the same cells in the same places, fill too, the outline, pins, pin order, ports and clock tree, and the layers that the fix leaves as they are, with no cell added, removed, resized or moved. The scripts of such a change (``eco/rev2_metal.mk``, ``flow/rev2_*.tcl``) stay outside the build; they take an older base layout than the one that ``make`` now builds (README).

Revision 2
~~~~~~~~~~

Revision 2 adds a sticky swap-taken flag in STATE bit 7, lets CLEAR clear REJECT, and sets the IDCODE version to 2 (see the interface specification, Registers). In the RTL the flag is ``swap_taken``, set while bit 0 of the SWAPS counter differs from a copy of it one cycle old (``swap_seen``). The flag is therefore taken from a register after the swap select ``swap_fire``, and neither that net nor the trigger register ``trigger_stage`` gains a load. SWAPS bit 0 toggles at every swap, so the flag is set at edge *E* + 2 like a set from ``trigger_stage``, and a CLEAR in the same cycle loses to it.

The change is a patch of the sources (``eco/rtl.patch``), and revision 2 is a new layout of the patched sources by the chip's own flow and settings (``rev2.mk``), signed off like the base. The patch sets the version in ``revision_bits``, where the tie-high cell ``u_bit_28`` drives bit 29 and the tie-low cell ``u_bit_29`` drives bit 28, so IDCODE reads 0x20D50001.

The patch also mends three blocks:

.. list-table::
   :header-rows: 1

   * - block
     - change
   * - ``dsp_if``
     - The inputs sampled at the first boundary after reset are ignored, by the slots-running qualifier that ``host_if`` already has.
   * - ``mbist_ctrl``, ``jtag_tap``
     - The status crosses as 12 bits (fail per macro, done, running). It changes one group at a time, two ``clk`` cycles apart, so a capture never mixes two steps, and the TAP forms the pass bits from done and fail.
   * - ``sram_512x32``, ``sram_256x32``, ``sram_1024x64``
     - The address, data and mask registers and the BIST address register have no reset, and the input gate opens on the request alone. The macro clock runs on through a core reset, and a reset that reached these registers at different times could present a stray word with the enables still high.

Hard macro
----------

The framer core of revision 2 is delivered as a hard macro, for a host SoC that puts the line DSP and the framer on one die. The macro is ``olr_core`` built from the RTL with revision 2's patch applied, without the pad ring, and laid out on every layer up to TopMetal1 in a square outline of its own. It is signed off at its own level against its own limits. Its ports are the chip's, its instance names are the chip's without the ``u_core.`` prefix, and its only supplies are ``VDD`` and ``VSS``. The chip's layout stages build it, with the floorplan, pins and grid below and with settings that are read after the chip's and replace them. TopMetal2 carries no shape of the macro, because the host runs its supply straps and its fill there. The macro has no seal ring, and its fill covers Metal1 to TopMetal1, Activ and GatPoly. It keeps the chip's eight scan chains on the same port pins, the lockup latches, the spare cells, the revision tie cells and the TAP, adds spare flops on ``spi_sck`` and ``jtag_tck``, keeps its signal wire off TopMetal1 but above the north pins, and has a hand-off that another team's timer, extractor and router can take as it is.

Outline
~~~~~~~

The core is square and is sized as the chip's (see Floorplan). ``scripts/size_core.py`` reads the macro's synthesized netlist, adds the scan twins, the growth for the tree and repair and the spare clusters, and writes the side with its derivation into ``flow/macro/core_size.tcl``. The target is the chip's 53.26%, so that the placed and the routed design both fall within 52.5% to 53.5%. The figures below are those of the committed derivation, which is written again from each synthesis.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cells after synthesis
     - 0.335 mm2
     - 17,703 cells of the macro's netlist
   * - scan twins
     - 0.062 mm2
     - 4,259 flops
   * - tree and repair
     - 0.056 mm2
     - 14.2% of the two above, the growth measured on the chip
   * - spare clusters
     - 0.011 mm2
     - 49 clusters of 12 spares and 4 tie cells
   * - macros
     - 1.842 mm2
     - ten SRAMs
   * - side for 53.26% utilization
     - 2,080.69 um
     - (0.453 + 0.011 + 1.842) / 0.5326, square
   * - side for the macro field
     - 2,070.60 um
     - west column 416.64 um, two 40 um halos, two 1024 x 64 columns of 784.48 um 5 um apart
   * - core
     - 2,082.24 x 2,079.00 um
     - 550 rows nearest the side, and the width on the 0.48 um site grid that gives the side's area
   * - margin
     - 15.36 um east and west, 15.12 um north and south
     - 15 um rounded up to the site width and to the row height
   * - die
     - 2,112.96 x 2,109.24 um, 4,456,740 um2
     - the core with its margin on each side

The cluster count is an estimate: the cover of the placed registers gave the layout of run r025 49 clusters, as assumed, and the own check measured 53.3% with them; each cluster more costs 218 um2, about 0.005 points of utilization. The margin holds the pins with their entry into the first rows, and the ends of the TopMetal1 stripes, which run on to the die edge. The specification allows at most 20 um on each side. Its die area limit of 4,540,000 um2 is the square of 2,130 um rounded up, the chip's largest core of 2,090 um with 20 um on each side. For a core side *s* the die is about (*s* + 30.7) x (*s* + 30.2) um, so the limit holds up to a side of about 2,100 um. That leaves the standard cells about 9% of growth over the present synthesis before the outline must change. The sign-off takes the die area from the final DEF.

Arrangement
~~~~~~~~~~~

The host's logic stands where the chip's pads stood, with the host port on the west, the DSP on the east and north, and the SPI, JTAG, reset and test logic on the south. The chip's arrangement of the SRAMs was drawn from that data flow (see Floorplan), so the macro keeps it. The ingress FIFO and RS buffers stand in pairs in the west column, flush with the core's west edge, each pair around a channel that holds its wrappers next to the host pins. The six 1024 x 64 macros fill the east three quarters in three rows of two, flush with the core's east edge. The tone channel (390 um from macro edge to macro edge) holds the tone mapper and the DSP interface beside the east pins, and the interleaver channel is 480 um. The north row keeps a 40 um channel to the north edge, and about 160 um remain south of the macro rows as a channel to the south pins.

The 1024 x 64 macros have no pins on their east edges, so they may stand flush with the core's east edge as in the chip. A pin beside such a macro could reach the logic only around the macro's end through the 15 um margin, since the macro blocks Metal1 to Metal4. No pin is therefore placed beside the span of a macro that stands within 40 um of the core's edge, nor within 40 um of its ends, the halo, so that a pin's wire enters the core clear of the macro's pin edge. The tolerance matters, because a macro snaps to the site grid and the east column ends 0.32 um short of the core's edge; a first layout that asked for exact contact placed ``clk`` beside an interleaver bank, and one with 10 um put it 10.5 um from a bank's pin edge (design review, R37). The margin holds no signal wire on Metal1 to Metal5 but each pin's entry, 3 um either side of it, so that no wire of the macro runs along its edge beside the host's wiring; on the first layouts 68 nets had 5.1 mm of wire there, some 0.48 um from the die's edge. TopMetal1 stays open in the margin for the supply stripes. On the east side that leaves the spans of the tone channel, the interleaver channel and the south band, about 950 um of the 2,109 um edge. The DSP pins go to the tone channel's span, beside the DSP interface and the tone mapper. That is room for far more than the 19 east pins, and pin access on that edge is the floorplan's remaining risk.

The grid has no ring, so a row's rails are joined only where a TopMetal1 stripe crosses them. A strip of rows narrower than the 60 um pitch of one net's stripes, between two halos or between a halo and the core's edge, can miss every stripe of one net and leave its rails floating. Such strips are removed before placement.

The DSP pins stand only beside the tone channel, between the tone tables and the middle row on the east edge, where the DSP interface sits, so that their nets need not cross the middle row (design review, R45). ``clk`` may stand anywhere on the east side that the halo rule leaves.

Routing layers
~~~~~~~~~~~~~~

The host runs its supply straps and fill on TopMetal2, 3 um above TopMetal1, so every signal wire on TopMetal1 takes load from them that no extraction of the macro alone holds. Signals may use TopMetal1 only in a corridor above the north pins: the span of ``dsp_data[31:14]`` widened by 40 um on each side (980 to 1,352 um), from the halo below the tone tables (1,676 um) up to the north edge. Their nets must cross the tone tables, over which Metal5 runs east to west and the SRAMs block Metal1 to Metal4. Elsewhere routing blockages between the supply stripes close TopMetal1 in every stage that routes. Capacity adjustments alone did not, because the global router still overflowed onto the layer and the detailed router followed (design review, R43). The clocks keep to Metal1 to Metal5 as before.

Every other net that crosses a row of SRAMs goes round it. The vertical traffic between the tone and interleaver channels takes the west channel between the west column and the 1024 x 64 macros, 91 um wide with the two halos, and the south band reaches the interleaver channel through the open south-west part of the core. The two columns of 1024 x 64 macros stand 5 um apart, which is a channel of about ten tracks on each vertical layer, and the router uses it (design review, R46). The cost is wire: the global routes grew from 2.29 to 2.45 m, and the paths from ``rst_n`` and ``scan_en`` to the SPI slave lost their slack in ``shift`` until the repair after routing (Test timing). In run r025 the macro had 6.0 mm of signal wire on TopMetal1, on 17 nets, all in the corridor; the nets across the rows of SRAMs and through the west channel were not counted in that run.

Spare flops of the SPI and TAP clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's spare flops are all on ``clk`` (design review, R25). The macro adds two ``sg13g2_sdfrbpq_1`` on ``spi_sck`` in the spare cluster whose centre lies nearest the SPI slave's registers, and two on ``jtag_tck`` in the one nearest the TAP's. Each takes its clock from the clock port's net before the tree is built, so the tree builder makes it a sink, and its D and reset from the cluster's tie-low and tie-high. The ``spi_sck`` flops are on the scan chains, as every clk spare is, since the tester drives ``spi_sck`` with ``clk`` in shift. The ``jtag_tck`` flops stay off the chains, like the TAP's own flops, with their scan enable and scan input tied low. The spare check holds their count, cluster, ties, clock and scan enable, and the hand-off's spare list names them.

The spares are rising edge registers. A fix that needs a register on the falling edge of ``spi_sck`` takes one onto the SPI slave's inverted clock. The release multicycle of ``spi_cs_n`` then has to name it, with the reset-release proof extended to it, and it must not be the last flop of a chain before a lockup latch, where it would take the latch's bit in the same cycle and shorten the chain by one stage (design review, R47). A flag from the TAP read in ``clk`` needs two ``clk`` spares as a synchronizer.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins
   * - east
     - Metal3
     - ``clk``, ``dsp_strobe``, ``dsp_sync``, ``dsp_valid``, ``dsp_slot``, ``dsp_data[13:0]`` (19)
   * - north
     - Metal4
     - ``dsp_data[31:14]`` (18)
   * - west
     - Metal3
     - ``host_data[7:0]``, ``host_valid``, ``host_ready``, ``host_slot`` (11)
   * - south
     - Metal4
     - ``rst_n``, ``test_mode``, ``scan_en``, the SPI and JTAG ports (12)

The sides are those of the chip's pads, so that each interface stays where the host's logic for it is expected. The layer of each side runs across its edge (Metal3 is horizontal and Metal4 vertical in the kit), and no signal pin is higher than Metal5. A first global placement without the pins shows where each pin's logic sits. The pin placer then puts each pin on its side near that logic, outside the spans beside flush macros and at least 40 um from every corner, which keeps the corners free for the host's wiring around the macro. The placement is made again with the pins fixed. Every port gets a buffer, because no pad stands between the host and the logic. The host then sees one known cell at each pin, and the sign-off asks for a buffer or a pad at every port.

Grid and drop
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - pitch
   * - Metal1
     - cell rails of 0.44 um
     - every row
   * - Metal5
     - straps of 2 um over each SRAM, across its Metal4 supply pins and up to the stripes
     - 20 um
   * - TopMetal1
     - stripes of 4 um from die edge to die edge, ``VDD`` and ``VSS`` 30 um apart, which are the supply pins
     - 60 um for each net
   * - TopMetal2 (the host's)
     - straps of 10 um across the stripes, one net every 120 um and the other 60 um further
     - 120 um for each net

The TopMetal1 stripes keep the width and pitch of the chip's mesh. There are 34 or 35 of each net across the 2,082 um core, and over the 2,109 um height the host's straps cross each of them 17 or 18 times. Each net is therefore fed at about 600 crossings of 4 x 10 um, no more than 60 um apart across the stripes and 120 um along them.

The requirements' static drop of 2% at 1.25 times the larger workload power is shared with the host's grid, because the drops of the two levels add. The macro takes 1% and the host 1%. At the workload's own power the macro's share is 1% / 1.25 = 0.8% of 1.2 V (9.6 mV), the specification's limit. The drop is judged with each supply fed only at the strap crossings, not along the whole stripe, because the host's straps are all that feed the macro. A script writes those feed points from the layout's stripes and the strap pitch, width and offset that the integration notes state. Both workloads run on the final netlist where the macro stands in the chip, and the larger sets the sign-off's power workload, as in the chip. MBIST is expected to be the larger by a wider margin than in the chip. In release 1.1 the full-load functional run drew 29.09 mW, of which the pads took 17.4 mW and the core 11.70 mW, while MBIST, with the DSP port idle, drew 43.42 mW. The chip's drop was 0.17% at its MBIST power, fed from the core ring at the core's edge. No cell of the macro lies more than 30 um across and 60 um along the stripes from a feed point of each net, so its drop is expected to stay well within 0.8%.

Clock
~~~~~

The ``clk`` tree starts at the ``clk`` pin on the east edge, where the chip's pad stood, and reaches every register and every macro's A_CLK and A_BIST_CLK as in the chip (see Clock tree). The requirements allow 3.5 ns of insertion from the clock pad, to match the DSP's own tree. In the SoC the host's pad and its wiring to the macro's pin take part of that. The chip's budget gave its input pad 0.9 ns (see Budgets), and the host keeps 1.0 ns for its pad and wiring, which leaves the macro's tree 2.5 ns from its pin at the slow corner. The chip's whole path from its pad, pad included, measured 2.052 ns at the slow corner on revision 2 (run r025), so the same tree fits. Skew stays within 0.8 ns at every corner. The macro clock pins are balanced with the registers at their pins, since the 1024 x 64 read leaves 1.26 ns for setup and skew (see Memories). The Liberty views carry the insertion inside their arcs. The port budgets below assume that the host's registers on the macro's ports see the clock at the macro's mean arrival.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the macro's registers. Each input is driven by ``sg13g2_buf_2`` and each output drives 200 fF, for the host's logic and wiring. Uncertainty and derates are the chip's (see Budgets).

.. list-table::
   :header-rows: 1

   * - path
     - outside the macro
     - for the macro, after uncertainty
   * - DSP and host inputs and outputs, single-cycle
     - 60% of the ``clk`` period, 5.661 ns at 9.435 ns
     - 3.474 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - 50% of the period, 50 ns
     - 49.7 ns
   * - ``spi_miso``, falling edge to the next rising edge
     - 46 ns of the 50 ns half period
     - 3.7 ns
   * - ``spi_miso`` in shift
     - 6 ns against the next rising edge, the host's pads and wiring
     - the shift cycle in which it changes, less 6 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - 50% of the period, 25 ns
     - 24.7 ns
   * - ``jtag_tdo``, falling edge to the next rising edge
     - 50% of the period, the whole 25 ns half period
     - none (−0.3 ns)
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 45% of the ``clk`` period, 4.246 ns
     - 4.889 ns
   * - DSP and host ports in shift (40 ns)
     - 60%, 24 ns
     - 15.7 ns, to a rising edge register
   * - ``rst_n`` and ``scan_en`` in shift, to the falling edge SPI registers
     - 45%, 18 ns
     - 1.7 ns, to the falling edge at 20 ns
   * - hold buffers
     -
     - under 10% of standard-cell area

The DSP and host ports carry no multicycle path at the macro's boundary, because the host's logic may launch and capture in any cycle and a Liberty view carries no exception. The slot timer still moves one word every third cycle. Every DSP and host port is registered, with no logic between the register and its port buffer, as in the chip. An output has 9.435 − 5.661 − 0.3 = 3.474 ns from the mean arrival. At the slow corner with the 5% derate, the port register (``sg13g2_sdfrbpq_2``) takes 0.41 ns from clock to Q and the port buffer (``sg13g2_buf_2``) 0.60 ns into 200 fF. That leaves 2.46 ns for the wires from the register through the buffer to the pin and for a register clocked after the mean. The sign-off holds port registers within 0.3 ns of the mean, so at least 2.1 ns remain for the wires. The north pins need the most, because no row stands above the tone tables and the registers of ``dsp_data[31:14]`` sit in the tone channel, at least 390 um below their pins. An input has the same 3.474 ns for its buffer (``sg13g2_buf_1``, 0.14 ns), the wire and the register's setup time (0.33 ns), which leaves about 3.0 ns less any lead of the register's clock on the mean.

The host's data may change at the mean arrival, since the input hold outside the macro is 0. At the fast corner the input buffer takes 0.05 ns and the register's hold time is −0.085 ns, so a register clocked up to 0.14 − 0.05 = 0.09 ns after the mean holds without help. The sign-off allows port registers up to 0.5 ns from the mean where a design has macros, and the 5% derate takes about 0.1 ns more at the fast corner, so hold repair adds up to about 0.5 ns (design review, R36), one or two ``sg13g2_dlygate4sd3_1`` (0.27 to 0.40 ns each at the fast corner) on each of the eleven DSP and host inputs, and on the eight chain heads that ``host_data`` also feeds. The slow corner has 0.30 ns before any lateness and needs no more. The outputs hold at the host's registers because the port register and buffer take 0.39 ns at the fast corner, more than the 0.05 ns uncertainty and a lead on the mean of up to 0.34 ns. The sign-off's hold and clock checks cover both, whatever the registers' places.

The board keeps the chip's 40% of the SPI and JTAG periods, and the host's pads and wiring take a tenth of the period more, so 50% of each period lies outside the macro. ``spi_miso`` changes on the falling edge of ``spi_sck`` and is sampled on the next rising edge, so only the 50 ns half period is shared. The board keeps its 40 ns. The host's ``spi_sck`` input pad (0.68 ns) and its 30 mA output pad into 10 pF (4.08 ns) take 4.76 ns at the slow corner, as for ``jtag_tdo`` in the design review (R1), and 1.24 ns remain for the host's wiring and its buffering of ``spi_sck``. That makes 46 ns outside and 50 − 46 − 0.3 = 3.7 ns for the macro, of which its register and port buffer take 1.01 ns. With 50% outside, the macro would have had −0.3 ns (design review, H1). ``jtag_tdo`` is launched on the falling edge and sampled on the next rising edge, as in the chip, with the same 50% outside, so the macro's share after the falling edge is nothing and its slack is negative at every corner; the integration notes give the figures (Hard macro olr_core, Port budgets). A host adds its own clock path, pads and wiring to that. The TDO register sits beside the TAP, about 620 um above the core's south edge, and the macro took 2.36 ns from the ``jtag_tck`` pin to the ``jtag_tdo`` pin at the slow corner in run r025 (design review, R35).

``rst_n``, ``test_mode`` and ``scan_en`` have 45% of the ``clk`` period outside, the chip's 40% and 0.47 ns more for the host's input pad and wiring. In capture ``rst_n`` reaches every register's reset straight from its pin, past the bypassed reset synchronizer, so the macro's reset tree and the registers' recovery time share 9.435 − 4.246 − 0.3 = 4.89 ns. That is about what the chip's tree had behind its pad, 5.36 ns less the input pad (design review, H2).

Test timing
~~~~~~~~~~~

The 60% of the host and 45% of the reset and test pins hold in shift too, where ``clk`` and ``spi_sck`` run together at 40 ns. The chip opens chain 0 with the falling edge registers of the SPI transmitter, so that they take their bit half a cycle before the rising edge registers behind them. At the macro a scan input arrives 24 ns after the rising edge, later than that falling edge at 20 ns. Chain 0 therefore starts at a rising edge register, and a lockup latch, open while its clock is low, leads from it to the falling edge registers. The latch holds the head's bit of the cycle before, so the falling edge registers remain stages of their own and the chain's length counts flops alone, as the shift simulation's latency count expects.

``scan_en`` and ``rst_n`` reach the eight falling edge SPI registers in shift with 18 ns outside, 2 ns before their falling edge. The two inputs count from ``clk``'s mean arrival, about 1.7 ns at the slow corner, while the stock ``spi_sck`` tree reached those registers in 0.5 ns, which left nothing for the wires. Three ``sg13g2_dlygate4sd3_1`` at the ``spi_sck`` root (about 0.6 ns each at the slow corner) bring that tree's insertion past ``clk``'s, and hold repair in shift takes care of the paths from ``clk`` into ``spi_sck``. The host drives the two clocks within 0.2 ns of each other at the pins in shift, so the shift constraints add that to the uncertainty between them (0.5 ns for setup, 0.25 ns for hold), and the integration notes state it (design review, R38). With two delay cells and that uncertainty the reset release still missed by 0.11 ns. The SPI slave stands in a region of the south band beside its pins (400 x 110 um, a twelfth full), so that ``scan_en`` and ``rst_n`` have short wires to it. The ``spi_sck`` insertion does not count against the 2.5 ns of ``clk``, and the SPI inputs and ``spi_miso`` count from ``spi_sck``'s own mean arrival.

Once the other nets go round the SRAM rows, the estimates that the stages before routing repair on missed these paths by up to 0.25 ns, and the ECO after routing repairs ``func`` only. A round of repair in ``shift`` follows the ECO on the extracted wires (design review, R44). It repairs the hold misses, which were removals from ``rst_n`` at the SPI slave's rising edge registers, and gives the falling edge registers' scan enables a buffer of their own on the port buffer's net, clear of the scan enable tree's delay cells, which hold ``scan_en`` back for the other registers' hold. Drivers over the slew limit on the long nets round the SRAM rows take a stronger cell or a buffer in the same round.

With 50% of the period outside, ``spi_cs_n`` and ``jtag_trst_n`` release their registers' resets at the falling edge itself, and the falling edge registers among them (the SPI transmitter and ``tdo_q``) would have no time for recovery. Their D inputs equal their reset values at every falling edge before the first rising edge after the release: ``bit_count`` and ``tx_hold`` hold their reset values until that rising edge, and the TAP stays in test-logic-reset, where ``tdo_q`` loads 0. A release close to a falling edge therefore cannot change them, and the constraints time these releases against the next falling edge (a multicycle of 2 on those paths alone), with this argument beside them.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the layout with its fill, no seal ring and no shape on TopMetal2
   * - LEF abstract
     - size, signal pins on Metal3 and Metal4, supply pins on the TopMetal1 stripes, obstructions by layer from Metal1 to TopMetal1, nothing on TopMetal2
   * - Liberty
     - an early and a late view for each mode and corner, 30 in all, with the clock insertion inside the arcs
   * - netlist
     - the final netlist
   * - SPEF
     - parasitics of each corner as the sign-off extracted them, and with the host's TopMetal2 straps and fill
   * - SDC
     - one file for each mode that a timer reads alone, written by the timer from a session of the routed macro, with each port delay's reference register by corner
   * - scan chains, MBIST, spare cells
     - the chip's descriptions and spare list, with the macro's pins and instance names
   * - sign-off reports
     - the macro's own sign-off run
   * - integration notes
     - the host's clock, strap, budget and mode requirements

Each Liberty view is written in a session that loads only its corner's libraries and parasitics. With several corners loaded, the fast view takes the slow corner's clock-to-output and hides hold misses at the host. The views are written from the mode's constraints without the driving cell, because the model writer counts the clock port's driving cell into every arc, and the host's own driver replaces it. A view for each mode is needed because the case values of ``test_mode``, ``scan_en`` and the macros' BIST select decide which arcs exist. As in the chip's models, a crossing from a port into another clock's domain (``spi_cs_n`` into ``clk``) appears as a plain setup and hold arc, and the integration notes state its bound.

The hand-off SDC of each mode is written by the timer from a session of the routed macro, one for each corner with the sign-off's libraries and parasitics, once the tree is built, so that each port delay names its reference register's clock pin with ``-reference_pin``. The sign-off takes that register anew at each corner, and for ``clk`` and ``jtag_tck`` the three differ, so the file lists them by corner and the host selects one with ``olr_core_corner``. The files of the corners must agree in everything else. The two reset-release multicycles keep a comment that names their proof.

Every view is opened once after it is built. The router reads the LEF, whose outline, pin names, layers and shapes are compared with the GDS and the netlist's ports. Its supply pins must be the TopMetal1 stripes, and neither the LEF nor the GDS may hold a shape on TopMetal2. The Liberty views are checked as the next section describes.

Timing views
~~~~~~~~~~~~

A Liberty arc holds one table for each edge, so each mode and corner has a pair of views, ``olr_core_MODE_CORNER_early.lib`` and ``_late.lib``, which the host reads as its min and max libraries. Both are written with the sign-off's cell libraries, the flow platform's, whose tables differ from the kit's newer ones that the layout is repaired with. The early view is written from the sign-off's own parasitics, with nothing on TopMetal2, and the late view from those with the host's straps and grounded fill (Routing layers, and the integration notes), so that a host's TopMetal2 anywhere between the two is covered at both ends. The late view answers for setup times and the latest clock-to-output, the early view for hold times and the earliest clock-to-output, and each holds every arc so that either links on its own. The setup and hold arcs carry the mode's 5% derates, and the clock-to-output arcs are written without them, so the host derates the macro's cell delays as its own.

A view's pin is one lumped capacitance, which the host's driver charges more slowly than the port's RC net, whose resistance shields part of it. The signal therefore reaches the net's first cell no earlier than the driver's delay into the lumped pin and no later than that delay plus the net's wire delay. Each arc counts a port net's wire delay on its late side and leaves it out on its early side: the clock ports' nets are lumped for setup and the earliest clock-to-output, the other inputs' nets for hold. The writer makes one model with each set lumped, and each pin of a view comes from the model that lumps the right nets. The single views of release 1.4 counted the wire twice. ``dsp_strobe``, whose input buffer stands 1.17 mm from its pin (0.15 pF, 46 ps late wire delay at the slow corner behind the board's ``sg13g2_buf_2``), came out 16 ps optimistic in hold and 19 ps pessimistic in setup.

``make check_macro_views`` times each view in a wrapper, with the mode's derates, driving cells and loads, against the macro's own timing of the same mode and corner. A figure fails when it is more optimistic than the layout's by more than the rounding, or more pessimistic by more than the tolerance.

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - derivation
   * - guard band
     - 2 ps
     - every table of the arcs that a view answers for moves this far towards pessimism, which covers the interpolation between the tables' points: unguarded early views of an earlier layout of the macro came up to 0.7 ps optimistic at the 200 fF of the constraints
   * - rounding
     - 0.5 ps
     - figures are judged to the picosecond, and the tables hold 0.01 ps
   * - tolerance
     - 65 ps
     - the late wire delays at the slow corner of the longest data and clock port nets of an earlier layout whose DSP pins stood far from their logic, 46 ps (``dsp_strobe``) and 6 ps (``clk``), 9 ps of table interpolation on the load axis and the 2 ps guard band, rounded up; the floorplan now puts the DSP pins beside their logic, so the port nets are shorter and the bound holds with room

A view leaves out at most a port net's wire delay on the early side of an arc and counts at most that much in excess on the late side, and a figure has one port net on each side. Input buffers at their pins in a later layout would shrink the bound.

Effect on the chip
~~~~~~~~~~~~~~~~~~

The macro's targets call the chip's stages with the macro's build folder, top, constraints and settings. The chip's settings read the macro's only when the environment names the macro's variant, and synthesis takes its top from the environment. Nothing that the chip's targets do changes. ``olr_chip`` instantiates ``olr_core`` with no parameter override, so ``MBIST_ENGINES`` stays at the core's default of 5. A netlist takes no parameter, so the macro's netlist can stand in for ``u_core``. The macro is tested where it stands, by the revision 2 bench on the chip's RTL with the macro's netlist in place of ``u_core``, and its power is that of the chip's workloads at that instance.

Chip on the hard macro
----------------------

A second die of the standalone chip, ``olr_chip_hier``, is built around the hard macro ``olr_core`` (see Hard macro), so that one signed-off core serves both the SoC and the chip. The macro is laid out by its own stages from revision 2's patched sources, and its whole sign-off runs in the same ``make signoff``. The top is revision 2's ``olr_chip`` with ``u_core`` as a hardened block. It keeps the chip's 96 pads in the same order on each side, so that package and board stay as they are, and adds only what the pads and the macro need between them: delay cells on the inputs that change at their clock's edge, buffers on the long outputs, and antenna diodes. The flat chip of revision 2 builds beside it. The top's stages are ``flow/hier/*.tcl`` with the settings ``flow/hier/settings.tcl``, which are read after the chip's.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - macro
     - 2,112.96 x 2,109.24 um
     - the macro's hand-off LEF
   * - clearance north and south
     - 3 rows, 11.34 um
     - a halo of 2 um, which keeps the top's cells clear of the macro's fill (it comes within 1 um of the macro's edge) and removes the row beside the macro, and two rows for the pin cells
   * - clearance east and west
     - 9.60 um
     - what squaring the core leaves; two sites of halo and strips of 7.6 um, enough for one delay cell or buffer with its diode in each row
   * - core
     - 2,132.16 x 2,131.92 um
     - square within one site and one row
   * - ring gap, pads, bond pads, seal-ring clearance
     - 380 um a side
     - the chip's (see Floorplan), rounded up to the site and row grid at the core's origin (380.16, 381.78 um)
   * - die
     - 2,895.48 x 2,895.48 um, 8,383,804 um2
     - the specification's limit is 8,600,000 um2 (a clearance of 30 um a side)

The die is 3.7% larger than the flat chip's 8,084,061 um2, because the macro's own margins and the clearance replace the flat core's tighter fit. The macro's utilization is its own (53.3% in run r025); the top adds 858 um2 of cells. The east side's 27 pads need 2,160 um and the I/O row is about 2,252 um long, so every side keeps its pads at the flat chip's order with I/O fillers between them.

Macro place and wiring
~~~~~~~~~~~~~~~~~~~~~~

The macro is placed by query: the floorplan reads its size from the LEF and centres it in the core, snapped to the site and row grid, in R0. Its pins then face their pads, ``clk`` and the DSP port east and north, the host port west, and SPI, JTAG, reset and test south (integration notes, Hard macro olr_core, Outline and pins). ``clk`` stands 106 um from its pad's row position, and ``spi_sck`` and ``jtag_tck`` lie within 300 um of theirs. The DSP outputs spread from their pins (east 1,372 to 1,675 um, north 1,100 to 1,332 um in run r025) to pads along the whole east and north sides, and the host port's pins to pads along the west.

Signals are routed on Metal2 to Metal5 only, so that TopMetal1 and TopMetal2 stay the grid's. The macro's abstract obstructs Metal1 to TopMetal1 over its whole area, so each net runs round it in the clearance and the 60 um ring gap, where the lower metals are free under the ring. Every cell that the top adds stands in the clearance row beside the edge that holds its pin, and the router's checker and the antenna check run on the routed top.

An output whose pad lies more than 600 um from the macro's pin gets an ``sg13g2_buf_4`` beside the pin. The macro's views assume at most 200 fF on an output (design review 17). At about 0.2 fF a micron on Metal2 to Metal4, 600 um of wire and the pad's input stay near 160 fF, so the rule keeps every output under the views' load; 21 of the 38 outputs took a buffer in run r025. The inputs get no buffer of their own, because the pad's ``p2c`` drives them, except where a delay chain ends in one (see below).

The macro's abstract gives its input pins antenna areas, but not the gates that the top's wires reach through the pads, and the pads' own LEF gives none. An ``sg13g2_antennanp`` stands beside each macro input and beside each cell that the macro drives, and the router repairs the rest. The stricter antenna deck runs on the whole GDS.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - TopMetal1 and TopMetal2
     - the chip's core ring in the ring gap, 10 um wide, 5 um apart and 5 um off the core
   * - TopMetal2
     - straps of 10 um across the core, ``VDD`` centred 30 um above the macro's lower edge and every 120 um (18), ``VSS`` 60 um above each (17), each run on across its ring
   * - TopVia2
     - an array over each crossing of a strap with a macro stripe of its net, 4 x 10 um, 612 for ``VDD`` and 595 for ``VSS``
   * - Metal1
     - cell rails in the clearance rows, joined to the ring

The straps lie at the first offset of the macro's integration notes (Power hookup), at which the macro's feed points and its signed-off drop were taken, so every feed point of ``signoff/olr_core_feeds.toml`` is a via array of the top. The ring generator joins every pad of the east and west sides to the ring, and many of those joins lay at the height of a strap of the other net, where it then cut the strap back to the macro's first stripe of its net. Those joins within 5 um of a strap are taken out, and every strap is drawn on to its ring, and beyond it to the pads' rail where a join of its own net lay. Every strap then spans the macro and is fed from both rings; the pads' rails, which run through every pad and filler, join the remaining pads. The north and south pads are joined as in the chip.

Over the macro TopMetal2 holds only the straps and the fill. The top's fill is the chip's raster (5 x 10 um at 8 x 13 um, 3 um from drawn metal, about 48% of the free area), less dense than the raster under which the macro's host-metal timing was judged (10 um squares 3 um apart and 3 um from the straps, about 61% with the straps). The macro carries its own fill on every other layer, so the top's fill script leaves its outline free on those layers (``fill_block_pattern``).

Hold at the macro's pins
~~~~~~~~~~~~~~~~~~~~~~~~

The chip lets the SPI, JTAG, reset and test inputs change at their clock's edge at its pins, and the DSP and host inputs 2 ns after it. The macro's hold repair assumed that no input changes before its clock's mean arrival at its registers: ``clk`` 1.887 ns after its pin at the slow corner and 0.791 ns at the fast, ``spi_sck`` 2.282 and 0.975 ns, ``jtag_tck`` 0.662 and 0.292 ns in run r025 (design review 15). The data and clock pads are the same cell, so the pads cancel, and what is left is the macro's hold arc against the top's wiring. Each input that misses gets a chain of ``sg13g2_dlygate4sd3_1`` (about 0.70 ns at the slow corner and 0.32 ns at the fast, each) and then an ``sg13g2_buf_2`` beside the macro's pin, the driver that the macro's views assume. The chains were sized on the first routed top of an earlier layout of the macro, from the hold slack of each input without delay cells, with the macro's early view of every mode, and then from the top's sign-off timing with the merged views; each keeps at least 0.1 ns of hold at every corner and leaves its setup room.

.. list-table::
   :header-rows: 1

   * - input
     - clock, worst mode
     - hold without delay cells, slow / fast (ns)
     - delay cells
     - setup room at the slow corner
   * - ``spi_mosi``
     - ``spi_sck``, every mode
     - −1.51 / −0.69
     - 4
     - over 20 ns
   * - ``spi_cs_n``
     - ``clk`` in ``shift``, where the two clocks run together and the select synchronizer's first stage is timed
     - about −1.28 / −0.67
     - 3
     - over 20 ns
   * - ``rst_n``
     - ``clk``, removal at the reset synchronizer and in ``shift``
     - −0.78 / −0.42
     - 3
     - about 1 ns, recovery in ``capture``, the tightest
   * - ``scan_en``
     - ``clk`` and ``spi_sck`` in ``shift``
     - −0.05 / −0.04
     - 2
     - over 28 ns
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck``
     - +0.52 / +0.08, +0.28 / −0.01
     - 1
     - over 35 ns
   * - ``jtag_trst_n``
     - ``jtag_tck``
     - +0.76 / +0.23, −0.03 at the fast corner with the macro's view of run r025
     - 1
     - over 11 ns
   * - DSP and host inputs
     - ``clk``, 2 ns after the edge
     - over +0.9 / +1.4
     - none
     -

The figures without delay cells were timed on the first routed layout with only the drivers at the pins, each mode with its own early view. ``spi_cs_n``'s is the second layout's figure with one delay cell, less that cell's delay, since the per-mode views missed its ``shift`` check against ``clk``. The flat run on the synthesized top, with no delay cells and no top wiring, gave −1.55, −1.23, −0.97 and −0.74 ns at the slow corner for ``spi_mosi``, ``spi_cs_n``, ``rst_n`` and ``scan_en``; the views read ``scan_en`` 0.7 ns better than flat (design review R53), and its two cells cover the flat figure. ``test_mode`` is held by case analysis in every mode and has no hold check. In run r025 the flat run's worst hold was +0.106 ns at the fast corner, and its worst recovery +1.035 ns (``rst_n`` in ``capture`` at the slow corner).

Constraints and views
~~~~~~~~~~~~~~~~~~~~~

The top has its own SDC for each mode in ``constraints/olr_chip_hier``, in port terms: the clocks at their ports, the case values on ``test_mode`` and ``scan_en``, the chip's port budgets against the clock edge at the pin, the DSP and host multicycles of the chip (three cycles for setup, two for hold, not in ``shift``), and only the crossing bounds that have a path at this level, where the macro's views keep arcs between its asynchronous clocks (``spi_cs_n`` into ``clk``, ``host_data`` into the ``spi_sck`` chain heads, and ``rst_n`` into the ``spi_sck`` registers). The chip's own SDCs name pins inside the macro (the SRAMs' BIST selects, the ``clk`` to ``jtag_tck`` bounds) and match nothing at the top (design review 16); they stay as they are for the flat chip and the flat run.

The sign-off reads a macro's Liberty by corner, for every mode, before it reads the mode's SDC, so no mode can name a view of its own. The top therefore reads one view a corner, ``build/hier/views/olr_core_CORNER.lib``, merged by ``scripts/union_views.py`` from the hand-off's ten views of that corner. Each setup and recovery check is the largest of the five late views, each hold and removal check the largest of the five early views, and each clock-to-output arc the largest of the late views; an arc that any mode has is kept. Each check is then at least as strict as in any one mode, and in a mode the top's case values remove the arcs of the pins that they hold, so the view is safe in every mode for every check but output hold. Output hold takes the late clock-to-output arcs, about 30 ps later than the early ones, against more than 0.9 ns of output hold slack; the flat run times it with the macro's netlist.

The merged view times the top's ``shift``, ``capture``, ``mbist`` and ``jtag`` modes with every mode's arcs at once. Paths inside the macro, the shift and capture arcs of its registers and its own clock tree, are not in any view; they rest on the macro's own sign-off and on the flat run.

Timing
~~~~~~

The top's sign-off times the five modes at the three corners with the merged views, the top's parasitics, 0.3 ns of setup and 0.05 ns of hold uncertainty and 5% derates, against the chip's port budgets at its pins.

The flat run (``make hier_flat_timing``) links the top's and the macro's final netlists, reads the top's sign-off extraction and the macro's (``read_spef -path u_core``), and times the chip's own SDCs of each mode, with the names inside the macro as the linked netlist holds them (``u_core/...``), at each corner in a session of its own. It is a failing step of ``make signoff``, because only it sees the macro's shift and capture arcs and its tree behind the top's pads.

Clock
~~~~~

``clk`` runs from its pad on the east side over about 250 um of wire to the macro's pin, and the macro's tree takes it to every register and SRAM clock pin. The requirements allow 3.5 ns of insertion from the pad and 0.8 ns of skew. The macro's tree took 2.033 ns from its pin at the slow corner in run r025, and its notes leave the host 1.0 ns for the pad and wiring. ``make hier_clock_tree`` measures both levels together on the flat timing, from the ``clk`` port to every register and SRAM clock pin at every corner, and the host's share from the port to the macro's pin.

In ``shift`` the tester drives ``clk`` and ``spi_sck`` together, and the macro asks that they reach its pins within 0.2 ns of each other. Their pads stand on different sides (east and south), but both are ``sg13g2_IOPadIn`` with wires of about 250 and 370 um to the pins, so they differ by tens of picoseconds (19 ps at the slow corner in run r025), which the clock check measures at each corner.

Drop
~~~~

The requirements' 2% of static drop at 1.25 times the larger workload power is shared by the two levels, since their drops add. The macro keeps 0.8% at its workload's own power (its limit), and the top's grid from the supply pads to the straps over the macro keeps the other 0.8% (the specification's limit for this level). The top's sign-off takes the macro's power from the macro's own run (38.32 mW in MBIST in run r025) and draws it at the macro's supply pins. ``make hier_drop_sum`` adds the top's drop to the macro's at the strap offset that the top uses, which the macro's sign-off judged, and holds the sum to 1.6% on each rail.

Macro assumptions
~~~~~~~~~~~~~~~~~

Each thing that the macro's integration notes ask of a host is checked at this top by a run of ``make chip_hier_signoff``.

.. list-table::
   :header-rows: 1

   * - the macro asks
     - at this top
     - shown by
   * - ``clk`` and ``spi_sck`` within 0.2 ns of each other at its pins in ``shift``
     - pads on the east and south sides, the same cell, wires of about 250 and 370 um
     - ``make hier_clock_tree``, at every corner, from the flat run
   * - TopMetal2 straps 10 um wide, ``VDD`` 30 um above its lower edge and every 120 um, ``VSS`` 60 um above each, within 5 um, with a TopVia2 array over each crossing
     - drawn at the first offset from the macro's placed origin
     - ``make check_hier_floorplan`` (positions, widths, every crossing's array)
   * - nothing on TopMetal2 over it but the straps and fill no denser than its host-metal timing assumed
     - the chip's fill raster
     - ``make check_hier_top_metal`` on the GDS, in 100 um windows and over the whole macro
   * - at most 1.0 ns of the 3.5 ns insertion for the host's pad and wiring
     - the pad and about 250 um of wire
     - ``make hier_clock_tree``, the host's share at the slow corner
   * - a ``sg13g2_buf_2`` driving each input, at most 200 fF on each output
     - an ``sg13g2_buf_2`` at each delay chain's end, the pad's ``p2c`` elsewhere; an ``sg13g2_buf_4`` at each output whose pad lies over 600 um away
     - ``make hier_pin_loads`` (each output's load outside the macro, each input's driver) and the flat against hierarchical table
   * - the board's budgets through the host's pads within its 60% (DSP, host) and 45% (reset, test) of the period
     - the chip's budgets at the pins, through the chip's pads
     - the top's sign-off with the merged views, five modes at three corners
   * - no input change before the clock's mean arrival at its registers (design review 15)
     - delay chains on ``spi_mosi``, ``spi_cs_n``, ``rst_n``, ``scan_en``, ``jtag_tms``, ``jtag_tdi`` and ``jtag_trst_n``
     - ``make hier_flat_timing``, hold in five modes at three corners
   * - its drop judged with the straps at one of its two offsets
     - the first offset
     - ``make hier_drop_sum`` on both sign-offs' drops

Test
~~~~

The macro's eight chains run through the chip's scan pins, chain *i* from ``host_data[i]`` to ``dsp_data[i]``, through the pads and the top's buffers and delay cells, which change no logic. The chain and MBIST descriptions of the hand-off are written from the macro's by tracing each macro pin through the top's netlist to its port (``scripts/hier_descriptions.py``). The final-netlist MBIST and shift simulations and the four-state simulation after reset run on the top's final netlist with the macro's final netlist in place.
