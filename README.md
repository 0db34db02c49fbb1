# Rourkela-OLR

`olr_chip` is a single-line VDSL2 transmit framer with seamless rate adaptation on IHP SG13G2 at 105.984 MHz. Payload bytes from a host port are framed into Reed-Solomon codewords, interleaved and mapped onto 4,096 tones, one 32-bit word per tone to the line DSP. A controller loads shadow tone tables and parameters over SPI and swaps them in at a symbol the DSP selects, without losing a byte. Ten SRAMs sit in a 96-pad ring, with eight scan chains and March C- MBIST through an IEEE 1149.1 TAP.

<img src="runs/images/r015_routed.png" width="320" alt="routed olr_chip, release 1.1">

**Release 1.1 is commit 96a6b19.** It cuts the full-load functional power from 39.87 mW to 29.09 mW (−27%) with 38 clock gates in front of the register groups that hold for most of the workload, and keeps every target of release 1.0. `make signoff` on a clean checkout of that commit, beside the locked files, ended **SIGNOFF PASS** with the lock checked (run [r015](runs/r015_release.rst)): `SIGNOFF PASS olr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Every own check passed, both power runs passed, the hand-off views were built with a manifest that names the commit and the run, and `signoff/pending` is empty. The same run with the sign-off's release bars (`SIGNOFF_FLAGS=--release`, run [r016](runs/r016_release_bars.rst), on commit e2d1469, which adds only documents and run records) ended SIGNOFF PASS on a byte-identical database, and its manifest says `release True`; its hand-off is the one to hand over. Later commits change only documents and run records. The breakdown that set the fixes is [r013](runs/r013_power_breakdown.rst), and the steps from 39.87 mW are [r014](runs/r014_clock_gating.rst).

**Release 1.0 is the tag `release-1.0`** (commit 682fa18, runs [r011](runs/r011_release.rst) and [r012](runs/r012_release_bars.rst)). It still builds from its own checkout: a clean clone of the tag rebuilt with `make layout` a `final.def` byte-identical to that of r011 and r012 (SHA-256 `f79dd280…`, r015). A clone without the tag gets it with `git tag release-1.0 682fa18`.

## Targets and results

All figures come from run r015 on commit 96a6b19 unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| functional power, full load | at most 31.9 mW (release 1.1, a fifth below release 1.0's 39.87 mW) | 29.09 mW over three full-load symbols | [r015](runs/r015_release.rst) |
| self-test power | no higher than release 1.0's 52.33 mW | 43.42 mW (MBIST, all engines) | [r015](runs/r015_release.rst) |
| setup, slow corner 1.08 V 125 C | 9.435 ns clock, slack 0 or more in every mode | +0.899 ns in `func`, `capture`, `mbist` and `jtag` (output `host_slot`; +0.962 ns inside the core); +0.485 ns in `shift` | [r015](runs/r015_release.rst) |
| hold, every corner | 0 ns or more | +0.108 ns worst (fast corner) | [r015](runs/r015_release.rst) |
| port budgets at the pins | limits of the specification, by mode | met in all five modes, `spi_miso` in shift included | [r015](runs/r015_release.rst) |
| line rate, full load | at least 245,760 kb/s | 245,760 kb/s | [r015](runs/r015_release.rst) |
| strobe to first tone word | at most 8 cycles | 6 cycles | [r015](runs/r015_release.rst) |
| tone burst | at most 12,288 cycles | 12,288 cycles | [r015](runs/r015_release.rst) |
| clock insertion from the pad | at most 3.5 ns | 2.180 ns slow, 0.955 ns fast | [r015](runs/r015_release.rst) |
| clock skew | within 0.8 ns | 0.528 ns slow, 0.230 ns fast | [r015](runs/r015_release.rst) |
| hold buffers | under 10% of cell area | 4.70% | [r015](runs/r015_release.rst) |
| static drop at the larger workload | 1.6% | 0.17% of VDD at 43.4 mW (MBIST) | [r015](runs/r015_release.rst) |
| die area | at most 8,135,000 um2 | 8,046,238 um2 (2,834.40 x 2,838.78 um) | [r015](runs/r015_release.rst) |
| core utilization | 53%, square core, 52.5% to 53.5% | 53.4% routed, 52.6% placed, core 2,074 x 2,075 um | [r015](runs/r015_release.rst) |
| fill density | every rule with a point of margin | 1.69 points at least (Metal1, global) | [r015](runs/r015_release.rst) |
| cells | about 36,000 | 17,859 after synthesis, 23,563 placed, MBIST_ENGINES 5 | [r015](runs/r015_release.rst) |
| scan chains | 8, lengths within one flop | 8 chains of 520 to 521 flops | [r015](runs/r015_release.rst) |
| DRC, LVS, antenna | clean | 0 markers (extra rules off above 10,000 cells), 25 of 25, clean | [r015](runs/r015_release.rst) |
| bench, mutants, coverage | every run passes, no worse than release 1.0 | 11 runs pass; 28 of 30 mutants, 19 of 20 in control logic; lines 99.09%, branches 98.75% | [r015](runs/r015_release.rst) |

The sign-off's own `core_area_um2` (3.74 mm2) and `utilisation_pct` (61.4%) count only the rows, and the halos of the north macros cut every row in the top 272 um of the core. The 53% above is over the whole core, as the floorplan sizes it. The records in [runs/](runs/README.rst) give the reports behind each figure. [doc/verification.rst](doc/verification.rst) covers the bench, mutants and coverage, and [doc/integration.rst](doc/integration.rst) is for the chip and board teams.

The chip is one flat level, so the sign-off's levels check and a flat timing run across a hierarchy do not apply.

## Open items

- Nothing fails and nothing is pending. The DRC extra rules and the stricter antenna deck of the kit's notes were not run.
- The clock gates of release 1.1 are proved against release 1.0 for the controller and the interleaver (`make equiv_gating`). The proof of the MBIST control was undecided, and the memory wrappers differ from release 1.0 at the macro pins while idle by design, so both rest on the bench's MBIST runs and the final-netlist MBIST simulation. The locked bench sends no functional traffic after MBIST without a core reset ([doc/verification.rst](doc/verification.rst), design review R19 and R20).
- The design holds about half of the planned cells, and the 36,000 estimate of the limits is twice the first count. Nothing was padded or cut to move the count.
- The hand-off timing models cover mode `func` only, drop the output multicycles and the crossing bounds, and carry no parasitics on the port nets; the plan's Hand-off section states what they miss.

## RTL freeze

The RTL was frozen at commit 713f37b. Commit 38cc603 changed `rtl/jtag_tap.sv` and `rtl/mbist_ctrl.sv`, because the bench run `+test=mbist_abort` failed on two rules of the specification (start and abort together did abort a running test, and `jtag_trst_n` in the first cycle of a start left the last test's fail bits).

Release 1.1 changed `rtl/sram_*.sv`, `rtl/mbist_ctrl.sv`, `rtl/ra_ctrl.sv`, `rtl/interleaver.sv` and `rtl/olr_core.sv` (commit eeadc7b) to put clock gates in front of idle register groups, because full-load power had to fall by a fifth. The bench was locked at its release 1.0 state and was not changed.

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file, listed in `rtl/files.f`; top `olr_chip` (pad ring) around `olr_core`.
- `tb/`: the self-checking top-level testbench and the SRAM models that plant faults; `model/`: the Python reference model and the generator of `tests/cases/vectors/`.
- `constraints/`: one SDC per mode (`func`, `shift`, `capture`, `mbist`, `jtag`) and `flow.sdc` for the layout.
- `flow/`: one Tcl script per layout stage, the shift setup repair and the ECO of routed loads among them; `flow/settings.tcl` holds the sizes and margins.
- `scripts/` and `sim/`: the project's own checks, final-netlist simulations, sizing, fill, GDS merge and hand-off; `signoff/`: the sign-off configuration, the locked limits and the pending list.
- `doc/`: the interface specification, the plan, the microarchitecture, the design review, the verification notes and the integration notes.
- `tools/`: everything that names the synthesis, layout, simulation and equivalence tools, with their versions ([tools/README.rst](tools/README.rst)).

## Use

The project needs the `signoff` command, the four tools named in `tools/README.rst`, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with `$FLOW_HOME` pointing at OpenROAD-flow-scripts for the LEF views that the sign-off reads. Make `build/` a link to a folder outside the checkout.

- Test command: `make test` (run by `.ci/run`): model and check tests, the bench, mutants and coverage through `signoff`, synthesis and the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design.
- `make place`: synthesis through detailed placement; `make layout`: through the routed, filled and sealed GDS.
- `make signoff`: the layout, the own checks (the proof of the gated units against release 1.0 among them, which needs the repository's history), the whole `signoff run`, the second workload's power and the hand-off views in `build/handoff` (about an hour on 15 cores). Leave the checkout alone while it runs: a newer file date makes the hand-off step rebuild the layout, and its manifest then refuses views of a layout that the sign-off did not judge.
- `make power_breakdown`: the full-load power of the last functional power run by class, unit and register group, and the enable duty of each register group in the same window.
- `make equiv_gating`: the controller and the interleaver proved equal to release 1.0 from reset.
- `make handoff`: the hand-off views (GDS, netlist, LEF, SPEF and Liberty for each corner, mode SDCs, chain and MBIST descriptions, manifest), each opened once and compared with the full chip; see the plan's Hand-off section.
