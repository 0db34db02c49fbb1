# Rourkela-OLR

`olr_chip` is a single-line VDSL2 transmit framer with seamless rate adaptation on IHP SG13G2 at 105.984 MHz. Payload bytes from a host port are framed into Reed-Solomon codewords, interleaved and mapped onto 4,096 tones, one 32-bit word per tone to the line DSP. A controller loads shadow tone tables and parameters over SPI and swaps them in at a symbol the DSP selects, without losing a byte. Ten SRAMs sit in a 96-pad ring, with eight scan chains and March C- MBIST through an IEEE 1149.1 TAP.

<img src="runs/images/r017_routed.png" width="320" alt="routed olr_chip, release 1.2">

**Release 1.2 is commit 2459669.** It adds spare cells and a metal-programmable IDCODE version so that a logic fix can be made in the metal layers alone, and runs the kit's whole DRC deck, extra rules included, with every target of release 1.1 held. `make signoff` on a clean checkout of that commit, beside the locked files, ended **SIGNOFF PASS** with the lock checked (run [r017](runs/r017_release.rst), 72 min): `SIGNOFF PASS olr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Every own check and fault case passed, the proofs against release 1.0 and 1.1 passed, both power runs passed, and the hand-off views were built with a manifest that names the commit and the run. `signoff/pending` is empty. Later commits change only documents and run records. A run with the sign-off's release bars (`--release`) leaves the extra rules out above 10,000 cells, so the plain run above is the one that covers them, and no `--release` run was made.

- **Spare cells:** 48 clusters, each with one scan flop on `clk` and one each of `inv`, `nand2`, `nor2`, `a21oi`, `o21ai`, `mux2`, `xnor2`, `buf_2`, `buf_8`, `dlygate4sd3` and `antennanp`, and four tie cells of its own: 576 spares with 48 flops, 2.5% of the logic cells and 1.1% of the flops. Every register lies within 150 um of a cluster (145.5 um at most). The spare flops are on the eight chains. `make handoff` writes the spare list, and the plan's Engineering changes section says how a metal-only change uses it.
- **IDCODE version:** bits 31:28 come from four tie cells beside the TAP (within 7 um of its registers). The value is still 0x10D50001, and the TAP is proved equal to release 1.1's.
- **DRC:** the extra rules found 35,917 markers on the release 1.1 GDS, all in the project's fill (GFil.j 35,886, M2Fil.b to TM2Fil.b 31). The fill was corrected at its cause, and the release 1.2 GDS has none. The stricter antenna deck of the sign-off's notes found no marker on either GDS.

**Release 1.1 is the tag `release-1.1`** (commit 96a6b19, runs [r015](runs/r015_release.rst) and [r016](runs/r016_release_bars.rst)), and **release 1.0 the tag `release-1.0`** (commit 682fa18, runs [r011](runs/r011_release.rst) and [r012](runs/r012_release_bars.rst)). Release 1.1 still builds from its own checkout: a clean clone of the tag rebuilt with `make layout` a `final.def` byte-identical to that of r015 and r016 (SHA-256 `30072624…`, checked beside r017 in 5 min 44 s). A clone without the tags gets them with `git tag release-1.1 96a6b19` and `git tag release-1.0 682fa18`.

## Targets and results

All figures come from run r017 on commit 2459669 unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| functional power, full load | at most 31.9 mW (release 1.1, a fifth below release 1.0's 39.87 mW) | 29.33 mW over three full-load symbols | [r017](runs/r017_release.rst) |
| self-test power | no higher than release 1.0's 52.33 mW | 43.68 mW (MBIST, all engines) | [r017](runs/r017_release.rst) |
| setup, slow corner 1.08 V 125 C | 9.435 ns clock, slack 0 or more in every mode | +1.014 ns in `func`, `capture`, `mbist` and `jtag`; +0.935 ns in `shift` | [r017](runs/r017_release.rst) |
| hold, every corner | 0 ns or more | +0.105 ns worst (fast corner) | [r017](runs/r017_release.rst) |
| port budgets at the pins | limits of the specification, by mode | met in all five modes, `spi_miso` in shift included | [r017](runs/r017_release.rst) |
| line rate, full load | at least 245,760 kb/s | 245,760 kb/s | [r017](runs/r017_release.rst) |
| strobe to first tone word | at most 8 cycles | 6 cycles | [r017](runs/r017_release.rst) |
| tone burst | at most 12,288 cycles | 12,288 cycles | [r017](runs/r017_release.rst) |
| clock insertion from the pad | at most 3.5 ns | 2.301 ns slow, 0.997 ns fast | [r017](runs/r017_release.rst) |
| clock skew | within 0.8 ns | 0.542 ns slow, 0.225 ns fast | [r017](runs/r017_release.rst) |
| hold buffers | under 10% of cell area | 4.39% | [r017](runs/r017_release.rst) |
| static drop at the larger workload | 1.6% | 0.17% of VDD at 43.7 mW (MBIST) | [r017](runs/r017_release.rst) |
| die area | at most 8,135,000 um2 | 8,084,061 um2 (2,840.16 x 2,846.34 um) | [r017](runs/r017_release.rst) |
| core utilization | 53%, square core, 52.5% to 53.5%, spares counted | 53.26% routed, 52.56% placed, core 2,080 x 2,083 um | [r017](runs/r017_release.rst) |
| spare cells | about 1.5% of the logic cells and 1% of the flops, a cluster within a stated distance of every register | 576 spares in 48 clusters (2.5% of 22,806 logic cells), 48 flops (1.1%), 145.5 um at most (150 um stated) | [r017](runs/r017_release.rst) |
| IDCODE version | four tie cells beside the TAP, value 0x10D50001 | 4 cells within 7 um of the TAP's registers; proved equal to release 1.1 | [r017](runs/r017_release.rst) |
| fill density | every rule with a point of margin | 1.71 points at least (Metal1, global) | [r017](runs/r017_release.rst) |
| cells | about 36,000 | 17,949 after synthesis, 24,109 placed, MBIST_ENGINES 5 | [r017](runs/r017_release.rst) |
| scan chains | 8, lengths within one flop | 8 chains of 526 to 527 flops, spare flops included | [r017](runs/r017_release.rst) |
| DRC with the extra rules | no marker | 0 markers (863 rules; 1,446 Pad.fR markers where the kit's bond pad meets its I/O cell, not counted by the sign-off) | [r017](runs/r017_release.rst) |
| LVS, antenna | clean | 25 of 25; clean, and 0 markers on the stricter antenna deck | [r017](runs/r017_release.rst) |
| bench, mutants, coverage | every run passes, no worse than release 1.1 | 11 runs pass; 28 of 30 mutants, 19 of 20 in control logic; lines 99.09%, branches 98.75% | [r017](runs/r017_release.rst) |

The sign-off's own `utilisation_pct` (53.26%) now equals the check over the whole core. The records in [runs/](runs/README.rst) give the reports behind each figure. [doc/verification.rst](doc/verification.rst) covers the bench, mutants and coverage, and [doc/integration.rst](doc/integration.rst) is for the chip and board teams.

The chip is one flat level, so the sign-off's levels check and a flat timing run across a hierarchy do not apply.

## Open items

- Nothing fails and nothing is pending. The clock skew from the pad grew by 14 ps at the slow corner against release 1.1 and hold lost 3 ps; the spare flops lie inside the other sinks' arrivals and set neither end (r017).
- The spare count exceeds the 1.5% guide: every cluster keeps all twelve kinds, because a fix can only use what lies within its reach (plan, Spare cells). The SPI shift register and the TAP have no spare register in their own clock domains (design review R25).
- The clock gates of release 1.1 are proved against release 1.0 for the controller and the interleaver (`make equiv_gating`). The proof of the MBIST control was undecided, and the memory wrappers differ from release 1.0 at the macro pins while idle by design, so both rest on the bench's MBIST runs and the final-netlist MBIST simulation. The locked bench sends no functional traffic after MBIST without a core reset ([doc/verification.rst](doc/verification.rst), design review R19 and R20).
- The design holds about half of the planned cells, and the 36,000 estimate of the limits is twice the first count. Nothing was padded or cut to move the count.
- The hand-off timing models cover mode `func` only, drop the output multicycles and the crossing bounds, and carry no parasitics on the port nets; the plan's Hand-off section states what they miss.

## RTL freeze

The RTL was frozen at commit 713f37b. Commit 38cc603 changed `rtl/jtag_tap.sv` and `rtl/mbist_ctrl.sv`, because the bench run `+test=mbist_abort` failed on two rules of the specification (start and abort together did abort a running test, and `jtag_trst_n` in the first cycle of a start left the last test's fail bits).

Release 1.1 changed `rtl/sram_*.sv`, `rtl/mbist_ctrl.sv`, `rtl/ra_ctrl.sv`, `rtl/interleaver.sv` and `rtl/olr_core.sv` (commit eeadc7b) to put clock gates in front of idle register groups, because full-load power had to fall by a fifth. The bench was locked at its release 1.0 state and was not changed. Release 1.2 changed `rtl/jtag_tap.sv` and added `rtl/revision_bits.sv` (commit 1a95edb), because the IDCODE version had to be settable by a change in the metal layers alone.

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file, listed in `rtl/files.f`; top `olr_chip` (pad ring) around `olr_core`.
- `tb/`: the self-checking top-level testbench and the SRAM models that plant faults; `model/`: the Python reference model and the generator of `tests/cases/vectors/`.
- `constraints/`: one SDC per mode (`func`, `shift`, `capture`, `mbist`, `jtag`) and `flow.sdc` for the layout.
- `flow/`: one Tcl script per layout stage, the spare cells, the shift setup repair and the ECO of routed loads and timing among them; `flow/settings.tcl` holds the sizes and margins.
- `scripts/` and `sim/`: the project's own checks, final-netlist simulations, sizing, fill, GDS merge and hand-off; `signoff/`: the sign-off configuration, the locked limits and the pending list.
- `doc/`: the interface specification, the plan, the microarchitecture, the design review, the verification notes and the integration notes.
- `tools/`: everything that names the synthesis, layout, simulation and equivalence tools, with their versions ([tools/README.rst](tools/README.rst)).

## Use

The project needs the `signoff` command, the four tools named in `tools/README.rst`, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with `$FLOW_HOME` pointing at OpenROAD-flow-scripts for the LEF views that the sign-off reads. Make `build/` a link to a folder outside the checkout.

- Test command: `make test` (run by `.ci/run`): model and check tests, the bench, mutants and coverage through `signoff`, synthesis and the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design.
- `make place`: synthesis through detailed placement; `make layout`: through the routed, filled and sealed GDS.
- `make signoff`: the layout, the own checks (the proofs of the gated units against release 1.0 and of the TAP against release 1.1 among them, which need the repository's history), the whole `signoff run` with the kit's extra DRC rules, the second workload's power and the hand-off views in `build/handoff` (about 72 minutes on 15 cores). Leave the checkout alone while it runs: a newer file date makes the hand-off step rebuild the layout, and its manifest then refuses views of a layout that the sign-off did not judge.
- `make power_breakdown`: the full-load power of the last functional power run by class, unit and register group, and the enable duty of each register group in the same window.
- `make equiv_gating`: the controller and the interleaver proved equal to release 1.0 from reset.
- `make equiv_revision`: the TAP with its metal-programmable version proved equal to release 1.1 from reset.
- `make check_spares`: the spare clusters and version cells of the final layout against the placed one; `make check_antenna_strict`: the stricter antenna deck of the sign-off's notes on the GDS (about an hour, not part of `make signoff`).
- `make handoff`: the hand-off views (GDS, netlist, LEF, SPEF and Liberty for each corner, mode SDCs, chain and MBIST descriptions, spare list, manifest), each opened once and compared with the full chip; see the plan's Hand-off section.
