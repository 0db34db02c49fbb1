#!/usr/bin/env python3
"""Turn the scan chain description into the package that the shift testbench imports."""

import argparse
import re
import sys
from pathlib import Path

SHIFT_KEYS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "clocks": None, "period": 1, "input": 2, "strobe": 1}


def read_description(path):
    shift = {}
    chains = []
    count = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "shift" and len(words) >= 3 and words[1] in SHIFT_KEYS:
            values = words[2:]
            if SHIFT_KEYS[words[1]] not in (None, len(values)):
                raise ValueError(f"{where}: shift {words[1]} takes {SHIFT_KEYS[words[1]]} values")
            shift[words[1]] = values
        elif words[0] == "port" and len(words) >= 7:
            continue
        elif words[0] == "chains" and len(words) == 2:
            count = int(words[1])
        elif words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            if len(words) < 8 or any(key not in fields for key in ("scan_in", "scan_out", "length")):
                raise ValueError(f"{where}: malformed chain line")
            chains.append({"index": int(words[1]), "scan_in": fields["scan_in"], "scan_out": fields["scan_out"],
                           "length": int(fields["length"]), "cells": []})
        elif chains and line.startswith(" ") and len(words) in (2, 3):
            chains[-1]["cells"].append((words[0], words[1]))
        else:
            raise ValueError(f"{where}: cannot read '{line.strip()}'")
    if count is None or count != len(chains):
        raise ValueError(f"{path} announces {count} chains and lists {len(chains)}")
    return shift, chains


def read_chains(path):
    return read_description(path)[1]


def latency(cells):
    """Shift cycles from the scan input to the scan output, counted in half periods.

    The tester changes the scan input after a rising edge and before the falling one,
    and strobes the output before the next rising edge. A rising edge flop takes its
    data at the next rising edge, a falling edge flop at the next falling edge, and a
    lockup latch passes it while the clock is low.
    """
    time = 0
    for name, kind in cells:
        edge = kind.rpartition(":")[2]
        if kind == "lockup":
            time += 0 if time % 2 else 1
        elif edge == "rise":
            time += 2 if time % 2 == 0 else 1
        elif edge == "fall":
            time += 1 if time % 2 == 0 else 2
        else:
            raise ValueError(f"cell {name} has kind {kind}")
    if time % 2:
        raise ValueError("chain ends on a falling edge or a latch")
    return time // 2


def port_bit(port, bus):
    match = re.fullmatch(rf"{bus}\[(\d+)\]", port)
    if not match:
        raise ValueError(f"{port} is no bit of {bus}, which the testbench drives and reads")
    return int(match.group(1))


def plan(shift, chains):
    missing = [key for key in SHIFT_KEYS if key not in shift]
    if missing:
        raise ValueError(f"the description gives no shift {', '.join(missing)}")
    for position, chain in enumerate(chains):
        flops = sum(1 for _, kind in chain["cells"] if kind != "lockup")
        if chain["index"] != position:
            raise ValueError(f"chain {chain['index']} is listed in place {position}")
        if flops != chain["length"]:
            raise ValueError(f"chain {position} lists {flops} flops but says {chain['length']}")
        chain["scan_in_bit"] = port_bit(chain["scan_in"], "host_data")
        chain["scan_out_bit"] = port_bit(chain["scan_out"], "dsp_data")
        chain["latency"] = latency(chain["cells"])
    if not chains:
        raise ValueError("no chain is described")

    period = float(shift["period"][0])
    input_late = float(shift["input"][1])
    strobe = float(shift["strobe"][0])
    if not (0 < input_late < period and 0 < strobe < period):
        raise ValueError(f"inputs by {input_late} ns and the strobe at {strobe} ns do not fit in a {period} ns cycle")
    falling_heads = [chain["index"] for chain in chains if chain["cells"][0][1].endswith(":fall")]
    if falling_heads and not input_late < period / 2:
        raise ValueError(f"inputs by {input_late} ns come after the falling edge of a {period} ns cycle, which "
                         f"chain {falling_heads[0]} takes at its head")
    unknown = [clock for clock in shift["clocks"] if clock not in ("clk", "spi_sck")]
    if unknown:
        raise ValueError(f"the testbench drives no shift clock {unknown[0]}")

    def array(key):
        return ", ".join(str(chain[key]) for chain in chains)

    def bit(key):
        value = shift[key][0]
        if value not in ("0", "1"):
            raise ValueError(f"shift {key} is {value}")
        return value

    return (
        "package scan_plan;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{array('length')}}};\n"
        f"  localparam int LATENCY [CHAINS] = '{{{array('latency')}}};\n"
        f"  localparam int SCAN_IN [CHAINS] = '{{{array('scan_in_bit')}}};\n"
        f"  localparam int SCAN_OUT [CHAINS] = '{{{array('scan_out_bit')}}};\n"
        f"  localparam real PERIOD = {period};\n"
        f"  localparam real INPUT_TIME = {input_late};\n"
        f"  localparam real STROBE_TIME = {strobe};\n"
        f"  localparam bit TEST_MODE = 1'b{bit('test_mode')};\n"
        f"  localparam bit SCAN_EN = 1'b{bit('scan_en')};\n"
        f"  localparam bit RESET_N = 1'b{bit('rst_n')};\n"
        f"  localparam bit CLK_SHIFTS = 1'b{int('clk' in shift['clocks'])};\n"
        f"  localparam bit SPI_SCK_SHIFTS = 1'b{int('spi_sck' in shift['clocks'])};\n"
        "endpackage\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the chain description")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        shift, chains = read_description(args.chains)
        text = plan(shift, chains)
    except (OSError, ValueError) as error:
        sys.exit(f"chain_plan: {error}")
    Path(args.output).write_text(f"// generated by sim/chain_plan.py from {args.chains}\n" + text)
    for chain in chains:
        print(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops, "
              f"{chain['latency']} shift cycles")


if __name__ == "__main__":
    main()
