Rourkela-OLR microarchitecture
==============================

The core ``olr_core`` is one flat level of units on ``clk``, with the SPI shift register on ``spi_sck`` and the TAP on ``jtag_tck``. The ten SRAM wrappers are instantiated in ``olr_core`` and reach the units through plain memory ports, so that the MBIST wiring stays out of the data path. This document fixes the unit boundaries. The port names below are the RTL's.

Conventions
-----------

- ``clk`` and ``rst_n`` (the synchronized core reset) go to every ``clk`` unit. ``clock_gate_test`` is ``scan_en`` or the MBIST run, for the test enable of the framer's, encoder's, tone mapper's and controller's clock gates and of the interleaver's gather, hold and FIFO gates. The gates added for power in the memory wrappers, the MBIST control, the controller and the interleaver take ``scan_en`` alone.
- A memory port is ``<name>_req``, ``_we``, ``_addr``, ``_wdata``, ``_byte_en`` and ``_rdata``. A read requested in cycle *c* returns data in cycle *c* + 3. Requests are pipelined, one per cycle.
- A byte stream is ``<name>_data``, ``_valid`` and ``_ready``. A byte moves in a cycle with valid and ready both high. Side fields travel with the data.
- ``slot_last`` is high in the last cycle of each slot. A port register loaded when ``slot_last`` is high changes at the next slot boundary.
- Stream positions are 20-bit counts that wrap. They are compared by their difference, which stays far below 2\ :sup:`19`.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - memories (macro numbers)
     - function
   * - ``slot_timer``
     -
     - slot counter, ``slot_last``
   * - ``dsp_if``
     -
     - DSP port registers, strobe and sync capture
   * - ``host_if``
     -
     - host port registers, ``host_ready``, writes to the FIFO
   * - ``ingress_fifo``
     - 0, 1
     - circular 4 KB byte store over two 512 x 32 banks
   * - ``framer``
     -
     - codewords with overhead octets, idle fill, framing cut
   * - ``rs_encoder``
     - 2, 3
     - check bytes, codewords staged in ping-pong buffers
   * - ``interleaver``
     - 4 to 7
     - convolutional interleaver over a 32 KB byte store, epochs
   * - ``tone_mapper``
     - 8, 9
     - table reads, bit extraction, tone words, table port arbitration
   * - ``ra_ctrl``
     -
     - commands, registers, table check, derivation, swap, copy-back
   * - ``spi_slave``
     -
     - SPI shift register, byte handshake into ``clk``, SPI reset hold
   * - ``jtag_tap``
     -
     - TAP, IDCODE, MBIST registers
   * - ``mbist_ctrl``, ``mbist_engine``
     -
     - MBIST run, BIST select, March C- engines

Unit connections
----------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``slot_timer``
     - ``dsp_if``, ``host_if``
     - ``slot_last``
   * - ``host_if``
     - ``ingress_fifo``
     - ``fifo_wr``, ``fifo_wr_data[7:0]``; back: ``fifo_free[12:0]`` (bytes free, counting writes in flight)
   * - ``ingress_fifo``
     - ``framer``
     - ``fifo_level[12:0]`` (bytes stored, less bytes popped), ``fifo_pop``, and the byte stream ``fifo_data[7:0]``, ``fifo_data_valid`` a fixed number of cycles after each pop
   * - ``framer``
     - ``rs_encoder``
     - byte stream ``frame_data``, ``frame_valid``, ``frame_ready``, with ``frame_first`` (byte 0 of a codeword), and on that byte ``frame_tag``, ``frame_length[7:0]`` (2 + *P*) and ``frame_check[4:0]`` (*R*)
   * - ``rs_encoder``
     - ``interleaver``
     - byte stream ``coded_data``, ``coded_valid``, ``coded_ready``, with ``coded_first`` and ``coded_tag``
   * - ``interleaver``
     - ``framer``
     - ``cut_position[19:0]`` and ``cut_valid`` (one-cycle pulse): the least input position at which the framer may start a codeword under the new set
   * - ``interleaver``
     - ``tone_mapper``
     - byte stream ``line_data``, ``line_valid``, ``line_ready``; ``line_symbol_end`` from the mapper marks the last byte of a symbol as it moves; the mapper pops no byte of the next symbol before that one
   * - ``tone_mapper``
     - ``dsp_if``
     - ``tone_word[31:0]``, ``tone_valid``, read in the cycle with ``slot_last``
   * - ``dsp_if``
     - ``tone_mapper``, ``ra_ctrl``
     - ``strobe_pulse``, ``sync_pulse``, ``sync_misplaced`` (one cycle, in the cycle after the capture edge)
   * - ``ra_ctrl``
     - ``framer``, ``interleaver``, ``tone_mapper``
     - ``trigger_framer``, ``trigger_interleaver``, ``trigger_mapper`` (registers of equal depth, high in one and the same cycle; the encoder needs none, since *R* and the tag travel with each codeword); the checked set ``pending_n[7:0]``, ``pending_p[7:0]``, ``pending_r[4:0]``, ``pending_d[7:0]``, ``pending_dinv[7:0]``, ``pending_bytes[12:0]`` (*B*), ``pending_framing_change``, ``pending_interleaver_change``, stable from the end of the check until the copy-back ends
   * - ``ra_ctrl``
     - ``tone_mapper``
     - ``swap_next`` (the next strobe triggers a swap); table port ``table_req``, ``table_we``, ``table_bank``, ``table_addr[9:0]``, ``table_wdata[63:0]``, ``table_byte_en[7:0]``; back ``table_grant``, ``table_rdata[63:0]``, ``table_rdata_valid``
   * - ``tone_mapper``
     - ``ra_ctrl``
     - ``active_bank``, ``table_active``, ``strobe_early``, ``strobe_missing``, ``underrun`` (pulses)
   * - ``interleaver``, ``framer``
     - ``ra_ctrl``
     - ``transition_busy`` from each
   * - ``host_if``
     - ``ra_ctrl``
     - ``host_overflow`` (pulse)
   * - ``spi_slave``
     - ``ra_ctrl``
     - ``rx_data[7:0]``, ``rx_valid`` (pulse), ``rx_first`` (opcode byte); back ``tx_data[7:0]``, ``tx_load`` (pulse)

Swap timing
-----------

``dsp_if`` captures the strobe at edge *E* and raises ``strobe_pulse`` in the cycle after it. ``ra_ctrl`` raises the four trigger registers two cycles later, and each unit registers its trigger once more next to its own parameter registers, so every unit changes its bank select or loads its next set at *E* + 4. The tone mapper does not wait for its trigger. It prefetches table word 0 before the strobe from the bank that ``swap_next`` names, launches tone 0 at *E* + 6, and its bank select flips before its second table read.

The framer, encoder and interleaver keep the old set until the cut. At its trigger the interleaver computes ``cut_position`` = *T*\ :sub:`S` + 1,024 − *o* and passes it to the framer, which starts the new set at the first codeword boundary at or after it. The tag travels with each codeword through the encoder and marks the cut at the interleaver.

SPI handshake
-------------

``spi_slave`` assembles each byte on ``spi_sck`` and hands it over with a toggle that ``sync_2ff`` carries into ``clk``. The byte register is stable for the seven ``spi_sck`` periods that follow. For reads, ``ra_ctrl`` answers each received byte with the byte for two positions later (``tx_load``). A toggle carried back into the ``spi_sck`` domain loads it into a holding register, and the shift register takes the holding register at the next byte start. The SPI reset hold is a ``clk`` register that the core reset sets and that clears once the synchronized ``spi_cs_n`` is high. It and ``spi_cs_n`` reset the ``spi_sck`` registers asynchronously.

TAP
---

``jtag_tap`` runs on ``jtag_tck`` and is reset by ``jtag_trst_n`` alone. Its data registers share one 32-bit shift register (``data_shift``), which each instruction shifts at its own length. At Capture-DR under IDCODE, bits 27:0 load the constant ``IDCODE_VALUE[27:0]`` and bits 31:28 load the version field from ``revision_bits`` (instance ``u_revision``).

``revision_bits`` holds one tie cell for each version bit, ``u_bit_28`` to ``u_bit_31``. Bit 28 is driven by ``sg13g2_tiehi`` and bits 29 to 31 by ``sg13g2_tielo``, which gives version 0x1, the value of releases 1.0 and 1.1. Synthesis keeps the four cells and their nets, and each net feeds only the capture gate of its own bit, so the constant is never folded into the capture logic. The layout finds the cells by the pattern ``*u_revision*`` and places them side by side beside the TAP's registers.

A revision sets the version by moving the net of a bit from its own cell to a cell of the other kind. Bit 28 is the only 1, so a cell of each kind is always among the four. Revision 2's patched sources drive bit 29 from ``u_bit_28`` and bit 28 from ``u_bit_29``, which gives version 0x2.

In revision 2 the MBIST status crosses from ``mbist_ctrl`` to the TAP as 12 bits (fail per macro, done, running), one group at a time and two ``clk`` cycles apart, and the TAP forms the pass bits of MBIST_STATUS from done and fail.

Revision 2
----------

Besides the TAP changes above, revision 2's patch mends two units. ``dsp_if`` ignores the inputs sampled at the first boundary after reset, by the slots-running qualifier that ``host_if`` has. The SRAM wrappers' address, data and mask registers and the BIST address register have no reset, and the input gate opens on the request alone, so a core reset never presents a stray word to a macro whose clock runs on.
