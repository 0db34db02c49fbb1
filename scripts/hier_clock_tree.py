#!/usr/bin/env python3
"""Judge the clock of the chip on the hard macro from its flat timing: insertion and skew from the clk port
to every register and SRAM clock pin across both levels, the host's share up to the macro's clk pin, and
clk against spi_sck at the macro's pins in shift.

Each sink's latency is the latest arrival of the clock's edge at its clock pin, counted from the edge at
the port, as the chip's own clock check counts it. Skew is the spread of those late arrivals, so that the
derates alone add none. A sink counts once over the modes read, with its latest arrival.
"""

import argparse
import sys
from pathlib import Path

SRAM_CLOCK_PINS = ("A_CLK", "A_BIST_CLK")


def read_session(path, faults):
    """Sinks {clock: {pin: (early, late)}}, macro pins {clock: {pin: (early, late)}} and the SRAM clock pin count."""
    sinks, macro_pins, sram_pins = {}, {}, None
    if not path.exists():
        faults.append(f"{path} does not exist: the flat timing did not run")
        return sinks, macro_pins, sram_pins
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "sink" and len(fields) == 5:
                sinks.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "macro_pin" and len(fields) == 5:
                macro_pins.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "sram_clock_pins" and len(fields) == 2:
                sram_pins = int(fields[1])
            elif fields[0] == "end" and len(fields) == 2:
                ended = True
            elif fields[0] in ("input", "worst", "port", "sinks", "fault"):
                continue
            else:
                faults.append(f"{path}:{number}: unparsed line: {line}")
        except ValueError:
            faults.append(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        faults.append(f"{path} stops before its end: the session crashed or timed out")
    return sinks, macro_pins, sram_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True, type=Path, help="the flat timing's folders MODE_CORNER")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "mbist"], help="modes whose sinks are judged")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--insertion-limit", type=float, default=3.5)
    parser.add_argument("--skew-limit", type=float, default=0.8)
    parser.add_argument("--host-limit", type=float, default=1.0, help="pad and wiring up to the macro's clk pin")
    parser.add_argument("--host-corner", default="slow")
    parser.add_argument("--pair-mode", default="shift")
    parser.add_argument("--pair", nargs=2, default=["clk", "spi_sck"])
    parser.add_argument("--pair-limit", type=float, default=0.2)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    faults = []
    lines = [f"clock {args.clock} from its port, both levels, sinks of modes {' '.join(args.modes)}"]
    lines.append(f"{'corner':8} {'sinks':>6} {'insertion':>10} {'earliest':>9} {'skew':>6} {'host':>6}  latest sink")
    pair_lines = []
    for corner in args.corners:
        merged = {}
        host = None
        sram_count = None
        for mode in args.modes:
            sinks, macro_pins, sram_pins = read_session(args.folder / f"{mode}_{corner}" / "result.tsv", faults)
            sram_count = sram_pins if sram_count is None else max(sram_count, sram_pins or 0)
            for pin, (early, late) in sinks.get(args.clock, {}).items():
                merged[pin] = max(merged.get(pin, late), late)
            pin = macro_pins.get(args.clock, {}).get(f"u_core/{args.clock}")
            if pin is not None:
                host = pin[1] if host is None else max(host, pin[1])
        if not merged:
            faults.append(f"{corner}: no sink of {args.clock} is timed")
            continue
        srams = [pin for pin in merged if pin.rsplit("/", 1)[-1] in SRAM_CLOCK_PINS]
        if not sram_count:
            faults.append(f"{corner}: the linked chip has no SRAM clock pin")
        elif len(srams) != sram_count:
            faults.append(f"{corner}: {args.clock} reaches {len(srams)} of {sram_count} SRAM clock pins")
        latest = max(merged, key=merged.get)
        earliest = min(merged, key=merged.get)
        insertion = merged[latest]
        skew = insertion - merged[earliest]
        lines.append(f"{corner:8} {len(merged):>6} {insertion:>10.3f} {merged[earliest]:>9.3f} {skew:>6.3f} "
                     f"{'-' if host is None else f'{host:.3f}':>6}  {latest}")
        if insertion > args.insertion_limit:
            faults.append(f"{corner}: insertion {insertion:.3f} ns at {latest} exceeds {args.insertion_limit:.1f} ns")
        if skew > args.skew_limit:
            faults.append(f"{corner}: skew {skew:.3f} ns ({earliest} to {latest}) exceeds {args.skew_limit:.1f} ns")
        if host is None:
            faults.append(f"{corner}: no arrival of {args.clock} at the macro's pin u_core/{args.clock}")
        elif corner == args.host_corner and host > args.host_limit:
            faults.append(f"{corner}: the host's pad and wiring take {host:.3f} ns to u_core/{args.clock}, "
                          f"over {args.host_limit:.1f} ns")

        # the two shift clocks at the macro's pins
        _, macro_pins, _ = read_session(args.folder / f"{args.pair_mode}_{corner}" / "result.tsv", faults)
        arrivals = [macro_pins.get(clock, {}).get(f"u_core/{clock}") for clock in args.pair]
        if None in arrivals:
            faults.append(f"{corner}: {args.pair_mode} gives no arrival of {' and '.join(args.pair)} at the macro's pins")
            continue
        early_gap = abs(arrivals[0][0] - arrivals[1][0])
        late_gap = abs(arrivals[0][1] - arrivals[1][1])
        pair_lines.append(f"{corner:8} " + " ".join(f"{arrival[0]:>7.3f} {arrival[1]:>7.3f}" for arrival in arrivals)
                          + f" {early_gap:>6.3f} {late_gap:>6.3f}")
        if max(early_gap, late_gap) > args.pair_limit:
            faults.append(f"{corner}: in {args.pair_mode} {args.pair[0]} and {args.pair[1]} reach the macro's pins "
                          f"{max(early_gap, late_gap):.3f} ns apart, over {args.pair_limit:.1f} ns")

    lines += ["", f"limits: insertion {args.insertion_limit:.1f} ns, skew {args.skew_limit:.1f} ns, "
              f"host share {args.host_limit:.1f} ns at {args.host_corner}",
              f"host: the latest arrival at the cells that u_core/{args.clock} drives inside the macro", ""]
    lines.append(f"{args.pair_mode}: {args.pair[0]} and {args.pair[1]} at the macro's pins, early and late "
                 f"(limit {args.pair_limit:.1f} ns apart)")
    lines += pair_lines
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"hier_clock_tree: {'pass' if not faults else f'{len(faults)} faults'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
