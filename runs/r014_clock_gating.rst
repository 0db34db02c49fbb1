r014: clock gates in front of the idle register groups
=======================================================

From the breakdown of r013, release 1.1 puts a clock gate in front of each register group that holds for most of the full-load workload and sat on the free clock: the memory wrappers' address, data, read and BIST registers, the MBIST engines, the controller's command parser and its checked and active sets, and the interleaver's parameter registers (commit eeadc7b; the plan's Power section lists the 38 gates and their enables). Each layout below was built with ``make layout`` and measured with the sign-off's two power runs and its ``slack``, ``clocks`` and ``electrical`` checks. The sign-off's power check needs routed nets ("extraction found no routed net" on the clock tree stage's DEF), and the whole flow to GDS takes about six minutes here, so every step was routed and measured with the same check as the release rather than judged at the clock tree.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - functional power
     - MBIST power
     - what failed
   * - 1.0 (r012)
     - none
     - 39.87 mW
     - 52.33 mW
     - nothing
   * - A
     - wrappers, engines and controller gated; controller sets gated by the check and armed states; new gates open on ``scan_en`` and the MBIST run
     - 31.16 mW
     - 54.46 mW
     - MBIST above 52.33 mW: in MBIST every gate was open and the tree had grown; a mutant (``swap_fire`` inverted in the active set's load) survived, since the armed-state gate let the active set load early without any output showing it
   * - B
     - controller sets gated by their own load conditions; the 38 new gates open on ``scan_en`` alone
     - 31.19 mW
     - 46.05 mW
     - routed utilization 53.6%
   * - C
     - interleaver parameter groups gated; core sized for 16% growth
     - 29.80 mW
     - 44.79 mW
     - shift setup −0.196 ns, ``scan_en`` to ``u_spi_slave.shift_out[4]/SCE``
   * - D
     - ``shift_setup`` stage; ECO buffers for overloaded macro outputs
     - 29.73 mW
     - 44.72 mW
     - capture setup −0.075 ns, ``rst_n`` to ``u_rs_buffer1.u_input_gate/GATE``
   * - E
     - the core reset reaches the new gates through a register, not as a port
     - 29.69 mW
     - 44.74 mW
     - functional setup −0.702 ns and recovery −0.460 ns after the shift repair sized 1,066 cells down
   * - F
     - shift repair only sizes up and adds buffers
     - 29.73 mW
     - 44.64 mW
     - routed utilization 53.6% with placed 52.6%: the tree had grown to 16,900 um2
   * - G (commit 8d53cb4)
     - sink clusters driven by ``sg13g2_buf_2``; core sized again
     - 29.09 mW
     - 43.42 mW
     - nothing

The first layout of step A failed in the router, not in the design: the guides saved by the global route stage left 125,634 violations after the first pass of detailed routing, and the router stopped. Guides routed again at the start of detailed routing gave 9,045 after the first pass and none after the second (commit 6624940), on this and every later layout.

In step A the gates' enables included the core reset as a port term, so that gated registers with non-zero reset values reach them in simulation, where the reset has no falling edge. In capture mode ``test_mode`` bypasses the reset synchronizer, and that term became an input path to the gates' enable pins (step D). A register set by the reset now holds each new gate open through the reset and for one cycle after it.

The gated subtrees changed the tree. Left to choose, the tree builder drove most sink clusters behind the gates with ``sg13g2_buf_8``, and the tree grew from 11,400 um2 to 16,900 um2, which put the routed design a full point of utilization above the placed one (step F). Sink clusters now take ``sg13g2_buf_2``, as most did in release 1.0. The shift repair that step C added had been free to size cells for area under a period four times the functional one, and in step E it sized 1,066 cells down and took 592 buffers out. It now only sizes up and adds buffers, and found nothing to repair on layout G.

Layout G, from the sign-off's checks on ``build/flow/final.def``:

.. code-block:: text

   PASS  slack        105 of 105 items passed
   PASS  clocks       55 of 55 items passed
   PASS  electrical   46 of 46 items passed
   figures: period_ns=9.435 setup_slack_ns=0.48455 hold_slack_ns=0.10841
   PASS  power        4 of 4 items passed          (functional workload)
   figures: power_mw=29.09
   PASS  power        5 of 5 items passed          (MBIST workload)
   figures: power_mw=43.415

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r011)
     - layout G
   * - functional power
     - 39.87 mW
     - 29.09 mW (−27.0%)
   * - MBIST power
     - 52.33 mW
     - 43.42 mW
   * - setup, slow
     - +0.295 ns (mission), +0.597 ns (shift)
     - +0.899 ns (mission modes, output ``host_slot``; +0.962 ns inside the core), +0.485 ns (shift, ``scan_en`` to ``u_spi_slave.miso_q/SCE``)
   * - hold, fast
     - +0.065 ns
     - +0.108 ns
   * - insertion and skew from the pad, slow
     - 1.963 ns, 0.332 ns
     - 2.180 ns, 0.528 ns
   * - insertion and skew from the pad, fast
     - 0.874 ns, 0.141 ns
     - 0.955 ns, 0.230 ns
   * - clock gates, clock tree cells
     - 10, 851
     - 48, 870
   * - hold buffers
     - 5.57% of cell area
     - 4.70%
   * - utilization, placed and routed
     - 52.6%, 53.4%
     - 52.6%, 53.4% (core 2,074.08 x 2,075.22 um)

By class, against r013: clock buffers 5.59 to 2.88 mW, register clock pins 7.77 to 3.38 mW, register data 6.95 to 3.39 mW, SRAMs 1.16 to 1.03 mW, other logic 1.01 to 0.92 mW, and the 48 gates 0.11 mW. The pads stay at 17.40 mW. By unit, the ten wrappers fell from 6.89 to 1.94 mW, the interleaver from 2.80 to 1.50 mW, the controller from 1.19 to 0.30 mW and the MBIST control from 1.03 to 0.22 mW. The plan's derived saving for the gated registers was 8.22 mW; with the tree, the core fell by 10.79 mW.

The slowest read data paths at the slow corner in mode ``func`` (``openroad`` on the sign-off's database and parasitics, ``report_checks`` to the ``rdata`` registers) keep 1.25 ns (``u_table_bank0.rdata[7]``), 1.34 ns (interleaver banks), 2.21 ns (FIFO) and 3.48 ns (RS buffers).

The bench passes every run on each step's RTL, coverage is 99.09% of lines and 98.75% of branches, and mutants are 28 of 30 and 19 of 20 (control). ``make equiv_gating`` proves the controller and the interleaver equal to release 1.0 from reset with ``scan_en`` low, and fails as it must on a copy whose schedule gate opens in the drain phase. The proof of the MBIST control ended undecided twice (900 s and 2,400 s budgets, no register relation found and no differing run found), so the engines' gating rests on the bench's MBIST runs. Functional traffic after an MBIST run without a core reset is not run by the locked bench.
