# Rourkela-OLR

`olr_chip` is a single-line VDSL2 transmit framer with seamless rate adaptation on IHP SG13G2 at 105.984 MHz. Payload bytes from a host port are framed into Reed-Solomon codewords, interleaved and mapped onto 4,096 tones, one 32-bit word per tone to the line DSP. A controller loads shadow tone tables and parameters over SPI and swaps them in at a symbol the DSP selects, without losing a byte. Ten SRAMs sit in a 96-pad ring, with eight scan chains and March C- MBIST through an IEEE 1149.1 TAP.

<img src="runs/images/r011_routed.png" width="320" alt="routed olr_chip, release 1.0">

**Release 1.0 is commit 682fa18** (tag `release-1.0`). `make signoff` on a clean checkout of that commit ended **SIGNOFF PASS** (run [r011](runs/r011_release.rst)), and again with the sign-off's release bars (`SIGNOFF_FLAGS=--release`, run [r012](runs/r012_release_bars.rst)) on a byte-identical database. Every own check passed, `signoff/pending` is empty, and the hand-off views were built from the signed-off database with a manifest that names the commit and the run. Later commits change only documents and run records.

## Targets and results

All figures come from run r011 on commit 682fa18 unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C | 9.435 ns clock, slack 0 or more in every mode | +0.295 ns in `func`, `capture`, `mbist` and `jtag`; +0.597 ns in `shift` | [r011](runs/r011_release.rst) |
| hold, every corner | 0 ns or more | +0.065 ns worst (`shift`, fast corner) | [r011](runs/r011_release.rst) |
| port budgets at the pins | limits of the specification, by mode | met in all five modes, `spi_miso` in shift included | [r011](runs/r011_release.rst) |
| line rate, full load | at least 245,760 kb/s | 245,760 kb/s | [r011](runs/r011_release.rst) |
| strobe to first tone word | at most 8 cycles | 6 cycles | [r011](runs/r011_release.rst) |
| tone burst | at most 12,288 cycles | 12,288 cycles | [r011](runs/r011_release.rst) |
| clock insertion from the pad | at most 3.5 ns | 1.963 ns slow, 0.874 ns fast | [r011](runs/r011_release.rst) |
| clock skew | within 0.8 ns | 0.332 ns slow, 0.141 ns fast | [r011](runs/r011_release.rst) |
| hold buffers | under 10% of cell area | 5.57% | [r011](runs/r011_release.rst) |
| static drop at the larger workload | 1.6% | 0.20% of VDD at 52.3 mW (MBIST) | [r011](runs/r011_release.rst) |
| functional power | none | 39.9 mW over three full-load symbols | [r011](runs/r011_release.rst) |
| die area | at most 8,135,000 um2 | 8,032,802 um2 (2,833.44 x 2,835.00 um) | [r011](runs/r011_release.rst) |
| core utilization | 53%, square core, 52.5% to 53.5% | 53.4% routed, 52.6% placed, core 2,073 x 2,071 um | [r011](runs/r011_release.rst), [r007](runs/r007_outline.rst) |
| fill density | every rule with a point of margin | 1.57 points at least (Metal1, global) | [r011](runs/r011_release.rst) |
| cells | about 36,000 | 17,683 after synthesis, 23,261 placed, MBIST_ENGINES 5 | [r011](runs/r011_release.rst) |
| scan chains | 8, lengths within one flop | 8 chains of 517 to 518 flops | [r011](runs/r011_release.rst) |
| DRC, LVS, antenna | clean | 0 markers (extra rules off above 10,000 cells), 25 of 25, clean | [r011](runs/r011_release.rst) |
| bench, mutants, coverage | every run passes | 11 runs pass; 28 of 30 mutants; lines 99.1%, branches 98.7% | [r011](runs/r011_release.rst) |

The sign-off's own `core_area_um2` (3.72 mm2) and `utilisation_pct` (61.6%) count only the rows, and the halos of the north macros cut every row in the top 276 um of the core. The 53% above is over the whole core, as the floorplan sizes it. The records in [runs/](runs/README.rst) give the reports behind each figure. [doc/verification.rst](doc/verification.rst) covers the bench, mutants and coverage, and [doc/integration.rst](doc/integration.rst) is for the chip and board teams.

The chip is one flat level, so the sign-off's levels check and a flat timing run across a hierarchy do not apply.

## Open items

- Nothing fails and nothing is pending. The DRC extra rules and the stricter antenna deck of the kit's notes were not run.
- The design holds about half of the planned cells, and the 36,000 estimate of the limits is twice the first count. Nothing was padded or cut to move the count.
- The hand-off timing models cover mode `func` only, drop the output multicycles and the crossing bounds, and carry no parasitics on the port nets; the plan's Hand-off section states what they miss.

## RTL freeze

The RTL was frozen at commit 713f37b. Commit 38cc603 changed `rtl/jtag_tap.sv` and `rtl/mbist_ctrl.sv`, because the bench run `+test=mbist_abort` failed on two rules of the specification (start and abort together did abort a running test, and `jtag_trst_n` in the first cycle of a start left the last test's fail bits).

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file, listed in `rtl/files.f`; top `olr_chip` (pad ring) around `olr_core`.
- `tb/`: the self-checking top-level testbench and the SRAM models that plant faults; `model/`: the Python reference model and the generator of `tests/cases/vectors/`.
- `constraints/`: one SDC per mode (`func`, `shift`, `capture`, `mbist`, `jtag`) and `flow.sdc` for the layout.
- `flow/`: one Tcl script per layout stage, the ECO of routed loads among them; `flow/settings.tcl` holds the sizes and margins.
- `scripts/` and `sim/`: the project's own checks, final-netlist simulations, sizing, fill, GDS merge and hand-off; `signoff/`: the sign-off configuration, the locked limits and the pending list.
- `doc/`: the interface specification, the plan, the microarchitecture, the design review, the verification notes and the integration notes.
- `tools/`: everything that names the synthesis, layout, simulation and equivalence tools, with their versions ([tools/README.rst](tools/README.rst)).

## Use

The project needs the `signoff` command, the four tools named in `tools/README.rst`, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with `$FLOW_HOME` pointing at OpenROAD-flow-scripts for the LEF views that the sign-off reads. Make `build/` a link to a folder outside the checkout.

- Test command: `make test` (run by `.ci/run`): model and check tests, the bench, mutants and coverage through `signoff`, synthesis and the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design.
- `make place`: synthesis through detailed placement; `make layout`: through the routed, filled and sealed GDS.
- `make signoff`: the layout, the own checks, the whole `signoff run`, the second workload's power and the hand-off views in `build/handoff` (about an hour on 15 cores). Leave the checkout alone while it runs: a newer file date makes the hand-off step rebuild the layout, and its manifest then refuses views of a layout that the sign-off did not judge.
- `make handoff`: the hand-off views (GDS, netlist, LEF, SPEF and Liberty for each corner, mode SDCs, chain and MBIST descriptions, manifest), each opened once and compared with the full chip; see the plan's Hand-off section.
