Rourkela-OLR interface specification
====================================

Rourkela-OLR takes payload bytes from a host port, frames them into Reed-Solomon codewords, interleaves the byte stream and maps it onto the 4,096 tones of each DMT symbol. Each tone leaves as one 32-bit word on the DSP port. A rate-adaptation controller loads a shadow tone table and shadow parameters over SPI and swaps them in at a symbol that the DSP selects. An IEEE 1149.1 TAP reads the identification code and runs the memory self-test.

This document states what is seen at the pins and registers. Every rule that a testbench needs is given here once. It covers two revisions of the chip. Revision 2 adds a swap-taken flag to STATE, lets CLEAR clear REJECT, reads version 2 in the IDCODE and changes MBIST_STATUS one group at a time. Where a rule differs, the revision is named.

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - IDCODE
     - changes against the revision before
   * - 1
     - 1.2
     - 0x10D50001
     -
   * - 2
     - 1.3
     - 0x20D50001
     - STATE bit 7 swap taken; CLEAR also clears REJECT; version field 2

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 105.984 MHz (9.435 ns)
     - core, DSP and host ports, memories, MBIST
   * - ``spi_sck``
     - up to 10 MHz
     - SPI shift register
   * - ``jtag_tck``
     - up to 20 MHz, 15.3 MHz at the slow corner (TAP and memory self-test)
     - TAP

The three clocks are asynchronous to each other. ``clk`` is a board clock shared with the DSP.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``dsp_data``
     - out
     - 32
     - tone word
   * - ``dsp_valid``
     - out
     - 1
     - ``dsp_data`` carries a tone word in this slot
   * - ``dsp_slot``
     - out
     - 1
     - slot phase, toggles at every slot start
   * - ``dsp_strobe``
     - in
     - 1
     - symbol strobe, high for one slot
   * - ``dsp_sync``
     - in
     - 1
     - swap flag, valid only in the slot that carries ``dsp_strobe``
   * - ``host_data``
     - in
     - 8
     - payload byte; scan inputs 0 to 7 in test
   * - ``host_valid``
     - in
     - 1
     - ``host_data`` holds a byte in this slot
   * - ``host_ready``
     - out
     - 1
     - a byte may be sent in the next slot
   * - ``host_slot``
     - out
     - 1
     - slot phase, toggles at every slot start
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 3
     - SPI mode 0 slave
   * - ``spi_miso``
     - out
     - 1
     - SPI read data, changes on the falling edge of ``spi_sck``
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 4
     - TAP
   * - ``jtag_tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``jtag_tck``
   * - ``test_mode``
     - in
     - 1
     - scan test; bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable

The scan outputs 0 to 7 are ``dsp_data[7:0]``.

Slots
-----

The DSP and host ports are system-synchronous and move one transfer every third ``clk`` cycle. A free-running counter defines the slot. The ``clk`` edge at which a slot starts is its slot boundary, and slot *k* lasts from boundary *k* to boundary *k* + 1. The counter starts with the first boundary three cycles after the core reset is released.

Outputs of slot *k* (``dsp_data``, ``dsp_valid``, ``host_ready``) are launched at boundary *k* and change at no other edge. They are valid 12 ns after the ``clk`` pad edge of boundary *k* and stay until boundary *k* + 1, so the receiver samples them at boundary *k* + 1.

Inputs of slot *k* (``dsp_strobe``, ``dsp_sync``, ``host_data``, ``host_valid``) are launched by the sender at boundary *k*, must be valid 14 ns after it, and are held 2 ns past boundary *k* + 1, where the chip samples them.

``dsp_slot`` and ``host_slot`` toggle at every boundary, starting from 0 after reset. They change between 1.5 ns and 9.0 ns after the ``clk`` pad edge of the boundary, so they reach the receiver within the same clock cycle on every chip. A receiver that sees a new value at ``clk`` edge *e* knows that *e* − 1 was a slot boundary and that the next boundaries are *e* + 2, *e* + 5 and so on.

Host port
---------

A byte is sent by driving ``host_data`` with ``host_valid`` high for one slot. ``host_ready`` of slot *k* permits one byte in slot *k* + 1. A byte in a slot whose previous slot had ``host_ready`` low is dropped and sets ``host_overflow``. ``host_ready`` is low during reset and in the first slot after it, and falls when the ingress FIFO could not take one more byte beside those already permitted. Inputs sampled at the first boundary after reset belong to no slot and are ignored. The FIFO holds 4,096 bytes in two banks that are used as one circular store.

At 105.984 MHz the port carries up to 35.328 Mbyte/s (282.6 Mb/s), which covers the 245.76 Mb/s of a fully loaded symbol stream. ``host_ready`` falls whenever the host sends faster than the line takes payload. A fully loaded symbol carries 7,680 line bytes in its 8,832 slots, so a host that sends in every permitted slot finds ``host_ready`` low for at least 1,152 slots of each symbol.

DSP port
--------

A symbol is started by ``dsp_strobe`` high for one slot. The nominal strobe period is 26,496 cycles (8,832 slots, 4,000 symbols a second). The boundary at which the chip samples ``dsp_strobe`` high is the capture edge *E*.

If a tone table is active, the chip sends the symbol's 4,096 tone words in 4,096 consecutive slots with ``dsp_valid`` high. Tone 0 is launched at *E* + 6, six cycles after the capture edge, and tone *k* at *E* + 6 + 3\ *k*. The burst ends 12,288 cycles after the first word. ``dsp_data`` is 0 in slots with ``dsp_valid`` low. Until the first swap activates a table, strobes produce no tone words.

A strobe captured before the boundary that launches the last tone word of the current burst is ignored and sets ``strobe_early``; one captured at that boundary or later starts the next symbol. If no strobe, accepted or ignored, follows within 8,833 slots of the previous one, ``strobe_missing`` is set once; the chip waits for the next strobe, and nothing else changes.

Tone word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 for tone 0 of the symbol, else 0
   * - 30:27
     - bit load *b* of the tone, 0 to 15
   * - 26:15
     - fine gain of the tone
   * - 14:0
     - constellation bits, right-aligned; bits above *b* are 0

Tone table
~~~~~~~~~~

The table holds one 16-bit entry per tone: bits 15:12 the bit load, bits 11:0 the fine gain. Table word *w* holds tones 4\ *w* to 4\ *w* + 3, tone *t* in bits 16(*t* mod 4) + 15 to 16(*t* mod 4). The active and shadow tables are two memory banks whose roles swap at each swap.

Transmit data path
------------------

Codeword
~~~~~~~~

The framer builds codewords of *N* bytes: two overhead octets, *P* data bytes and *R* check bytes (*N* = 2 + *P* + *R* ≤ 255).

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0 (OH0)
     - bit 7 framing tag; bits 6:0 codeword count modulo 128
   * - 1 (OH1)
     - number of payload bytes *c* in the data field, 0 to *P*
   * - 2 to *c* + 1
     - payload bytes from the host, in order
   * - *c* + 2 to *P* + 1
     - idle bytes, 0x00
   * - *P* + 2 to *N* − 1
     - check bytes

When the framer starts a codeword, *c* is the smaller of *P* and the number of bytes in the ingress FIFO at that cycle, and idle bytes fill the rest, so a quiet or slow host never stalls the line. Bytes that arrive later wait for the next codeword. The tag starts at 0 after reset and toggles at each framing change. The codeword count starts at 0 after reset and runs on across framing changes, idle codewords included.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The code is over GF(256) with the primitive polynomial *x*\ :sup:`8` + *x*\ :sup:`4` + *x*\ :sup:`3` + *x*\ :sup:`2` + 1 and α = 0x02. *R* is even, 0 to 16. The generator is *g*\ (*x*) = (*x* + α\ :sup:`0`)(*x* + α\ :sup:`1`) … (*x* + α\ :sup:`R−1`). The first byte of the codeword is the coefficient of the highest power, and the check bytes are the remainder of *m*\ (*x*) *x*\ :sup:`R` divided by *g*\ (*x*), sent highest power first. With *R* = 0 there are no check bytes.

Byte stream and interleaver
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Codewords follow each other with no gap and form the interleaver's input stream, whose bytes are numbered *n* = 0, 1, 2, … from reset. Codewords need not align with symbols.

The interleaver is convolutional with block length *I* = *N* and depth *D*, and *D* and *I* are coprime. The stream is divided into epochs. Epoch *e* has its own parameters, a first byte *n*\ :sub:`e` (the start of a codeword) and a slot offset *o*\ :sub:`e`. Byte *n* of epoch *e*, with *j* = (*n* − *n*\ :sub:`e`) mod *I*, is sent in line slot

   *t* = *n* + *o*\ :sub:`e` + (*D* − 1) *j*

The line slots are the bytes handed to the tone mapper, numbered from 0 at reset. A line slot that no byte maps to carries the idle byte 0x00. The start-up gaps of a deep interleaver are such slots.

After reset, epoch 0 starts at *n* = 0 with *o* = 0 and the default set *N* = 255, *P* = 253, *R* = 0, *D* = 1. The framer runs as soon as reset ends, so host bytes sent before the first swap travel in epoch 0 codewords.

Bits to tones
~~~~~~~~~~~~~

Symbol *S* takes *B* = *L*/8 bytes from the line, where *L* is the sum of its table's bit loads. If *T*\ :sub:`S` line slots were sent before symbol *S*, its bits are those of slots *T*\ :sub:`S` to *T*\ :sub:`S` + *B* − 1, least significant bit of each byte first. Tone *k* takes the next *b*\ :sub:`k` bits, the first of them as the least significant bit of its value. Tones with load 0 take no bits and still get a word.

``underrun`` would mark a tone launched before its bits had arrived from the line. The line keeps up with a fully loaded table at the shortest strobe period, so ``underrun`` stays 0 at every permitted load and strobe period.

SPI
---

SPI runs in mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck``, and ``spi_miso`` changes on the falling edge. Bytes are sent most significant bit first. A transfer starts when ``spi_cs_n`` falls and ends when it rises. ``spi_cs_n`` stays high at least 200 ns between transfers. A shorter gap, down to 10 ns, does no harm while the SPI logic is out of reset, and the next transfer is taken in full. After ``rst_n`` the SPI reset ends as given under Resets, and a transfer whose ``spi_cs_n`` falls before it ends is ignored in full or taken in full, never in part. The first byte of a transfer is the opcode.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - bytes after the opcode
     - action
   * - 0x01
     - WRITE_SHADOW
     - tone[11:8], tone[7:0], then two bytes per entry: {load[3:0], gain[11:8]}, gain[7:0]
     - writes shadow entries for tones *tone*, *tone* + 1, …, wrapping from 4,095 to 0; an entry is written when its second byte arrives
   * - 0x02
     - WRITE_PARAM
     - register, value
     - 0x00 *R*, 0x01 *D*, 0x02 swap count; other registers are ignored; never refused, since the check judges the values
   * - 0x03
     - REQUEST
     - kind: 1 bit-swap, 2 SRA, 3 SOS
     - locks the shadow table and starts the table check; another kind is refused and sets ``request_refused``
   * - 0x04
     - CANCEL
     -
     - drops a checked or armed swap and unlocks the shadow table
   * - 0x05
     - CLEAR
     -
     - clears the sticky error flags; in revision 2 also REJECT and the swap-taken flag (STATE bit 7)
   * - 0x06
     - FILL
     - tone[11:8], tone[7:0], (count − 1)[11:8], (count − 1)[7:0], {load[3:0], gain[11:8]}, gain[7:0]
     - writes one entry to *count* shadow entries from *tone* on, wrapping from 4,095 to 0; takes at most 4,200 cycles, during which the shadow table is locked
   * - 0x80
     - READ
     - address, one dummy byte, then one byte per register
     - returns registers *address*, *address* + 1, … on ``spi_miso``, wrapping from 0xFF to 0x00

The upper four bits of a tone[11:8] or (count − 1)[11:8] byte are ignored. ``spi_miso`` is 0 while ``spi_cs_n`` is high, during the opcode, address and dummy bytes of a READ and during every byte of the other commands. Bytes beyond a command's arguments are ignored, except for further entries of WRITE_SHADOW and further registers of READ. An unknown opcode ignores the rest of the transfer. A transfer that ends early drops a partly received entry or command; entries already written stay.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - content
   * - 0x00
     - STATE
     - bits 2:0 controller state (0 idle, 1 check, 2 ready, 3 armed, 4 copy); bit 3 shadow table locked; bit 4 framing transition in progress; bit 5 a table is active; bit 6 active bank; bit 7 swap taken (revision 2, 0 in revision 1)
   * - 0x01
     - ERRORS
     - sticky flags: bit 0 ``host_overflow``, bit 1 ``strobe_early``, bit 2 ``strobe_missing``, bit 3 ``sync_ignored``, bit 4 ``sync_misplaced``, bit 5 ``write_refused``, bit 6 ``request_refused``, bit 7 ``underrun``
   * - 0x02
     - REJECT
     - bit 7 the last check rejected the table; bits 3:0 reason code; in revision 2 cleared by CLEAR
   * - 0x03
     - SYMBOLS
     - strobes accepted since reset, modulo 256
   * - 0x04
     - SWAP_COUNT
     - programmed swap count, 0 to 255, 0 taken as 1 (reset 1)
   * - 0x05
     - SHADOW_R
     - programmed *R* (reset 0)
   * - 0x06
     - SHADOW_D
     - programmed *D* (reset 1)
   * - 0x07
     - SWAPS
     - swaps completed since reset, modulo 256
   * - 0x08 to 0x0F
     - active set
     - *L*\ [15:8], *L*\ [7:0], *N*, *P*, *R*, *D*, *M*, tag in bit 0
   * - 0x10 to 0x17
     - checked set
     - the same fields for the set that the last passed check derived, with the tag it will carry. They hold the epoch 0 defaults after reset, as the active set does, and a rejected check leaves them as they were.

Other addresses read 0.

At a swap the registers change at the edges below, where *E* is the capture edge of the strobe that starts the swap symbol. A READ of STATE shows a change once its address byte reaches the controller after the edge.

.. list-table::
   :header-rows: 1

   * - edge
     - change
   * - *E* + 1
     - STATE bits 2:0 go from 3 (armed) to 4 (copy), SWAPS counts the swap, and the active set (0x08 to 0x0F) takes the checked set
   * - *E* + 2
     - STATE bit 7 (swap taken) is set, in revision 2
   * - *E* + 4
     - STATE bit 6 toggles, bit 5 is set, and bit 4 is set if the framing changes
   * - end of the copy-back
     - STATE bits 2:0 go to 0 (idle) and bit 3 is cleared
   * - end of the framing transition (Swap)
     - STATE bit 4 is cleared

In revision 2 the swap-taken flag is sticky. CLEAR and ``rst_n`` clear it, and it reads 0 after reset. In revision 1, STATE bit 7 reads 0 and CLEAR leaves REJECT as it is.

Rate adaptation
---------------

Table check and derivation
~~~~~~~~~~~~~~~~~~~~~~~~~~

REQUEST is accepted only in the idle state with no fill and no framing transition in progress; otherwise it sets ``request_refused``. It locks the shadow table and checks it. Then the controller derives the new set. Bit-swap keeps the active framing. SRA keeps the active *R* and *D*. SOS takes *R* and *D* from SHADOW_R and SHADOW_D as they stand when the check starts. Before the first swap the active set has *L* = 0 and *M* = 0 beside the epoch 0 defaults, so a bit-swap is rejected then.

1. Each entry has load 0 or 2 to 15 (reason 1), and an entry with a load has a gain other than 0 (reason 2). The first failing tone in tone order gives the reason.
2. *L*, the sum of the loads, is a multiple of 8 (reason 3).
3. For bit-swap, *L* equals the active *L* (reason 7).
4. *R* is even and at most 16, and *D* is 1 to 255 (reason 8).
5. *B* = *L*/8, *M* = ⌈*B*/255⌉ codewords per symbol, *N* = ⌊*B*/*M*⌋ and *P* = *N* − 2 − *R*; *L* > 0 and *P* ≥ 1 (reason 4).
6. *I* = *N*, and *D* and *I* are coprime (reason 5).
7. (*D* − 1)(*I* − 1) ≤ 16,256 (reason 6).

The steps run in this order and the first failure gives the reason. A rejected table sets REJECT bit 7 and the reason, unlocks the shadow table and returns to idle, and the active table and set are unchanged. A passed table clears REJECT and enters the ready state with the table still locked. The check takes at most 1,350 cycles, 1,024 of them to read the table.

Swap
~~~~

In the ready state, ``dsp_sync`` high in the strobe slot arms the swap with the programmed count *C*. The *C*-th accepted strobe after the one that carried the flag starts the swap symbol *S*, and the swap takes effect at its capture edge. With *C* = 1 that is the next accepted strobe. ``dsp_sync`` in any other state, while armed, or with a strobe that is ignored as early, is ignored and sets ``sync_ignored``. ``dsp_sync`` high in a slot without ``dsp_strobe`` is ignored and sets ``sync_misplaced``. CANCEL in the ready or armed state returns to idle and unlocks the table. In any other state, the check included, CANCEL has no effect.

At the swap:

- Symbol *S* and every later symbol use the new table for all 4,096 tones.
- If the new set differs from the active one in *N*, *P*, *R* or *D*, the framing changes at the cut. The cut is the first codeword of the current epoch whose first byte *n*\ :sub:`c` has *n*\ :sub:`c` + *o* ≥ *T*\ :sub:`S` + 1,024, where *o* is the current epoch's offset. Codewords before the cut keep the old set, and the cut codeword and all after it use the new set and carry the toggled tag. The cut codeword starts a new epoch with *n*\ :sub:`e+1` = *n*\ :sub:`c`.
- If *N* or *D* changes, the new epoch's offset is *o* + (*D*\ :sub:`old` − 1)(*I*\ :sub:`old` − 1). Every byte of the new epoch is then sent after every byte of the old one, and no two bytes share a slot. Otherwise the offset is unchanged and the interleaver runs on without a gap.
- A bit-swap changes the table alone.

The cut is 1,024 slots after the symbol start because the framer, encoder and interleaver run ahead of the line by less than that, counted with the offset of the epoch that the line is sending. Every byte is therefore framed with a set that is fixed before it is built, and a receiver that knows *S* finds the cut from the line alone.

After the swap the controller copies the new active bank into the new shadow bank (1,024 reads and 1,024 writes), yielding to the tone mapper's reads, and the shadow table stays locked until the copy ends. The copy's duration is free, and STATE shows its end (5,270 cycles after *E* with strobes 4,097 slots apart). The framing transition lasts from the swap until the interleaver hands the new epoch's first line slot to the tone mapper. The mapper takes a byte while up to 24 earlier bits are still unsent, so when tones of load 0 lie between, the transition can end several hundred cycles before the tone that carries that slot leaves. The next REQUEST is accepted once both are over, so swaps are at least two symbols apart, and further apart while a deep interleaver drains.

Shared resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - SPI shadow write while the shadow table is locked (check, ready, armed, copy)
     - refused, sets ``write_refused``; the table is unchanged
   * - copy-back read and tone mapper read of the active bank in one cycle
     - the tone mapper reads; the copy-back read waits
   * - host write and framer read of one FIFO bank in one cycle
     - the write goes first, the read one cycle later; no byte is lost or reordered
   * - REQUEST while a check, fill, swap or transition is in progress
     - refused, sets ``request_refused``
   * - SPI shadow write or FILL while a fill runs
     - refused, sets ``write_refused``
   * - CANCEL and the end of a passing check, in one cycle
     - CANCEL has no effect, and the controller enters the ready state
   * - CLEAR and a swap that sets the swap-taken flag, in one cycle (revision 2)
     - the flag is set, so that no swap goes unseen
   * - CLEAR and a rejected check, in one cycle (revision 2)
     - the rejection stands: REJECT holds bit 7 and the new reason
   * - CLEAR and a passed check, in one cycle (revision 2)
     - REJECT reads 0, as after either alone
   * - tone mapper read of the shadow bank and an SPI shadow write or FILL
     - they do not meet, because the mapper reads the shadow bank only while a swap is armed (the first word of the new table), and the table is locked then

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` low
     - Resets the core through a two-flop synchronizer (bypassed when ``test_mode`` is 1): FIFO emptied, framing back to epoch 0 defaults, no active table, active bank 0 (bank 1 is the shadow table), controller idle and unlocked, shadow parameters to their reset values, error flags, REJECT and the swap-taken flag cleared, MBIST stopped with BIST select low. Tone words stop at once; ``dsp_valid``, ``dsp_data``, ``host_ready`` and the slot outputs are 0. Memory contents are kept but no table is active. The SPI logic is held in reset as well. The TAP is not affected.
   * - SPI reset
     - Asserted by ``rst_n`` at any time and by ``spi_cs_n`` high. After ``rst_n`` it is released only once ``rst_n`` and ``spi_cs_n`` are both high, within 6 ``clk`` cycles, so the rest of a transfer that was cut by ``rst_n`` is ignored, and entries written before it stay. ``spi_cs_n`` high in mid-transfer resets the SPI transfer state alone (bit and byte count, shift register) and aborts the transfer as described under SPI; the core and TAP are not affected.
   * - ``jtag_trst_n`` low
     - Resets the TAP alone, to Test-Logic-Reset with IDCODE selected. A running MBIST is aborted: the engines stop before BIST select falls, and done stays 0. Traffic is not affected.

A transfer that begins while its port is in reset is ignored in full or taken in full, never in part.

TAP and memory self-test
------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001. ``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is 0 outside the shift states. Test equipment samples it on the next rising edge, as IEEE 1149.1 intends, and keeps 40% of the period. That leaves the chip a tenth of the period less 0.3 ns after the tester's falling edge, 4.7 ns at 20 MHz, which it meets at the typical and fast corners only. At the slow corner ``jtag_tdo`` is valid 6.23 ns after the tester's falling edge (5.99 ns after that edge reaches the ``jtag_tck`` pin; run r025), so such a tester works up to 15.3 MHz TCK there (a period of at least 10 x (6.23 + 0.3) = 65.3 ns). The chip has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not offered.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x10D50001 in revision 1 and 0x20D50001 in revision 2, fields below
   * - MBIST_CTRL
     - 1000
     - 2 bits: bit 0 start, bit 1 abort, acted on at Update-DR. A write with both bits set, or with neither, does nothing.
   * - MBIST_STATUS
     - 1001
     - 22 bits: bit 0 running, bit 1 done, bits 11:2 pass per macro, bits 21:12 fail per macro
   * - BYPASS
     - 1111 and every other code
     - 1 bit

Registers shift least significant bit first.

.. list-table:: IDCODE fields
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version, metal-programmable
     - the revision, 0x1 or 0x2
   * - 27:12
     - part number
     - 0x0D50
   * - 11:1
     - manufacturer identity
     - 0x000 until assigned
   * - 0
     - fixed by IEEE 1149.1
     - 1

Each version bit comes from a tie cell of its own, so a revision of the metal layers alone can change the version. Revision 1 reads 0x10D50001 and revision 2 reads 0x20D50001.

A start clears every fail bit, selects the macros' BIST ports and starts all engines at once. Each engine tests its macros one after the other with March C- (ten operations a word: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0), with all-zero and all-one data. Each memory wrapper compares its own read data and holds a sticky fail bit. At the end the BIST select falls and done is set. Pass bit *i* is done and not fail *i*. In revision 2 the status changes one group at a time, two ``clk`` cycles apart, and the TAP forms the pass bits from done and the fail bits, so that no Capture-DR mixes two steps. At the end the fail bits settle, done rises and running falls, so running and done both read 1 for two cycles. At a start running rises, done falls and then the fail bits clear. Revision 1 changes running, done and the pass bits in one cycle, and a capture in that cycle can mix old and new bits. The number of engines is a build parameter, 2 to 5, and both revisions have five. The engines take the macros in the groups below, each group in the order given. A full test takes the March C- cycles of the table plus fewer than 16 cycles of start and finish, so with five engines done is set between 20,480 and 20,500 cycles after the start reaches the ``clk`` domain. An abort, by MBIST_CTRL or by ``jtag_trst_n``, stops the engines and then drops BIST select.

.. list-table::
   :header-rows: 1

   * - engines
     - groups
     - March C- cycles
   * - 2
     - {4, 5, 6, 0, 2}, {7, 8, 9, 1, 3}
     - 38,400
   * - 3
     - {4, 5, 2, 3}, {6, 7, 0}, {8, 9, 1}
     - 25,600
   * - 4
     - {4, 5}, {6, 7}, {8, 0, 2}, {9, 1, 3}
     - 20,480
   * - 5
     - {4, 0}, {5, 1}, {6, 2, 3}, {7, 8}, {9}
     - 20,480

.. list-table::
   :header-rows: 1

   * - macro
     - memory
   * - 0, 1
     - ingress FIFO banks (512 x 32)
   * - 2, 3
     - RS buffers (256 x 32)
   * - 4 to 7
     - interleaver banks (1024 x 64)
   * - 8, 9
     - tone table banks 0 and 1 (1024 x 64)

The self-test overwrites every memory, so ``rst_n`` must be applied after it and before traffic.

Test mode
---------

With ``test_mode`` high the reset synchronizer is bypassed, so ``rst_n`` acts directly. With ``scan_en`` high every clock gate is open and the eight scan chains shift from ``host_data[7:0]`` to ``dsp_data[7:0]``. ``clk`` and ``spi_sck`` are driven together in shift, at up to 25 MHz.

Shift timing
~~~~~~~~~~~~

In shift, ``clk`` and ``spi_sck`` are the tester's scan clocks, with a period of 40 ns. ``host_data[7:0]`` and ``dsp_data[7:0]`` are the chain heads and tails and change every shift cycle, so their budgets hold within one cycle: a scan input is driven between 2 ns and 14 ns after the ``clk`` edge at the pin, and a scan output is valid 16.305 ns before the next ``clk`` edge at the pin. The other DSP and host ports keep the same budgets within one cycle.

``spi_miso`` is no scan output, and the tester masks it in shift. It changes on the falling edge of ``spi_sck`` and only has to settle within the shift cycle in which it changes, that is before the next rising edge of ``spi_sck`` at the pin. The SPI's own budget of 40% of its 100 ns period applies in every other mode.

Capture procedure
~~~~~~~~~~~~~~~~~

After the last shift cycle the tester drops ``scan_en``, gives the launch and capture pulses on ``clk`` at the mission period of 9.435 ns, and raises ``scan_en`` again before the next shift cycle. The tester holds every input at its last shifted value from the last shift edge until the first shift edge after the capture pulses, and it reads the outputs only at the end of shift cycles, 40 ns or more after the last capture pulse. The DSP and host port paths therefore have at least three ``clk`` cycles in capture, as in functional operation, even though the slot timer holds whatever was shifted into it.
