# Rourkela-OLR

`olr_chip` is a single-line VDSL2 transmit framer with seamless rate adaptation on IHP SG13G2 at 105.984 MHz. Payload bytes from a host port are framed into Reed-Solomon codewords, interleaved and mapped onto 4,096 tones, one 32-bit word per tone to the line DSP. A controller loads shadow tone tables and parameters over SPI and swaps them in at a symbol the DSP selects, without losing a byte. Ten SRAMs sit in a 96-pad ring, with eight scan chains and March C- MBIST through an IEEE 1149.1 TAP.

<img src="runs/images/r025_rev2_routed.png" width="320" alt="routed olr_chip revision 2, run r025">

**Nothing that main builds is signed off.** `make signoff` lays out and signs off three dies from revision 2's sources: the chip, the hard macro `olr_core` for a host SoC, and the chip built around that macro, `olr_chip_hier`. Revision 2's sources carry four mends: DSP inputs sampled at the first boundary after reset are ignored, MBIST_STATUS changes one group at a time so that a capture is never torn, a core reset can no longer make a memory write a stray word, and `jtag_tdo` is timed to the tester's rising edge. Run [r025](runs/r025_mends.rst) signed the three off in the working build:

    SIGNOFF OPEN olr_chip_rev2 (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN olr_core (not signed off): 30 passed; open: slack; not applicable: frozen, levels, faults
    SIGNOFF OPEN olr_chip_hier (not signed off): 29 passed; open: slack, levels; not applicable: frozen, rebuilt, faults

Each is open on one end alone, listed in `signoff/pending`: **`jtag_tdo` misses its budget at the slow corner on every die.** The tester samples it on the rising edge and keeps 40% of the TCK period, which leaves the chip 4.7 ns after the falling edge at 20 MHz, and the kit's pads with the board's driver take 5.35 ns of that alone (`eco/tdo_attempts/README.rst`). The TCK frequency at which such a tester works is in the interface specification (TAP and memory self-test) for the chip and in the integration notes (Chip on the hard macro olr_chip_hier) for the chip on the macro. The chip on the macro's `levels` item is open because the macro's own sign-off is. Every other item of the three sign-offs passed, and every own check but two, which fail on the same end: the macro's host-metal timing check and the chip on the macro's flat timing check (Open items).

**Release 1.6 (commit 3619373, tag `release-1.6`) is the last release signed off PASS**, with revision 2 as a metal-only change of release 1.2 (run [r024](runs/r024_release.rst)). Each release's tag rebuilds it, and its run record gives its figures: release 1.6 is 3619373 (r024), 1.5 is 8d0e14c (r022), 1.4 is e15914c (r020), 1.3 is 63950ab (r018), 1.2 is 2459669 (r017), 1.1 is 96a6b19 (r015, r016) and 1.0 is 682fa18 (r011, r012). A clone without the tags gets them with `git tag release-1.6 3619373` and so on.

## Targets and results

Each target of the requirements against its figure on the dies that main builds, all from run r025. A dash marks a target that does not apply to that die. The records in [runs/](runs/README.rst) give the reports behind each figure, [doc/verification.rst](doc/verification.rst) covers the bench, mutants and coverage, and [doc/integration.rst](doc/integration.rst) is for the chip, SoC and board teams.

| target | specification | revision 2 `olr_chip` | hard macro `olr_core` | chip on the macro `olr_chip_hier` |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | OPEN, 29 passed, open: slack (`jtag_tdo`) | OPEN, 30 passed, open: slack (`jtag_tdo`) | OPEN, 29 passed, open: slack (`jtag_tdo`) and levels (the macro's OPEN) |
| function | every bench run on the RTL and both netlists; line rate at least 245,760 kb/s, strobe to first tone word at most 8 cycles, tone burst at most 12,288 cycles; IDCODE 0x20D50001 | 12 runs pass, 24 of 24 gate-level items; 245,760 kb/s, 6 cycles, 12,288 cycles; IDCODE 0x20D50001 in the final-netlist MBIST simulation | the same, with the macro in place of `u_core` | the same, with the macro's final netlist in the gate-level runs |
| `jtag_tdo`, sampled on the rising edge, 40% outside | output setup 0 or more, slow / typical / fast (ns) | −1.532 / +0.838 / +2.018 | −2.031 / −1.355 / −0.951 (50% outside, its limits) | −3.456 / −0.347 / +1.248 |
| setup and recovery, every other end | 9.435 ns clock, slack 0 or more in every mode and corner, port budgets at the pins | setup +1.159 ns (interleaver, `func`, slow), recovery +0.278 ns (`rst_n`, `shift`, slow) | setup +0.965 ns (`scan_en`, `shift`, slow), recovery +0.336 ns (`rst_n`, `shift`, slow) | +0.699 ns (`rst_n`, `shift`, slow) |
| hold and removal | 0 or more at every corner | hold +0.107 ns, removal +0.296 ns (fast) | hold +0.096 ns, removal +0.095 ns (`shift`, fast) | hold +0.162 ns (fast) |
| timing, flat | both final netlists and SPEFs, the chip's SDCs, 0 or more | — | — | `jtag_tdo` −3.416 ns slow, −0.311 ns typical; every other end met: hold +0.106, recovery +1.035, removal +0.185 ns; no port path on which the views are optimistic |
| clock insertion | at most 3.5 ns from the pad; the macro at most 2.5 ns from its pin, a host's share at most 1.0 ns | 2.052 ns slow, 0.915 ns fast | 2.033 / 1.396 / 1.023 ns from the pin | 2.517 / 1.640 / 1.117 ns from the pad, host share 0.491 ns slow |
| clock skew | within 0.8 ns at every corner | 0.474 ns slow, 0.235 ns fast | 0.435 / 0.336 / 0.278 ns | 0.453 / 0.333 / 0.253 ns; `clk` and `spi_sck` 19 ps apart at the macro's pins in `shift` (0.2 ns allowed) |
| hold buffers | under 10% of cell area | 4.68% | 5.30% | 5.34% over both levels |
| power | full load at most 31.9 mW and the self-test no higher than 52.33 mW (chip); reported (macro) | 29.57 mW functional, 44.05 mW MBIST | 12.27 mW functional, 38.32 mW MBIST | 43.97 mW MBIST, the macro's own included; functional not measured |
| static drop at the larger workload | chip 1.6%; macro 0.8%, fed only at the host's strap crossings; top 0.8% and the two levels' sum 1.6% | 0.169% VDD, 0.147% VSS | 0.072% VDD, 0.030% VSS; 0.071% with the host's straps half a pitch away | top 0.197% VDD, 0.162% VSS; summed 0.269% and 0.192% |
| die | chip at most 8,135,000 um2; macro at most 4,540,000 um2 and 20 um of margin a side; top at most 8,600,000 um2 and 30 um of clearance a side | 2,840.16 x 2,846.34 um, 8,084,061 um2 | 2,112.96 x 2,109.24 um, 4,456,740 um2; margins 15.36 and 15.12 um | 2,895.48 x 2,895.48 um, 8,383,804 um2; clearance 9.60 and 11.34 um |
| utilization | square core, 52.5% to 53.5% with the spares | 53.35%, core 2,079.84 x 2,082.78 um | 53.3% of the square core (own script; the sign-off's row extent gives 61.4%) | — |
| cells | planned 17,700 after synthesis (36,000 a ceiling) | 17,929 synthesized, 24,517 placed | 17,758 synthesized, 24,328 placed | 88 of its own: 15 delay cells, 28 buffers, 45 antenna diodes |
| spare cells | about 1.5% of the logic cells and 1% of the flops, a cluster within 150 um of every register | 600 in 50 clusters (2.59%), 50 flops (1.18%), 140.4 um at most; none used | 592 in 49 clusters (2.57%), 49 flops (1.16%) and 4 on `spi_sck` and `jtag_tck`, 134.9 um at most | the macro's |
| scan and test | 8 chains within one flop, lockup latches, MBIST, shift and four-state simulations on the final netlist | 526 to 527 flops; the three simulations pass | 526 to 527 flops; the three pass | the macro's chains at the chip's pins; the three pass on the linked netlists |
| fill density | every rule with a point of margin | 1.74 points at least (Activ) | 1.52 points at least (Metal3) | not measured by an own check; the sign-off's density deck passed |
| DRC, LVS, antenna | clean with the extra rules; stricter antenna deck | DRC 0 (863 rules and density), LVS 25 of 25, stricter deck 0 | DRC 0 (862 rules), LVS 12 of 12, stricter deck 0 | DRC 0 (863 rules and density), LVS 23 of 23 with the macro a black box, stricter deck 0 |
| mutants, coverage | at least 85% of all and 70% of control mutants, 90% of lines and branches | 28 of 30, 19 of 20; 99.10%, 98.76% | 26 of 30, 18 of 20; 99.10%, 98.76% | 28 of 30, 19 of 20; 99.10%, 98.76% |
| hand-off | views with a manifest that names the commit and the sign-off run | built; the manifest names the first sign-off's report (Open items) | built, manifest with verdict OPEN; 32 view checks pass | built; manifest refused (flat timing check) |
| host's TopMetal2 over the macro | every mode and corner 0 or more with the host's straps and fill | — | fails on `jtag_tdo` alone; straps and fill move no worst slack by more than 3.0 ps | — |
| macro pins and routing | pins by interface on the pads' sides, up to Metal5; nothing on TopMetal2; TopMetal1 only in the north corridor | — | 19 east, 18 north, 11 west, 12 south on Metal3 and Metal4; 0 shapes on TopVia2 and TopMetal2; 6.0 mm on 17 nets on TopMetal1, all in the corridor | — |
| macro views | early and late Liberty of each mode and corner, never optimistic; SDCs read alone | — | 30 views, 1,722 figures 1.3 to 9.6 ps pessimistic; SDCs equal the sign-off's slacks within 0.01 ps | — |
| pads, macro place, grid | the chip's 96 pads in order; the macro by query in R0; straps at one of its offsets within 5 um; nothing else on TopMetal2 over it but fill no denser than its raster | — | — | 27, 27, 20, 22 pads in order; R0, centred to 0.000 um; 35 straps 0.000 um off, 1,207 crossings with full via arrays; TopMetal2 over the macro 43.90% against the raster's 61.44% |
| macro's pin assumptions, hold at the pins | at most 200 fF on each output, `sg13g2_buf_2` or stronger at each input; inputs may change at the clock's edge | — | — | 99.4 fF at most (`dsp_data[25]`); 7 inputs by `sg13g2_buf_2`, 15 by their pad; delay chains of 4, 3, 3, 2, 1, 1 and 1 cells on `spi_mosi`, `spi_cs_n`, `rst_n`, `scan_en`, `jtag_tms`, `jtag_tdi`, `jtag_trst_n` |

The chip is one flat level, so the sign-off's levels check and a flat timing run across a hierarchy do not apply to it. The macro's sign-off measures the core by the extent of the placement rows, which stop below the north row of SRAMs, so its `utilisation_pct` is not that of the square core that the target names; the own script measures that core.

## Open items

- `jtag_tdo` against the tester's rising edge: missed at the slow corner on all three dies, at the typical corner too on the chip on the macro and at every corner on the macro, listed in `signoff/pending`, with the pads' bound and the three attempts in `eco/tdo_attempts/README.rst`. Only a faster output pad, a smaller board load or a later sampling point can close it. The macro's locked limits give the outside the whole half period against the rising edge, which leaves the macro nothing after the falling edge, so no macro layout can meet them.
- Own checks that fail on that end: the macro's host-metal check (`make check_macro_host_metal`) holds every end to 0 or more and fails on `jtag_tdo` alone, in every case, mode and corner, so `make macro_signoff`, and with it `make signoff`, exit 1. The chip on the macro's flat timing check fails on `jtag_tdo` alone, so its own-check summary has a failed line and its hand-off manifest is refused. In run r025 that summary also failed `hier_views_fault` and `hier_sim_check_faults`, whose cases still named the old macro's templates, chain lengths and cell names; the cases were rewritten and both targets passed on their own after the run ([r025](runs/r025_mends.rst)).
- Run r025 ran the three sign-offs in the working build, not from a clean checkout. Revision 2's first whole sign-off failed on a record row that the new layout no longer measures; the row was dropped and the sign-off run again, ending OPEN, but the hand-off was not built again, so revision 2's manifest names the first run's report with the verdict FAIL.
- `make signoff_base`, the sign-off of the base layout of `rtl/`, was not run. The flow scripts changed after release 1.2, so that layout no longer equals release 1.2's, which its tag rebuilds. The proofs against releases 1.0 and 1.1 (`make equiv_gating`, `make equiv_revision`) were not run in r025.
- The chip's spare cells are placed by the flow and none is used. The metal-change scripts and the checks that held rebuilt layouts equal to releases 1.2, 1.3 and 1.5 (`eco/rev2_metal.mk`, `flow/rev2_*.tcl`) are outside the build; they run at release 1.6 (commit 3619373).
- Chip on the hard macro, bench: the revision 2 bench holds `jtag_trst_n` low from time 0 and gives `spi_sck` no edge before `rst_n` rises, so from a random start the RTL's edge-triggered resets of the TAP and the SPI transmitter never act. The sign-off's gate-level runs simulate a hardened block without a model as its RTL from random starts, and all 24 failed (wrong IDCODE, wrong `spi_miso` bytes); a netlist's flops get their reset level at power-on and pass. The top's gate-level runs therefore take the macro's final netlist as its model, and the RTL runs, mutants and coverage keep its RTL. Silicon does not show it, because a clear is level-sensitive. The fix belongs in the locked bench: one `jtag_tck` pulse while `jtag_trst_n` is low and one `spi_sck` pulse before `rst_n` rises, which made all 48 random-start RTL runs pass in a copy.
- Chip on the hard macro, views: the top reads the hand-off's views merged into one a corner, with three crossing arcs, a 20 ps guard and a 10% early derate on the macro added, because the flat run found the hand-off's views optimistic there. A host that bounds a crossing with `-ignore_clock_latency` must do the same (integration notes). The whole chip's DRC and LVS judge the macro as a black box, passed by its own sign-off on the same GDS. The check that each pin cell stands within reach of its pin was not written (design review R54); the top's timing and its pin-load check cover the effect.
- Chip on the hard macro, grid: 64 of the ring generator's 127 pad joins on the east and west sides were taken out where they met a strap of the other net, so that every strap reaches its ring; those pads feed the ring through the pads' rail and the remaining joins.
- Hard macro, mutants: the macro's draw differs from the chip's, because its names lack the `u_core.` prefix, and it catches 26 of 30 and 18 of 20, which the sign-off passes, against the chip's 28 and 19. Five of the six survivors (9, 12, 23, 98 and 100) are proved to change no pin of the macro from reset in any mode (`make proof_mutants`, [proofs/README.rst](proofs/README.rst)). Mutant 6 (`tone_mapper.sv:350`) is proved equal only up to the first underrun, which the interface specification rules out, so it stays a survivor. The proofs of 12 and 23 hold for SRAMs whose output changes only with a read, as in the kit's model.
- Hard macro, views: the early and late views are checked one-sided, with a 2 ps guard band and 0.5 ps of rounding; the pessimism bound of 65 ps was derived on an earlier layout and is loose for the present one (at most 9.6 ps seen in run r025). Behind a driver much stronger than the constraints' `sg13g2_buf_2`, a late view's setup at a port with a long net could still read optimistic (7 ps at `dsp_strobe` on an earlier layout whose DSP pins stood far from their logic, with an ideal driver); the present floorplan puts the DSP pins beside their logic. The hand-off SDCs need `olr_core_corner` set before they are read, because the sign-off takes another reference register at each corner for `clk` and `jtag_tck`. No host SDC in port terms alone was written (design review, R49).
- Hard macro, TopMetal2: the host's straps and fill were timed with the flow's extraction, which gave 3.0% more capacitance than the sign-off's in run r025 (270.57 against 262.61 pF at the typical corner), and the kit's cell libraries; the sign-off's own extraction holds no TopMetal2. The fill is drawn grounded, the conservative case for setup; the extractor reduces fill without a net to ground as floating.
- Hard macro, spare flops: the `spi_sck` spares are rising edge registers; a fix that makes one a falling edge register must extend the `spi_cs_n` release multicycle and its proof to it and keep it off a chain's last place before a lockup latch (design review, R47).
- Hard macro, own checks: the faulty descriptions of the chip's two simulations are not repeated on the macro. The corridor check judges wires and patches on TopMetal1, not vias. The spare check does not judge the scan input of a spare flop on a scan clock, nor that a spare flop's output stays open.
- Revision 2's own sign-off judges the new rules only through the pins. The cycle-exact checks of the swap-taken flag and of CLEAR meeting a set, a rejection or a passed check reach inside the design, so they run in `make rev2_controller_checks` and in CI, not in the sign-off's bench runs. The CLEAR sweeps over the end of a check run with no table active only ([doc/verification.rst](doc/verification.rst)).
- The spare count exceeds the 1.5% guide: every cluster keeps all twelve kinds, because a fix can only use what lies within its reach (plan, Spare cells). The SPI shift register and the TAP have no spare register in their own clock domains (design review R25).
- The clock gates of release 1.1 are proved against release 1.0 for the controller and the interleaver (`make equiv_gating`). The proof of the MBIST control was undecided, and the memory wrappers differ from release 1.0 at the macro pins while idle by design, so both rest on the bench's MBIST runs and the final-netlist MBIST simulation. The locked bench sends no functional traffic after MBIST without a core reset ([doc/verification.rst](doc/verification.rst), design review R19 and R20).
- The limits' cell count of 36,000 is twice the 17,700 of the first synthesis, a ceiling rather than a size; the design is at the planned size. Nothing was padded or cut to move the count.
- The hand-off timing models cover mode `func` only, drop the output multicycles and the crossing bounds, and carry no parasitics on the port nets; the plan's Hand-off section states what they miss.

## RTL freeze

The RTL was frozen at commit 713f37b. Commit 38cc603 changed `rtl/jtag_tap.sv` and `rtl/mbist_ctrl.sv`, because the bench run `+test=mbist_abort` failed on two rules of the specification (start and abort together did abort a running test, and `jtag_trst_n` in the first cycle of a start left the last test's fail bits).

Release 1.1 changed `rtl/sram_*.sv`, `rtl/mbist_ctrl.sv`, `rtl/ra_ctrl.sv`, `rtl/interleaver.sv` and `rtl/olr_core.sv` (commit eeadc7b) to put clock gates in front of idle register groups, because full-load power had to fall by a fifth. The bench was locked at its release 1.0 state and was not changed. Release 1.2 changed `rtl/jtag_tap.sv` and added `rtl/revision_bits.sv` (commit 1a95edb), because the IDCODE version had to be settable by a change in the metal layers alone.

Revision 2's RTL and bench are `rtl/` and `tb/` patched by `eco/rtl.patch` and `eco/tb.patch` in `build/eco/src`, laid out by the chip's own stages (`rev2.mk`). The patch carries revision 2's changes (the swap-taken flag, CLEAR of REJECT, version 2) and four mends: the DSP port's first-boundary qualifier in `dsp_if.sv`, the ordered self-test status in `mbist_ctrl.sv` and `jtag_tap.sv` (the pass bits formed on the `jtag_tck` side), and address, data and mask registers without reset in the three memory wrappers. `rtl/` and `tb/` hold revision 1's sources as release 1.2 has them, which `make` lays out as the base.

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file, listed in `rtl/files.f`; top `olr_chip` (pad ring) around `olr_core`.
- `tb/`: the self-checking top-level testbench and the SRAM models that plant faults; `model/`: the Python reference model and the generator of `tests/cases/vectors/`.
- `constraints/`: one SDC per mode (`func`, `shift`, `capture`, `mbist`, `jtag`) and `flow.sdc` for the layout.
- `eco/`: revision 2's RTL and bench patches, its controller-check runs and the `jtag_tdo` attempts (`eco/tdo_attempts`); `rev2.mk` and `eco.mk`: revision 2's sources and layout. `eco/rev2_metal.mk`, `flow/rev2_*.tcl` and the release digests in `eco/`: release 1.3's metal change and the equality checks, outside the build.
- `flow/hier/`, `constraints/olr_chip_hier/` and `hier*.mk`: the chip on the hard macro's layout stages and settings, its constraints by mode, and its make targets.
- `flow/macro/`, `constraints/olr_core/`, `macro*.mk` and `proofs/`: the hard macro's floorplan, grid and pin placement with its settings (read after the chip's), its constraints by mode, its make targets, and the proof behind its reset-release exceptions.
- `flow/`: one Tcl script per layout stage, the spare cells, the shift setup repair, the ECO of routed loads and timing and the TDO stage among them; `flow/settings.tcl` holds the sizes and margins.
- `scripts/` and `sim/`: the project's own checks, final-netlist simulations, sizing, fill, GDS merge and hand-off; `signoff/`: the sign-off configuration, the locked limits and the pending list.
- `doc/`: the interface specification, the plan, the microarchitecture, the design review, the verification notes and the integration notes.
- `tools/`: everything that names the synthesis, layout, simulation and equivalence tools, with their versions ([tools/README.rst](tools/README.rst)).

## Use

The project needs the `signoff` command, the four tools named in `tools/README.rst`, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with `$FLOW_HOME` pointing at OpenROAD-flow-scripts for the LEF views that the sign-off reads. Make `build/` a link to a folder outside the checkout.

- Test command: `make test` (run by `.ci/run`): model and check tests, the bench, mutants and coverage through `signoff`, synthesis and the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, the early sign-off of the placed design, and for revision 2 the patched sources with the sign-off's lock, design and bench checks, the bench runs with their controller checks (the status crossing for 2 to 5 engines, a reset during table writes), and eight planted faults that the bench must catch; for the hard macro the sign-off's lock and design checks, its synthesis and flow through placement, the reset-release proof and the proofs of its surviving mutants with their fault cases, and the small cases of its new checks (the TopMetal1 corridor, the spare flops of other clocks, the SDC text rules); for the chip on the hard macro the sign-off's lock and design checks, its floorplan and placement with the floorplan check on an abstract of the placed macro, its early sign-off, and the small cases of its own checks.
- `make place`: synthesis through detailed placement; `make layout`: through the routed, filled and sealed GDS.
- `make signoff`: the chip's part and the macro's (`make macro_signoff`, logged to `build/macro_signoff.log`) side by side, then the chip on the hard macro (`make chip_hier_signoff`, logged to `build/chip_hier_signoff.log`), ending with the three verdict lines. The chip's part (`make signoff_chip`) lays revision 2 out from the patched sources (`make rev2_layout`), runs its own checks (`make rev2_own_checks`) and their fault cases, the stricter antenna deck on its GDS, the whole `signoff run signoff/olr_chip_rev2.toml` with the kit's extra DRC rules, the second workload's power and the hand-off views of revision 2 in `build/rev2/handoff` (`make rev2_handoff`). Leave the checkout alone while it runs: a newer file date makes a later step rebuild the layout, and the manifest then refuses views of a layout that the sign-off did not judge.
- `make signoff_base`: the sign-off of the base, the layout of revision 1's sources: its layout, own checks, the proofs against release 1.0 and 1.1 (which need the repository's history), `signoff run signoff/olr_chip.toml`, both powers and its hand-off views in `build/handoff`.
- `make chip_hier_signoff`: the chip on the hard macro alone, after the macro's sign-off: the merged views (`make hier_views`), the top's layout (`make hier_layout`), the whole `signoff run signoff/olr_chip_hier.toml`, the own checks (floorplan, TopMetal2, drop sum, flat timing with its table, clock and hold-buffer checks, pin loads, final-netlist simulations, the stricter antenna deck) and their fault cases, recorded in `build/hier/checks/summary.rpt`, and the hand-off in `build/hier/handoff` (`make hier_handoff`).
- `make macro_signoff`: the hard macro alone: its synthesis, layout, GDS and feed points, its own checks beside the whole `signoff run signoff/olr_core.toml`, the own checks' fault cases, the functional workload's power, the drop with the host's straps half a pitch away (`make macro_ir_shifted`), the timing with the host's TopMetal2 over the macro (`make check_macro_host_metal`), the proofs of the surviving mutants (`make proof_mutants`) and the hand-off views and SDCs with their checks and bad cases (`make macro_handoff check_macro_views check_macro_view_faults check_macro_sdc_faults`). `make macro_place` and `make macro_route` stop after placement and routing; `make proof_reset_release` proves the reset releases that the macro's constraints time a period late.
- `make power_breakdown`: the full-load power of the last functional power run by class, unit and register group, and the enable duty of each register group in the same window.
- `make equiv_gating`: the controller and the interleaver proved equal to release 1.0 from reset.
- `make equiv_revision`: the TAP with its metal-programmable version proved equal to release 1.1 from reset.
- `make check_spares`: the spare clusters and version cells of the final layout against the placed one, with version 2 for revision 2; `make check_antenna_strict`: the stricter antenna deck of the sign-off's notes on the GDS (about an hour; `make signoff` runs it on revision 2's GDS beside the other steps).
- `make handoff`: the hand-off views (GDS, netlist, LEF, SPEF and Liberty for each corner, mode SDCs, chain and MBIST descriptions, spare list, manifest), each opened once and compared with the full chip; see the plan's Hand-off section.
