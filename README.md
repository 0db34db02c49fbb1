# Rourkela-OLR

`olr_chip` is a single-line VDSL2 transmit framer with seamless rate adaptation on IHP SG13G2 at 105.984 MHz. Payload bytes from a host port are framed into Reed-Solomon codewords, interleaved and mapped onto 4,096 tones, one 32-bit word per tone to the line DSP. A controller loads shadow tone tables and parameters over SPI and swaps them in at a symbol the DSP selects, without losing a byte. Ten SRAMs sit in a 96-pad ring, with eight scan chains and March C- MBIST through an IEEE 1149.1 TAP.

<img src="runs/images/r004_routed.png" width="320" alt="routed olr_chip">

The chip is **not signed off**. The whole sign-off run on the routed, filled and sealed GDS ends SIGNOFF OPEN: 29 checks pass, DRC and LVS included, and `slack` fails only on the two items in `signoff/pending`, the SPI output budget that the limits apply to `spi_miso` in scan shift (run [r006](runs/r006_signoff_open.rst), diagnosis in [r004](runs/r004_whole_signoff.rst)). That limit asks for more than the statement of work does.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner 1.08 V 125 C | 9.435 ns | setup +0.646 ns in `func`, `capture`, `mbist` and `jtag` | [r004](runs/r004_whole_signoff.rst) |
| shift mode | SPI budget of 40% at 40 ns | −3.847 ns on `spi_miso` alone (pending) | [r004](runs/r004_whole_signoff.rst) |
| hold, slow and fast corners | 0 ns or more | +0.061 ns worst (shift, fast) | [r004](runs/r004_whole_signoff.rst) |
| line rate, full load | at least 245,760 kb/s | 245,760 kb/s | [r004](runs/r004_whole_signoff.rst) |
| strobe to first tone word | at most 8 cycles | 6 cycles | [r004](runs/r004_whole_signoff.rst) |
| tone burst | at most 12,288 cycles | 12,288 cycles | [r004](runs/r004_whole_signoff.rst) |
| clock insertion from the pad | at most 3.5 ns | 1.879 ns slow, 0.890 ns fast | [r004](runs/r004_whole_signoff.rst) |
| clock skew | within 0.8 ns | 0.363 ns slow, 0.184 ns fast | [r004](runs/r004_whole_signoff.rst) |
| hold buffers | under 10% of cell area | 4.86% | [r004](runs/r004_whole_signoff.rst) |
| static drop at the larger workload | 1.6% | 0.21% VDD, 0.19% VSS at 52.8 mW (MBIST) | [r004](runs/r004_whole_signoff.rst) |
| core utilization | 53%, square core | 50.95%; the pad ring sets the core | [r004](runs/r004_whole_signoff.rst) |
| cells | about 32,000 | 17,716 with pads and macros, MBIST_ENGINES 5 | [r001](runs/r001_first_synthesis.rst) |
| scan chains | 8, lengths within one flop | 8 chains of 517 to 518 flops | [r004](runs/r004_whole_signoff.rst) |
| DRC, LVS | clean | clean | [r004](runs/r004_whole_signoff.rst) |

The layout figures come from commit 39ee99f and were rebuilt to the same values from an empty build on commit cbe8de2 (r005); the power figures come from commit 711ab9a and the last whole run from commit fe51c2e (r006). The records in [runs/](runs/README.rst) give the reports behind each figure, and [doc/verification.rst](doc/verification.rst) the bench, mutants and coverage.

The chip is one flat level, so the sign-off's levels check and a flat timing run across a hierarchy do not apply.

## RTL freeze

The RTL is frozen at commit 713f37b, the last change to `rtl/`: the whole sign-off run called for no further RTL change. From here on an RTL change needs a reason from a report, a review or a failing test, and its commit names it.

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file, listed in `rtl/files.f`; top `olr_chip` (pad ring) around `olr_core`.
- `tb/`: the self-checking top-level testbench; `model/`: the Python reference model and the generator of `tests/cases/vectors/`.
- `constraints/`: one SDC per mode (`func`, `shift`, `capture`, `mbist`, `jtag`) and `flow.sdc` for the layout.
- `flow/`: one Tcl script per layout stage; `flow/settings.tcl` holds the sizes and margins.
- `scripts/` and `sim/`: the project's own checks, final-netlist simulations, sizing, fill and GDS merge; `signoff/`: the sign-off configuration, the locked limits and the pending list.
- `doc/`: the interface specification, the plan, the microarchitecture, the design review and the verification notes.
- `tools/`: everything that names the synthesis, layout, simulation and equivalence tools, with their versions ([tools/README.rst](tools/README.rst)).

## Use

The project needs the `signoff` command, the four tools named in `tools/README.rst`, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with `$FLOW_HOME` pointing at OpenROAD-flow-scripts for the LEF views that the sign-off reads. Make `build/` a link to a folder outside the checkout.

- Test command: `make test` (run by `.ci/run`): model and check tests, the bench, mutants and coverage through `signoff`, synthesis and the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design.
- `make place`: synthesis through detailed placement; `make layout`: through the routed, filled and sealed GDS.
- `make signoff`: the layout from a clean build, the own checks, the whole `signoff run`, the second workload's power and the hand-off views (about 30 minutes).
- `make handoff`: the hand-off views in `build/handoff` (GDS, netlist, LEF, SPEF and Liberty for each corner, mode SDCs, chain and MBIST descriptions, manifest), each opened once and compared with the full chip; see the plan's Hand-off section.
