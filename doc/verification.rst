Rourkela-OLR verification
=========================

The top-level testbench ``olr_tb`` drives only the pins, as the DSP, the host, an SPI master and a JTAG master would, and decodes every tone word back to the host's byte stream through a receiver model of its own. It was written from the interface specification, and its receiver agrees with the Python reference model's vectors. The sign-off command builds it in Verilator and runs it on the RTL, on the synthesized netlist and on the final netlist.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=workload``
     - full table (4,096 tones of 15 bits), R = 0, host at every permitted slot, three symbols; prints the line rate, first-tone latency and burst length
   * - ``+test=workload +parity=16 +board=slow +window=narrow``
     - the same at R = 16, D = 8, reached by SOS, with slow board delays and inputs valid only in the last 2.5 ns before sampling
   * - ``+test=parity +board=slow``
     - SOS swaps to R = 6, 10 (R alone), 12 and 14 at the shortest strobe period; every codeword's syndromes
   * - ``+test=bitswap +board=slow``
     - light table, two bit-swaps back to back with counts 1 and 3, a count of 0 taken as 1
   * - ``+test=sos +window=narrow``
     - the reference vectors, then SOS changing D and N, SOS changing R alone, SRA changing N
   * - ``+test=errors +window=narrow``
     - each reject reason, refusals during fill, check, ready, armed and copy, CANCEL, sync and strobe flags with the exact missing-strobe boundary, CLEAR
   * - ``+test=host +board=slow +window=narrow``
     - idle and partly loaded codewords, FIFO full, a byte against ``host_ready``, stalls
   * - ``+test=reset``
     - ``jtag_trst_n``, ``spi_cs_n`` cut in mid-transfer, ``rst_n`` in mid-burst and during an SPI transfer, each followed by an access at once; the first boundary after reset in test mode
   * - ``+test=mbist +board=slow``
     - IDCODE, BYPASS, TAP pause states, abort by ``jtag_trst_n`` and by MBIST_CTRL, two full tests timed against the specified duration, pass for all ten macros, then ``rst_n`` and traffic

Every run checks that the port outputs move only at slot boundaries, that inputs are ignored outside their sampling windows (they carry garbage there, X in four-state simulation), that tone 0 leaves at *E* + 6 with 4,096 words in consecutive slots, and that ``jtag_tdo`` is sampled on the rising edge. These assertions are the proof of the multicycle paths in the constraints.

Mutants and coverage
--------------------

The bench catches 26 of 30 mutants over all modules and 19 of 20 in control logic (sign-off mutants run after the bench was strengthened). Lines are 98.4% covered and branches 97.9%. These survivors are listed, not removed, because no test on the pins can reach them:

.. list-table::
   :header-rows: 1

   * - survivor
     - reason
   * - ``ingress_fifo.sv:165``, ``slot_word`` without reset
     - a read into a slot is issued before anything is delivered from it, and the returned word overwrites every lane not written since, so the reset value is never used
   * - ``mbist_ctrl.sv:312``, fail bit of macro 0 stuck at 0
     - only a faulty memory sets a fail bit, and the bench cannot insert one
   * - ``mbist_engine.sv:44``, engine 2 ends macro 6 after one word
     - engine 3 sets the duration, and the untested words are never read, since idle line slots are generated
   * - ``tone_mapper.sv:413``, bit 3 of the missing-strobe counter inverted
     - the comparison is made in a slot's first cycle, where the count is exact after an odd number of slots, and 8,833 is odd
   * - ``framer.sv:155``, load of ``active_r`` inverted
     - ``active_r`` is read only through ``start_r``, which differs from it only after the cut is known, and the cut lies at least four cycles after that

Uncovered branches: the memories' mismatch branches (a faulty memory), four unused state defaults, a shadow write refused while the mapper reads the shadow bank, a copy-back read meeting a mapper read, ``spi_cs_n`` high for less than 200 ns, encoder back-pressure in mid-codeword, and the tone mapper's underrun fill.

Rules of the specification that the bench does not test yet: WRITE_PARAM to an address above 0x02, MBIST_CTRL with start and abort together, a strobe at the very boundary where the last tone word launches, and an ignored early strobe restarting the missing-strobe window.

Own checks
----------

The sign-off command does not trace scan chains or measure the clock from the pad, so the project has its own checks (``checks.mk``): a final-netlist MBIST simulation through the TAP, a shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, and scripts for utilization, hold-buffer share, clock insertion and skew at the slow and fast corners, and the TDO delay for rising-edge sampling. Each was seen to fail on a bad case kept in ``tests/cases``. The MBIST and shift simulations take their instruction codes, register lengths, bit positions, duration, chain ports, lengths and shift timing from the hand-off's MBIST and chain descriptions, which are generated from the design. The MBIST run reads the status shortly before the described duration, when every engine must still run, and shortly after it, when all must be done. Each simulation also fails on a copy of its description with one fault (a three-engine duration, two chains' scan outputs exchanged).
