# Rourkela-OLR

`olr_chip` is a single-line VDSL2 transmit framer with seamless rate adaptation on IHP SG13G2 at 105.984 MHz. Payload bytes from a host port are framed into Reed-Solomon codewords, interleaved and mapped onto 4,096 tones, one 32-bit word per tone to the line DSP. A controller loads shadow tone tables and parameters over SPI and swaps them in at a symbol the DSP selects, without losing a byte. Ten SRAMs sit in a 96-pad ring, with eight scan chains and March C- MBIST through an IEEE 1149.1 TAP.

<img src="runs/images/r025_rev2_routed.png" width="320" alt="routed olr_chip revision 2, run r025">

**Revision 2 of the chip, the hard macro and the chip on the macro are laid out anew on main, and none of them is signed off.** Revision 2's sources carry four mends: DSP inputs sampled at the first boundary after reset are ignored, MBIST_STATUS changes one group at a time so that a capture is never torn, a core reset can no longer make a memory write a stray word, and `jtag_tdo` is timed to the tester's rising edge. All three dies were laid out again from those sources and signed off in run [r025](runs/r025_mends.rst):

    SIGNOFF OPEN olr_chip_rev2 (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN olr_core (not signed off): 30 passed; open: slack; not applicable: frozen, levels, faults
    SIGNOFF OPEN olr_chip_hier (not signed off): 29 passed; open: slack, levels; not applicable: frozen, rebuilt, faults

Each is open on one item alone, listed in `signoff/pending`: **`jtag_tdo` misses its budget at the slow corner on every die.** The tester samples it on the rising edge and keeps 40% of the TCK period, which leaves the chip 4.7 ns after the falling edge at 20 MHz, and the kit's pads with the board's driver take 5.35 ns of that alone. Revision 2 misses by 1.532 ns, the macro by 2.031 ns (its limits leave it no share of the half period) and the chip on the macro by 3.456 ns. A tester that samples on the rising edge works at the slow corner up to 15.3 MHz TCK on revision 2 and 11.8 MHz on the chip on the macro (interface specification, TAP and memory self-test). Every other check of the three sign-offs passes, and so does every own check but one: the macro's host-metal timing check fails on the same `jtag_tdo` end alone (Open items).

| target | revision 2 | hard macro `olr_core` | chip on the macro `olr_chip_hier` |
|---|---|---|---|
| sign-off | OPEN, 29 passed, `jtag_tdo` pending | OPEN, 30 passed, `jtag_tdo` pending | OPEN, 29 passed, `jtag_tdo` pending and the macro's OPEN (levels) |
| `jtag_tdo` slack, slow / typical / fast (ns) | −1.532 / +0.838 / +2.018 | −2.031 / −1.355 / −0.951 | −3.456 / −0.347 / +1.248 |
| worst other slack (ns) | setup +1.159, hold +0.107 | setup +0.965, hold +0.095 (removal) | setup +0.699 (`rst_n`, `shift`), hold +0.162; flat: `jtag_tdo` −3.416, the rest met |
| die | 2,840.16 x 2,846.34 um, 53.35% of the core | 2,112.96 x 2,109.24 um, 53.3% (own script) | 2,895.48 x 2,895.48 um, clearance 9.60 and 11.34 um |
| clock, slow / fast | insertion 2.052 / 0.915 ns, skew 0.474 / 0.235 ns | insertion 2.033 / 1.023 ns from the pin, skew 0.435 / 0.278 ns | insertion 2.517 / 1.117 ns from the pad, skew 0.453 / 0.253 ns, host share 0.491 ns (flat) |
| power, MBIST / functional | 44.05 / 29.57 mW | 38.32 / 12.27 mW | 43.97 mW (MBIST, the macro's own included) |
| hold buffers, drop | 4.68%, 0.169% | 5.30%, 0.072% | 5.34% over both levels, 0.197% top and 0.269% summed |
| decks | DRC 0 with the extra rules, LVS 25 of 25, stricter antenna 0 | DRC 0, LVS 12 of 12, stricter antenna 0 | DRC 0 with the extra rules and the density deck, LVS 23 of 23 (macro a black box), stricter antenna 0 |
| bench, gate level, mutants, coverage | 17 of 17, 24 of 24, 28 of 30 and 19 of 20, 99.10% / 98.76% | 17 of 17, 24 of 24, 26 of 30 and 18 of 20, 99.10% / 98.76% | 17 of 17, 24 of 24, 28 of 30 and 19 of 20, 99.10% / 98.76% |

All figures are from run r025. The sections below give the figures of releases 1.3, 1.5 and 1.6, whose layouts these replace; their tags rebuild them.

**Release 1.6 is commit 3619373, the last release signed off PASS.** It adds a second die of the chip, `olr_chip_hier`, built around the hard macro of release 1.5 inside the same pad ring (below, Chip on the hard macro olr_chip_hier), and keeps the chip of release 1.3 and the macro of release 1.5 as they are. `make signoff` on a clean checkout of that commit, beside the locked files, rebuilt release 1.2, revision 2 and the macro equal to releases 1.2, 1.3 and 1.5 and signed off all three (run [r024](runs/r024_release.rst), 2 h 23 min):

    SIGNOFF PASS olr_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS olr_core: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS olr_chip_hier: 31 passed; not applicable: frozen, rebuilt, faults

`make` exited 0 with the lock checked in all three configurations. Every own check of the three passed and their fault cases failed as they should, and the hand-off views of revision 2, of the macro and of the chip on the macro were built, each with a manifest that names the commit and the run. `signoff/pending` is empty. Later commits change only documents, run records and the generated bond pad table. Release 1.5 was commit 8d0e14c (run [r022](runs/r022_release.rst)): the macro laid out anew with its signal wire off TopMetal1 but above the north pins, spare flops on `spi_sck` and `jtag_tck`, and a hand-off that another team's tools take as it is.

**Release 1.3 is revision 2 of the chip, commit 63950ab.** It changes the function in the metal layers alone, on the release 1.2 base: STATE bit 7 is a sticky swap-taken flag, CLEAR also clears REJECT, and IDCODE reads 0x20D50001 ([doc/interface.rst](doc/interface.rst)). Nine spare cells of release 1.2 are wired in, two revision tie cells swap nets, and no cell is added, removed, sized or moved. `make signoff` on a clean checkout of that commit, beside the locked files, rebuilt release 1.2, found it equal to release 1.2, made the change and ended **SIGNOFF PASS** for revision 2 with the lock checked (run [r018](runs/r018_release.rst), 67 min): `SIGNOFF PASS olr_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults`. Every own check passed on revision 2, the own checks' fault cases failed as they should, both power runs passed, and the hand-off views of revision 2 were built with a manifest that names the commit and the run. `signoff/pending` is empty. Later commits change only documents, run records and the generator of the integration notes' tables (`scripts/integration_tables.py`), which no build step uses.

- **The change:** two spare flops (`swap_seen`, `swap_taken`), one xnor2, two nand2, one aoi21, one inv and two mux2 from clusters 36, 31 and 41, each the spare with the least wire to the nets that it joins; the flag is set from the SWAPS count, so neither the swap select nor the trigger net that fans the swap out over the top metal gains a load ([doc/plan.rst](doc/plan.rst), Revision 2).
- **Routing:** 30 nets rerouted on Metal1 to Metal5, every other net held as it was. Metal1 to Metal5 and Via1 to Via4 changed, and their fill was made again; TopVia1, TopMetal1, TopVia2 and TopMetal2 and every base layer are unchanged, as the sign-off's `[frozen]` check found (base layers, outline, pins, pin order, ports, clock tree and the four top layers, 0 changes).
- **Base:** release 1.2 is commit 2459669 (tag `release-1.2`). Release 1.3's `make signoff` rebuilt it from the locked files and checked it first (`make check_base`, now in `eco/rev2_metal.mk`): `final.def` has SHA-256 `bac84a21…`, and the GDS equals release 1.2 item by item, every layer and datatype with its dates set aside, since the GDS records carry the date of writing. `make signoff_base` is the whole sign-off of the base alone.

**Release 1.3 is the tag `release-1.3`** (commit 63950ab, run [r018](runs/r018_release.rst)), **release 1.2 the tag `release-1.2`** (commit 2459669, run [r017](runs/r017_release.rst)), **release 1.1 the tag `release-1.1`** (commit 96a6b19, runs [r015](runs/r015_release.rst) and [r016](runs/r016_release_bars.rst)), and **release 1.0 the tag `release-1.0`** (commit 682fa18, runs [r011](runs/r011_release.rst) and [r012](runs/r012_release_bars.rst)). A clone without the tags gets them with `git tag release-1.6 3619373`, `git tag release-1.5 8d0e14c`, `git tag release-1.4 e15914c`, `git tag release-1.3 63950ab`, `git tag release-1.2 2459669`, `git tag release-1.1 96a6b19` and `git tag release-1.0 682fa18`.

## Release 1.3: targets and results

The table gives release 1.3's figures: revision 2 as the metal change of release 1.2, from run r018 on commit 63950ab unless the run column says otherwise. The current layout's are at the top.

| target | specification | measured | run |
|---|---|---|---|
| functional power, full load | at most 31.9 mW (release 1.1, a fifth below release 1.0's 39.87 mW) | 29.33 mW over three full-load symbols | [r018](runs/r018_release.rst) |
| self-test power | no higher than release 1.0's 52.33 mW | 43.68 mW (MBIST, all engines) | [r018](runs/r018_release.rst) |
| setup, slow corner 1.08 V 125 C | 9.435 ns clock, slack 0 or more in every mode | +1.014 ns in `func`, `capture`, `mbist` and `jtag`; +0.935 ns in `shift` | [r018](runs/r018_release.rst) |
| hold, every corner | 0 ns or more | +0.105 ns worst (fast corner) | [r018](runs/r018_release.rst) |
| port budgets at the pins | limits of the specification, by mode | met in all five modes, `spi_miso` in shift included | [r018](runs/r018_release.rst) |
| line rate, full load | at least 245,760 kb/s | 245,760 kb/s | [r018](runs/r018_release.rst) |
| strobe to first tone word | at most 8 cycles | 6 cycles | [r018](runs/r018_release.rst) |
| tone burst | at most 12,288 cycles | 12,288 cycles | [r018](runs/r018_release.rst) |
| clock insertion from the pad | at most 3.5 ns | 2.301 ns slow, 0.997 ns fast | [r018](runs/r018_release.rst) |
| clock skew | within 0.8 ns | 0.544 ns slow, 0.226 ns fast (release 1.2: 0.542 and 0.225) | [r018](runs/r018_release.rst) |
| hold buffers | under 10% of cell area | 4.39% | [r018](runs/r018_release.rst) |
| static drop at the larger workload | 1.6% | 0.17% of VDD at 43.7 mW (MBIST) | [r018](runs/r018_release.rst) |
| die area | at most 8,135,000 um2 | 8,084,061 um2 (2,840.16 x 2,846.34 um) | [r018](runs/r018_release.rst) |
| core utilization | 53%, square core, 52.5% to 53.5%, spares counted | 53.26% routed, 52.56% placed, core 2,080 x 2,083 um | [r018](runs/r018_release.rst) |
| spare cells | about 1.5% of the logic cells and 1% of the flops, a cluster within a stated distance of every register | 576 spares in 48 clusters (2.5% of 22,806 logic cells), 48 flops (1.1%), 145.5 um at most (150 um stated) | [r018](runs/r018_release.rst) |
| IDCODE version | four tie cells beside the TAP; 0x10D50001 in revision 1, 0x20D50001 in revision 2 | 0x20D50001 in the final-netlist MBIST simulation; the two cells swapped nets, all four within 7 um of the TAP's registers | [r018](runs/r018_release.rst) |
| fill density | every rule with a point of margin | 1.71 points at least (Metal1, global) | [r018](runs/r018_release.rst) |
| cells | planned 17,700 after synthesis (the limits' 36,000 is twice that, a ceiling) | 17,898 after synthesis of the patched RTL (release 1.2: 17,949), 24,109 placed, MBIST_ENGINES 5 | [r018](runs/r018_release.rst) |
| scan chains | 8, lengths within one flop | 8 chains of 526 to 527 flops, spare flops included | [r018](runs/r018_release.rst) |
| DRC with the extra rules | no marker | 0 markers (863 rules; 1,446 Pad.fR markers where the kit's bond pad meets its I/O cell, not counted by the sign-off) | [r018](runs/r018_release.rst) |
| LVS, antenna | clean | 25 of 25; clean, and 0 markers on the stricter antenna deck | [r018](runs/r018_release.rst) |
| bench, mutants, coverage | every run passes, no worse than release 1.1 | 12 runs pass (11 of release 1.2 and `+test=rev2`); 28 of 30 mutants, 19 of 20 in control logic; lines 99.10%, branches 98.75% | [r018](runs/r018_release.rst) |
| metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0 (sign-off goals); 9 spares used: 2 flops, xnor2, 2 nand2, aoi21, inv, 2 mux2 | [r018](runs/r018_release.rst) |
| frozen layers | base layers, outline, pins, pin order, ports, clock tree, TopVia1 to TopMetal2 as in release 1.2 | 0 changes in each of the 10 items; 30 nets rerouted on Metal1 to Metal5 | [r018](runs/r018_release.rst) |
| base | release 1.2 rebuilt unchanged | `final.def` SHA-256 `bac84a21…`, GDS equal in all 60 items with dates set aside | [r018](runs/r018_release.rst) |

The sign-off's own `utilisation_pct` (53.26%) now equals the check over the whole core. The records in [runs/](runs/README.rst) give the reports behind each figure. [doc/verification.rst](doc/verification.rst) covers the bench, mutants and coverage, and [doc/integration.rst](doc/integration.rst) is for the chip and board teams.

The chip is one flat level, so the sign-off's levels check and a flat timing run across a hierarchy do not apply.

## Release 1.5: hard macro olr_core

<img src="runs/images/r022_macro_routed.png" width="320" alt="routed olr_core, release 1.5 (run r022)">

`olr_core` is revision 2 of the framer core without the pad ring, laid out on Metal1 to TopMetal1 in a square outline of its own, with nothing on TopMetal2, which the host uses for its straps and fill, and with signal wire on TopMetal1 only above the north pins ([doc/plan.rst](doc/plan.rst), Hard macro). Its configuration is `signoff/olr_core.toml`, which includes the locked `signoff/olr_core.limits.toml`. It is tested where it stands, by the revision 2 bench on the chip's RTL with the macro in place of `u_core`. The SoC team's notes are the part Hard macro olr_core of [doc/integration.rst](doc/integration.rst), and the views are made by `make macro_handoff` into `build/macro/handoff`. All figures are from run r022 unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| function | every run of the revision 2 bench with the macro in place of `u_core`, the line-rate, first-tone and burst goals; IDCODE 0x20D50001 | 12 runs pass on the RTL, the synthesized and the final netlist (24 of 24 gate-level items); 245,760 kb/s, 6 cycles, 12,288 cycles; IDCODE 0x20D50001 and all ten SRAMs pass in the final-netlist MBIST simulation; the four-state simulation after reset passes on the final netlist | [r022](runs/r022_release.rst) |
| timing | five modes, three corners, 0 or more | setup +0.763 ns (reset recovery at an SPI register, `shift`, slow), +1.164 ns in the mission modes; hold +0.105 ns (removal from `rst_n` at an SPI register, `shift`, fast), +0.106 ns in the mission modes | [r022](runs/r022_release.rst) |
| TopMetal2 of the host | every mode and corner 0 or more with the host's straps at both offsets and fill at the densest raster | met; the straps and grounded fill move no slack by more than 3.5 ps (own check, flow's extraction) | [r022](runs/r022_release.rst) |
| port budgets | the limits, from the mean clock arrival; no multicycle path at the DSP and host ports | met in all five modes; the only multicycles are the two reset releases inside the macro, proved by `make proof_reset_release`; `jtag_tdo` valid 0.819 ns after the falling edge at the registers (own check) | [r022](runs/r022_release.rst) |
| clock | insertion from `clk` at most 2.5 ns slow; skew within 0.8 ns at every corner; macro clock pins balanced | insertion and skew 1.725 / 0.492 ns slow, 1.185 / 0.363 ns typical, 0.870 / 0.286 ns fast (own check); SRAM clock pins balanced | [r022](runs/r022_release.rst) |
| hold buffers | under 10% of cell area | 4.68% | [r022](runs/r022_release.rst) |
| outline | square core, 52.5% to 53.5% with spares (own script), at most 20 um a side, die at most 4,540,000 um2 | core 2,082.24 x 2,079.00 um, 53.2% (own script); margins 15.36 and 15.12 um; die 2,112.96 x 2,109.24 um, 4,456,740 um2 | [r022](runs/r022_release.rst) |
| pins | by interface on the sides of the chip's pads, no higher than Metal5, placed where their logic sits | 19 east (the DSP pins beside the tone channel, `clk`) and 18 north (DSP), 11 west (host), 12 south (SPI, JTAG, reset, test) on Metal3 and Metal4, after a first placement; none within 40 um of an SRAM at the core's edge; no signal wire in the margin but the pins' entries | [r022](runs/r022_release.rst) |
| routing | Metal1 to TopMetal1, nothing on TopMetal2; signal wire on TopMetal1 only where the floorplan needs it | 0 router violations; 0 shapes on TopVia2 and TopMetal2 in the GDS (own check); clock nets on Metal1 to Metal5; signal wire on TopMetal1 5.7 mm on 16 nets, all in the corridor above the north pins (own check; 90.2 mm on 265 nets in r020) | [r022](runs/r022_release.rst) |
| grid and drop | Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 stripes as supply pins; drop at most 0.8% at the larger workload, fed only at the host's strap crossings | 0.039% (0.462 mV, VDD) at the MBIST workload, fed at 612 VDD and 595 VSS crossings of 10 um straps at a 120 um pitch; 0.039% with the host's straps half a pitch away (578 VDD and 630 VSS crossings) | [r022](runs/r022_release.rst) |
| power, both workloads | reported | MBIST 38.24 mW, functional 12.17 mW | [r022](runs/r022_release.rst) |
| test | 8 chains within one flop on the chip's port pins, lockup latches, spares, revision tie cells, descriptions at the pins, MBIST and shift simulations on the final netlist in the chip's RTL | 8 chains of 527 to 528 flops; 616 spares in 51 clusters and 4 spare flops on `spi_sck` and `jtag_tck`, version field 2; both simulations pass | [r022](runs/r022_release.rst) |
| decks | DRC with the extra rules, LVS, antenna and the stricter antenna deck; no seal ring; fill on Metal1 to TopMetal1, Activ and GatPoly; the filled layers held to the kit's density rules with a point of margin (own check) | DRC 0 markers with the extra rules (862 rules; density not run, as specified); LVS 12 of 12; antenna pass; stricter antenna deck 0 markers; fill density margin 1.64 points at least (Metal3) | [r022](runs/r022_release.rst) |
| verification | mutants and coverage no worse than the chip's | mutants 26 of 30 and 18 of 20 (the chip's 28 and 19, see Open items), five of the six survivors proved to change no pin (`make proof_mutants`); lines 99.10%, branches 98.75%, as the chip's | [r022](runs/r022_release.rst) |
| views | GDS, LEF, early and late Liberty for each mode and corner, netlist, SPEF, self-contained SDC, chain and MBIST descriptions, spare list, reports, manifest; the LEF, each Liberty view and each SDC checked | all made, with a manifest naming the commit and the run; LEF check pass; 30 Liberty views never optimistic, every figure 1.2 to 11.9 ps pessimistic (1,722 figures); SDCs read alone by the timer equal the sign-off's slacks within 0.00 ps; each check's bad cases fail | [r022](runs/r022_release.rst) |

The sign-off measures the core by the extent of the placement rows, which stop below the north row of SRAMs and its 40 um channel, so its `core_area_um2` (2,082 x 1,803 um) and `utilisation_pct` (61.4%) are not those of the square core that the target names; the own script measures that core. [runs/r019](runs/r019_macro_layouts.rst) follows the layouts from the first route to the release.

## Release 1.6: chip on the hard macro olr_chip_hier

<img src="runs/images/r023_hier_routed.png" width="320" alt="routed olr_chip_hier, release 1.6 (run r023)">

`olr_chip_hier` is a second die of the chip: the hard macro of release 1.5, unchanged, inside the chip's pad ring, so that one signed-off core serves both the SoC and the chip and a later change to the core is laid out and signed off once ([doc/plan.rst](doc/plan.rst), Chip on the hard macro). The top adds only 81 cells between the pads and the macro's pins: 14 delay cells and 7 drivers on the inputs that change at their clock's edge, 19 buffers on the outputs whose pads lie far from their pins, and 41 antenna diodes. Its configuration is `signoff/olr_chip_hier.toml`, which includes the locked `signoff/olr_chip_hier.limits.toml`, with `u_core` a hardened block read through its hand-off (LEF, GDS, one timing view a corner merged from the macro's ten, and its final netlist in the gate-level runs). The flat chip of release 1.3 stays the product of record.

It costs 3.7% more die than the flat chip (8,383,804 um2 against 8,084,061 um2), because the macro's own 15 um margins and the top's clearance replace the flat core's tighter fit, and a second run of the pad ring's layout and sign-off. It saves the core's own layout, timing closure and sign-off for every later change: a fix to the core is made once in the macro and reaches both products.

| target | specification | measured | run |
|---|---|---|---|
| levels | the macro of release 1.5 unchanged, its whole sign-off PASS in the same run; the top with `u_core` as a hardened block | the macro's `final.def` `6154525b…` and all 45 GDS items equal to release 1.5 (`make check_macro_release`); the macro's sign-off PASS; the top's levels check PASS | [r024](runs/r024_release.rst) |
| function | every run of the revision 2 bench on the RTL and the top's netlists with the macro's final netlist in place; IDCODE 0x20D50001 | 12 runs pass on the RTL and 24 of 24 gate-level items; 245,760 kb/s, 6 cycles, 12,288 cycles; IDCODE 0x20D50001, all ten SRAMs pass in the final-netlist MBIST simulation | [r024](runs/r024_release.rst) |
| pads | the chip's 96 pads in the same order on each side | 27, 27, 20 and 22 pads in the pad lists' order (own check) | [r024](runs/r024_release.rst) |
| outline | the smallest square that the macro and the ring allow, at most 30 um of clearance a side, die at most 8,600,000 um2 | die 2,895.48 x 2,895.48 um, 8,383,804 um2; core 2,132.16 x 2,131.92 um; clearance 9.60 um east and west, 11.34 um north and south | [r024](runs/r024_release.rst) |
| macro place | by query, R0, pins facing their pads | R0, centred to 0.000 um (own check) | [r024](runs/r024_release.rst) |
| grid | the core ring; TopMetal2 straps at one of the macro's two offsets within 5 um, TopVia2 arrays on its stripes; nothing else on TopMetal2 over the macro but fill no denser than its host-metal raster | 35 straps at the first offset, 0.000 um off, each fed from both rings; 1,207 crossings with full arrays; TopMetal2 over the macro 43.9% with the straps against the raster's 61.4% (own checks) | [r024](runs/r024_release.rst) |
| drop | the top's grid at most 0.8% at the larger workload; the two levels' sum at most 1.6% on each rail | top 0.197% (VDD) and 0.162% (VSS) at the MBIST workload (43.88 mW, the macro's 38.24 mW at its pins); with the macro's 0.039% and 0.030% at the same strap offset, 0.235% and 0.193% (own script) | [r024](runs/r024_release.rst) |
| clock | insertion from the `clk` pad at most 3.5 ns, skew within 0.8 ns at every corner, across both levels; the host's share at most 1.0 ns | 2.207 / 0.501 ns slow, 1.433 / 0.347 ns typical, 0.978 / 0.254 ns fast; pad and wiring 0.470 ns at slow; `clk` and `spi_sck` 4 ps apart at the macro's pins in `shift` (own check on the flat run) | [r024](runs/r024_release.rst) |
| hold at the pins | inputs may change at the clock's edge at the pins (DSP and host 2 ns after it) | delay chains of 4, 3, 3, 2, 1 and 1 cells on `spi_mosi`, `spi_cs_n`, `rst_n`, `scan_en`, `jtag_tms`, `jtag_tdi`; flat hold +0.106 ns or more | [r024](runs/r024_release.rst) |
| timing, hierarchical | five modes, three corners, 0 or more, the chip's port budgets at its pins | setup +0.766 ns (`shift`, slow), hold +0.090 ns (`shift`, fast), with one merged view a corner in every mode | [r024](runs/r024_release.rst) |
| timing, flat | both final netlists and both SPEFs, the chip's SDCs, five modes, three corners, 0 or more | setup +1.018 ns, hold +0.106 ns, recovery +1.064 ns (`rst_n`, `capture`, slow), removal +0.232 ns; no port path on which the views are optimistic | [r024](runs/r024_release.rst) |
| macro's pin assumptions | at most 200 fF on each output, `sg13g2_buf_2` or stronger at each input | 117.8 fF at most (`dsp_data[11]`); 7 inputs by `sg13g2_buf_2`, 15 by their pad (own check) | [r024](runs/r024_release.rst) |
| test | the macro's eight chains through the chip's scan pins, descriptions at the chip's pins, MBIST, shift and four-state simulations on the linked final netlists | 8 chains of 527 to 528 flops; all three simulations pass | [r024](runs/r024_release.rst) |
| hold buffers | under 10% of the cell area of both levels | 4.72% (the macro's 1,645 and the top's 14 delay cells) | [r024](runs/r024_release.rst) |
| decks | seal ring and fill; DRC of the whole GDS with the extra rules and the density deck; LVS; antenna and the stricter antenna deck | seal ring and fill on every layer; DRC with the extra rules and the density deck: no marker counted (the macro is judged inside by its own run, and the 1,446 recommended-rule markers where a bond pad meets its I/O cell lie inside the kit's cells, as on the flat chip); LVS 23 of 23 with the macro as a black box that its own LVS passed; antenna pass; stricter antenna deck 0 markers | [r024](runs/r024_release.rst) |
| verification | mutants and coverage no worse than the chip's | mutants 28 of 30 and 19 of 20, lines 99.10%, branches 98.75%, as the chip's | [r024](runs/r024_release.rst) |

The sign-off reads a macro's Liberty by corner, before any mode's SDC, so the top reads one view a corner in every mode: `build/hier/views/olr_core_CORNER.lib`, merged from the hand-off's five modes (setup and recovery from the late views, hold and removal from the early, the largest of each), with the latest insertion of the capture clock added to the three arcs that the top bounds as crossings, 20 ps on every check and delay, and a 10% early derate on the macro in the top's SDC. Those three mends of the hand-off came from the flat run, which found the views 2.2 ns optimistic on the crossings and up to 70 ps on output hold before them; the gate-level runs take the macro's final netlist, because its RTL fails the locked bench's random starts (Open items). [runs/r023](runs/r023_hier_layouts.rst) follows the four layouts, and [runs/r024](runs/r024_release.rst) sets the flat and the hierarchical worst slack side by side for each mode and corner.

## Open items

- `jtag_tdo` against the tester's rising edge: missed at the slow corner on all three dies and listed in `signoff/pending`, with the pads' bound and the three attempts in `eco/tdo_attempts/README.rst`. Only a faster output pad, a smaller board load or a later sampling point can close it. The macro's host-metal check (`make check_macro_host_metal`) holds every end to 0 or more and fails on this end alone, in every case, mode and corner; the host's straps move it by 2.1 ps at most. `make macro_signoff`, and so `make signoff`, exit 1 on it.
- The chip on the macro's flat timing check fails on `jtag_tdo` alone (−3.416 ns flat), so its own-check summary has a failed line and its hand-off manifest is refused; the macro's view fault cases and the top's description fault cases were rewritten for the new macro after run r025 and pass on their own ([r025](runs/r025_mends.rst)).
- Run r025 ran the three sign-offs in the working build, not from a clean checkout, and `make signoff_base` was not run: the flow scripts changed, so the base layout of `rtl/` no longer equals release 1.2, whose tag rebuilds it.
- The chip's spare cells are placed by the flow again and none is used. Release 1.3's metal change and the checks that held the rebuilt layouts equal to releases 1.2, 1.3 and 1.5 are kept in `eco/rev2_metal.mk` and `flow/rev2_*.tcl`, outside the build; they run at release 1.6 (commit 3619373).
- The integration notes' hand-off and spare sections still describe release 1.3's metal change in places where no generated table covers them.
- Chip on the hard macro, bench: the revision 2 bench holds `jtag_trst_n` low from time 0 and gives `spi_sck` no edge before `rst_n` rises, so from a random start the RTL's edge-triggered resets of the TAP and the SPI transmitter never act. The sign-off's gate-level runs simulate a hardened block without a model as its RTL from random starts, and all 24 failed (wrong IDCODE, wrong `spi_miso` bytes); a netlist's flops get their reset level at power-on and pass. The top's gate-level runs therefore take the macro's final netlist as its model, and the RTL runs, mutants and coverage keep its RTL. Silicon does not show it, because a clear is level-sensitive. The fix belongs in the locked bench: one `jtag_tck` pulse while `jtag_trst_n` is low and one `spi_sck` pulse before `rst_n` rises, which made all 48 random-start RTL runs pass in a copy.
- Chip on the hard macro, views: the top reads the hand-off's views merged into one a corner, with three crossing arcs, a 20 ps guard and a 10% early derate on the macro added, because the flat run found the hand-off's views optimistic there. A host that bounds a crossing with `-ignore_clock_latency` must do the same (integration notes). The whole chip's DRC and LVS judge the macro as a black box, passed by its own sign-off on the same GDS. The check that each pin cell stands within reach of its pin was not written (design review R54); the top's timing and its pin-load check cover the effect.
- Chip on the hard macro, grid: 64 of the ring generator's 127 pad joins on the east and west sides were taken out where they met a strap of the other net, so that every strap reaches its ring; those pads feed the ring through the pads' rail and the remaining joins.
- Hard macro, mutants: the macro's draw differs from the chip's, because its names lack the `u_core.` prefix, and it catches 26 of 30 and 18 of 20, which the sign-off passes, against the chip's 28 and 19. Five of the six survivors (9, 12, 23, 98 and 100) are proved to change no pin of the macro from reset in any mode (`make proof_mutants`, [proofs/README.rst](proofs/README.rst)). Mutant 6 (`tone_mapper.sv:350`) is proved equal only up to the first underrun, which the interface specification rules out, so it stays a survivor. The proofs of 12 and 23 hold for SRAMs whose output changes only with a read, as in the kit's model.
- Hard macro, views: the early and late views are checked one-sided, with a 2 ps guard band and 0.5 ps of rounding; the pessimism bound of 65 ps was derived on release 1.4's layout and is loose for the release layout (at most 11.9 ps seen). Behind a driver much stronger than the constraints' `sg13g2_buf_2`, a late view's setup at a port with a long net could still read optimistic (7 ps at `dsp_strobe` on release 1.4's layout with an ideal driver); the release layout's DSP pins stand beside their logic. The hand-off SDCs need `olr_core_corner` set before they are read, because the sign-off takes another reference register at each corner for `clk` and `jtag_tck`. No host SDC in port terms alone was written (design review, R49).
- Hard macro, TopMetal2: the host's straps and fill were timed with the flow's extraction, which gives 3.9% more capacitance than the sign-off's, and the kit's cell libraries; the sign-off's own extraction holds no TopMetal2. The fill is drawn grounded, the conservative case for setup; the extractor reduces fill without a net to ground as floating.
- Hard macro, spare flops: the `spi_sck` spares are rising edge registers; a fix that makes one a falling edge register must extend the `spi_cs_n` release multicycle and its proof to it and keep it off a chain's last place before a lockup latch (design review, R47). The chip still has no spare register on `spi_sck` or `jtag_tck` (R25).
- Hard macro, own checks: the faulty descriptions of the chip's two simulations are not repeated on the macro. The corridor check judges wires and patches on TopMetal1, not vias. The spare check does not judge the scan input of a spare flop on a scan clock, nor that a spare flop's output stays open.
- The chip of release 1.3: nothing failed and nothing was pending. The clock skew from the pad grew by 14 ps at the slow corner in release 1.2 against release 1.1 and hold lost 3 ps; the spare flops lie inside the other sinks' arrivals and set neither end (r017). Revision 2 leaves both as they were.
- Revision 2's own sign-off judges the new rules only through the pins. The cycle-exact checks of the swap-taken flag and of CLEAR meeting a set, a rejection or a passed check reach inside the design, so they run in `make rev2_controller_checks` and in CI, not in the sign-off's bench runs. The CLEAR sweeps over the end of a check run with no table active only ([doc/verification.rst](doc/verification.rst)).
- Release 1.3's metal change: the route of the changed nets held every other net as it was, so the changed nets were kept to the technology's spacing from the clock nets, not to the clock's non-default double spacing. One spare (`spare_36_aoi21`) could not be reached under a clock leaf's Metal2 wire, and the next aoi21 (cluster 31) took its place. The CLEAR term `_1014_` was routed again whole, about 750 um, for one new load (design review R31).
- The spare count exceeds the 1.5% guide: every cluster keeps all twelve kinds, because a fix can only use what lies within its reach (plan, Spare cells). The SPI shift register and the TAP have no spare register in their own clock domains (design review R25).
- The clock gates of release 1.1 are proved against release 1.0 for the controller and the interleaver (`make equiv_gating`). The proof of the MBIST control was undecided, and the memory wrappers differ from release 1.0 at the macro pins while idle by design, so both rest on the bench's MBIST runs and the final-netlist MBIST simulation. The locked bench sends no functional traffic after MBIST without a core reset ([doc/verification.rst](doc/verification.rst), design review R19 and R20).
- The limits' cell count of 36,000 is twice the 17,700 of the first synthesis, a ceiling rather than a size; the design is at the planned size. Nothing was padded or cut to move the count.
- The hand-off timing models cover mode `func` only, drop the output multicycles and the crossing bounds, and carry no parasitics on the port nets; the plan's Hand-off section states what they miss.

## RTL freeze

The RTL was frozen at commit 713f37b. Commit 38cc603 changed `rtl/jtag_tap.sv` and `rtl/mbist_ctrl.sv`, because the bench run `+test=mbist_abort` failed on two rules of the specification (start and abort together did abort a running test, and `jtag_trst_n` in the first cycle of a start left the last test's fail bits).

Release 1.1 changed `rtl/sram_*.sv`, `rtl/mbist_ctrl.sv`, `rtl/ra_ctrl.sv`, `rtl/interleaver.sv` and `rtl/olr_core.sv` (commit eeadc7b) to put clock gates in front of idle register groups, because full-load power had to fall by a fifth. The bench was locked at its release 1.0 state and was not changed. Release 1.2 changed `rtl/jtag_tap.sv` and added `rtl/revision_bits.sv` (commit 1a95edb), because the IDCODE version had to be settable by a change in the metal layers alone.

Revision 2's RTL and bench are `rtl/` and `tb/` patched by `eco/rtl.patch` and `eco/tb.patch` in `build/eco/src`, laid out by the chip's own stages (`rev2.mk`). The patch carries release 1.3's changes (the swap-taken flag, CLEAR of REJECT, version 2) and four mends: the DSP port's first-boundary qualifier in `dsp_if.sv`, the ordered self-test status in `mbist_ctrl.sv` and `jtag_tap.sv` (the pass bits formed on the `jtag_tck` side), and address, data and mask registers without reset in the three memory wrappers. `rtl/` and `tb/` stay as release 1.2 has them, so that `make` rebuilds the base.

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
- `make signoff_base`: release 1.2's own sign-off of the base: its layout, own checks, the proofs against release 1.0 and 1.1 (which need the repository's history), `signoff run signoff/olr_chip.toml`, both powers and its hand-off views in `build/handoff`.
- `make chip_hier_signoff`: the chip on the hard macro alone, after the macro's sign-off: the merged views (`make hier_views`), the top's layout (`make hier_layout`), the whole `signoff run signoff/olr_chip_hier.toml`, the own checks (floorplan, TopMetal2, drop sum, flat timing with its table, clock and hold-buffer checks, pin loads, final-netlist simulations, the stricter antenna deck) and their fault cases, recorded in `build/hier/checks/summary.rpt`, and the hand-off in `build/hier/handoff` (`make hier_handoff`).
- `make macro_signoff`: the hard macro alone: its synthesis, layout, GDS and feed points, its own checks beside the whole `signoff run signoff/olr_core.toml`, the own checks' fault cases, the functional workload's power, the drop with the host's straps half a pitch away (`make macro_ir_shifted`), the timing with the host's TopMetal2 over the macro (`make check_macro_host_metal`), the proofs of the surviving mutants (`make proof_mutants`) and the hand-off views and SDCs with their checks and bad cases (`make macro_handoff check_macro_views check_macro_view_faults check_macro_sdc_faults`). `make macro_place` and `make macro_route` stop after placement and routing; `make proof_reset_release` proves the reset releases that the macro's constraints time a period late.
- `make power_breakdown`: the full-load power of the last functional power run by class, unit and register group, and the enable duty of each register group in the same window.
- `make equiv_gating`: the controller and the interleaver proved equal to release 1.0 from reset.
- `make equiv_revision`: the TAP with its metal-programmable version proved equal to release 1.1 from reset.
- `make check_spares`: the spare clusters and version cells of the final layout against the placed one, with version 2 for revision 2; `make check_antenna_strict`: the stricter antenna deck of the sign-off's notes on the GDS (about an hour; `make signoff` runs it on revision 2's GDS beside the other steps).
- `make handoff`: the hand-off views (GDS, netlist, LEF, SPEF and Liberty for each corner, mode SDCs, chain and MBIST descriptions, spare list, manifest), each opened once and compared with the full chip; see the plan's Hand-off section.
