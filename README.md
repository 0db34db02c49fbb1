# Rourkela-OLR

`olr_chip` is a single-line VDSL2 transmit framer with seamless rate adaptation on IHP SG13G2 at 105.984 MHz. Payload bytes from a host port are framed into Reed-Solomon codewords, interleaved and mapped onto 4,096 tones, one 32-bit word per tone to the line DSP. A controller loads shadow tone tables and parameters over SPI and swaps them in at a symbol the DSP selects, without losing a byte. Ten SRAMs sit in a 96-pad ring, with eight scan chains and March C- MBIST through an IEEE 1149.1 TAP.

<img src="runs/images/r003_placed.png" width="320" alt="placed olr_chip">

The chip is **not signed off**. The design has been taken through placement; the clock tree, routing, GDS and the whole sign-off run are open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner 1.08 V 125 C | 9.435 ns | placed worst slack +0.923 ns in `func`, clocks ideal | [r003](runs/r003_placement.rst) |
| line rate, full load | at least 245,760 kb/s | 245,760 kb/s | bench `+test=workload` |
| strobe to first tone word | at most 8 cycles | 6 cycles | bench, every run |
| tone burst | at most 12,288 cycles | 12,288 cycles | bench, every run |
| cells | about 32,000 | 17,716 with pads and macros, MBIST_ENGINES 5 | [r001](runs/r001_first_synthesis.rst) |
| core utilization | 53%, square core | 47.4% (the macro field sets the core) | [r003](runs/r003_placement.rst) |
| scan chains | 8, lengths within one flop | 8 chains of 517 to 518 flops | [r003](runs/r003_placement.rst) |
| clock insertion, skew | 3.5 ns, 0.8 ns | not built yet | |
| hold buffers | under 10% of cell area | not built yet | |
| static drop | 1.6% at the larger workload | not run | |
| DRC, LVS | clean | not run | |

Figures are from commit 072cbc6 for the layout and from the current commit for the bench. The records in [runs/](runs/README.rst) give the reports behind each figure.

## Layout

- `rtl/`: the SystemVerilog RTL, one module per file, listed in `rtl/files.f`; top `olr_chip` (pad ring) around `olr_core`.
- `tb/`: the self-checking top-level testbench; `model/`: the Python reference model and the generator of `tests/cases/vectors/`.
- `constraints/`: one SDC per mode (`func`, `shift`, `capture`, `mbist`, `jtag`) and `flow.sdc` for the layout.
- `flow/`: one Tcl script per layout stage; `flow/settings.tcl` holds the sizes and margins.
- `scripts/`: the project's own checks and sizing; `signoff/`: the sign-off configuration and the locked limits.
- `doc/`: the interface specification, the plan, the microarchitecture and the design review.
- `tools/`: everything that names the synthesis, layout, simulation and equivalence tools, with their versions ([tools/README.rst](tools/README.rst)).

## Use

The project needs the `signoff` command, the four tools named in `tools/README.rst`, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with `$FLOW_HOME` pointing at OpenROAD-flow-scripts. Make `build/` a link to a folder outside the checkout.

- Test command: `make test` (run by `.ci/run`): model and check tests, the bench and mutants through `signoff`, synthesis and the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design.
- `make place`: synthesis through detailed placement, a timing report and a picture.
- `signoff run signoff/olr_chip.toml`: the whole sign-off, once the layout is complete.
