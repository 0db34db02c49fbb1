#!/usr/bin/env python3
"""Write the chain and MBIST descriptions of the chip on the hard macro at the chip's pins.

The macro's own descriptions name its pins and its instances. Each pin that
they use is traced through the top's netlist, its pad and any buffers or
delay cells, to the chip's port of the same name, and each instance is found
in the macro's netlist and named by its path below the macro's instance.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "sim"))
import chain_plan  # noqa: E402

PASS_CELLS = ("sg13g2_buf_*", "sg13g2_dlygate*")
INVERTERS = ("sg13g2_inv_*",)
# loads that take no part in the signal
QUIET_LOADS = ("sg13g2_antennanp", "bondpad_*")
MBIST_PINS = ("clk", "rst_n", "jtag_tck", "jtag_tms", "jtag_tdi", "jtag_trst_n", "jtag_tdo")


class TraceError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def read_directions(model_files):
    """Pin directions of every cell model: {master: {pin: input|output|inout}}."""
    directions = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*([^;]*);",
                                           match.group(2)):
                for name in declaration.group(2).split(","):
                    name = re.match(r"\s*([A-Za-z_]\w*)", name)
                    if name:
                        pins[name.group(1)] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


def split_top(text, separator=","):
    """Split on the separator outside brackets and braces."""
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == separator and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Netlist:
    """Bit-level connectivity of one flat module of a gate netlist."""

    def __init__(self, path, top):
        text = strip_comments(Path(path).read_text())
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if match is None:
            raise TraceError(f"{path} holds no module {top}")
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        body = match.group(1)
        header_end = body.find(");")
        for statement in body[header_end + 2:].split(";"):
            self.read_statement(" ".join(statement.split()))

    def read_statement(self, statement):
        if not statement:
            return
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in split_top(names):
                name = name.split("=")[0].strip()
                if msb is not None:
                    self.ranges[name] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[name] = kind
            return
        assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
        if assign:
            for left, right in zip(self.bits(assign.group(1)), self.bits(assign.group(2))):
                self.join(left, right)
            return
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement)
        if instance is None:
            raise TraceError(f"{self.path}: cannot read '{statement[:80]}'")
        master, name, connections = instance.groups()
        pins = {}
        for connection in split_top(connections):
            pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
            if pin is None:
                raise TraceError(f"{self.path}: instance {name} has connection '{connection}'")
            pins[pin.group(1)] = self.bits(pin.group(2)) if pin.group(2).strip() else []
        self.instances[name.lstrip("\\")] = (master, pins)

    def bits(self, expression):
        """Nets of an expression, most significant bit first."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", expression):
            return [f"constant {expression}"]
        if expression.startswith("\\"):
            return [expression.split()[0]]
        select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
        if select:
            name, high, low = select.group(1), int(select.group(2)), select.group(3)
            low = high if low is None else int(low)
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if expression in self.ranges:
            msb, lsb = self.ranges[expression]
            step = -1 if msb >= lsb else 1
            return [f"{expression}[{index}]" for index in range(msb, lsb + step, step)]
        return [expression]

    def join(self, first, second):
        self.alias[self.net(first)] = self.net(second)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def index(self, directions):
        """Drivers and loads of every net."""
        self.drivers, self.loads = {}, {}
        for name, (master, pins) in self.instances.items():
            known = directions.get(master)
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    entry = (name, pin, bit if len(nets) > 1 else None)
                    direction = known.get(pin) if known is not None else None
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(self.net(net), []).append(entry)
                    if direction in ("input", "inout", None):
                        self.loads.setdefault(self.net(net), []).append(entry)
        self.port_nets = {}
        for port, kind in self.ports.items():
            for net in self.bits(port):
                self.port_nets.setdefault(self.net(net), []).append((net, kind))

    def pin_net(self, instance, pin, bit):
        nets = self.instances[instance][1].get(pin)
        if nets is None:
            raise TraceError(f"{instance} has no connection on {pin} in {self.path}")
        position = len(nets) - 1 - (bit or 0)
        if not 0 <= position < len(nets):
            raise TraceError(f"{instance}/{pin} has no bit {bit} in {self.path}")
        return self.net(nets[position])


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def split_pin(name):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if match is None:
        raise TraceError(f"cannot read pin name {name}")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def pad_port(netlist, pad):
    nets = netlist.instances[pad][1].get("pad", [])
    ports = [port for net in nets for port, _ in netlist.port_nets.get(netlist.net(net), [])]
    if len(ports) != 1:
        raise TraceError(f"pad {pad} reaches ports {ports or 'none'}")
    return ports[0]


def trace_input(netlist, macro, pin):
    """Cells from the chip's port to the macro's input pin, the pad first."""
    name, bit = split_pin(pin)
    net = netlist.pin_net(macro, name, bit)
    cells, inversions = [], 0
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if netlist.port_nets.get(net):
            raise TraceError(f"{macro}/{pin} is wired to port {netlist.port_nets[net][0][0]} without a pad")
        if len(drivers) != 1:
            raise TraceError(f"{macro}/{pin} is driven by {len(drivers)} cells on net {net}")
        instance, driver_pin, _ = drivers[0]
        master, pins = netlist.instances[instance]
        cells.insert(0, instance)
        if fnmatch.fnmatchcase(master, "sg13g2_IOPadIn") and driver_pin == "p2c":
            if inversions % 2:
                raise TraceError(f"{macro}/{pin} is inverted on its way from its pad")
            return pad_port(netlist, instance), cells
        if matches(master, PASS_CELLS + INVERTERS) and "A" in pins:
            inversions += matches(master, INVERTERS)
            net = netlist.net(pins["A"][0])
            continue
        raise TraceError(f"{macro}/{pin} is driven by {instance} ({master}), which is no pad, buffer or delay cell")
    raise TraceError(f"{macro}/{pin} passes more than 64 cells")


def trace_output(netlist, macro, pin):
    """Cells from the macro's output pin to the chip's port, the pad last."""
    name, bit = split_pin(pin)
    net = netlist.pin_net(macro, name, bit)
    cells, inversions = [], 0
    for _ in range(64):
        if netlist.port_nets.get(net):
            raise TraceError(f"{macro}/{pin} is wired to port {netlist.port_nets[net][0][0]} without a pad")
        loads = [load for load in netlist.loads.get(net, [])
                 if load[0] != macro and not matches(netlist.instances[load[0]][0], QUIET_LOADS)]
        if len(loads) != 1:
            names = ", ".join(f"{load[0]}/{load[1]}" for load in loads) or "nothing"
            raise TraceError(f"{macro}/{pin} reaches {names} on net {net}, not a single pad")
        instance, load_pin, _ = loads[0]
        master, pins = netlist.instances[instance]
        cells.append(instance)
        if fnmatch.fnmatchcase(master, "sg13g2_IOPadOut*") and load_pin == "c2p":
            if inversions % 2:
                raise TraceError(f"{macro}/{pin} is inverted on its way to its pad")
            return pad_port(netlist, instance), cells
        outputs = [nets for output, nets in pins.items() if output in ("X", "Y")]
        if matches(master, PASS_CELLS + INVERTERS) and load_pin == "A" and len(outputs) == 1:
            inversions += matches(master, INVERTERS)
            net = netlist.net(outputs[0][0])
            continue
        raise TraceError(f"{macro}/{pin} reaches {instance} ({master}), which is no pad, buffer or delay cell")
    raise TraceError(f"{macro}/{pin} passes more than 64 cells")


def macro_pins(path):
    """Port directions of the macro's netlist: {name: input|output}."""
    pins = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", text, re.M):
        kind, msb, lsb, name = match.groups()
        if msb is None:
            pins[name] = kind
        else:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                pins[f"{name}[{index}]"] = kind
    instances = {match.group(1).lstrip("\\") for match in
                 re.finditer(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)}
    return pins, instances


def port_lines(netlist, macro, pins, used, faults):
    lines = []
    for pin in used:
        if pin not in pins:
            faults.append(f"the macro has no pin {pin}")
            continue
        try:
            if pins[pin] == "input":
                port, cells = trace_input(netlist, macro, pin)
            else:
                port, cells = trace_output(netlist, macro, pin)
        except (TraceError, KeyError) as error:
            faults.append(str(error))
            continue
        if port != pin:
            faults.append(f"{macro}/{pin} traces to port {port}, not {pin}")
            continue
        lines.append(f"port {port} {pins[pin]} pin {macro}/{pin} through {' '.join(cells)}")
    return lines


def shift_budget(limits_path):
    """Input window and output strobe of the dsp and host ports in shift, against clk at the chip's pin."""
    limits = tomllib.loads(Path(limits_path).read_text())
    timing = limits.get("timing", {})
    clocks = [clock for clock in timing.get("clock", []) if clock["name"] == "clk" and "shift" in clock["modes"]]
    if len(clocks) != 1:
        raise TraceError(f"{limits_path} gives {len(clocks)} clk clocks in shift")
    budgets = {}
    for port in ("host_data[0]", "dsp_data[0]"):
        for entry in timing.get("port", []):
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if "shift" in entry["modes"] and any(fnmatch.fnmatchcase(port, name) for name in names):
                budgets[port] = entry
                break
        else:
            raise TraceError(f"{limits_path} gives no budget for {port} in shift")
    input_ns = budgets["host_data[0]"].get("input_ns")
    output_ns = budgets["dsp_data[0]"].get("output_ns")
    if input_ns is None or output_ns is None:
        raise TraceError(f"{limits_path} gives the chain ports no budget in ns in shift")
    period = float(clocks[0]["period_ns"])
    setup_uncertainty = float(clocks[0]["uncertainty_ns"][1])
    return period, float(input_ns[0]), float(input_ns[1]), period - float(output_ns[1]) - setup_uncertainty


def derive(args):
    faults = []
    directions = read_directions(args.models)
    netlist = Netlist(args.netlist, args.top)
    netlist.index(directions)
    if args.instance not in netlist.instances:
        raise TraceError(f"{args.netlist} has no instance {args.instance}")
    unknown = sorted({master for master, _ in netlist.instances.values() if master not in directions}
                     - {netlist.instances[args.instance][0]})
    if unknown:
        faults.append(f"{args.netlist} uses cells without a model: {' '.join(unknown)}")
    pins, instances = macro_pins(args.macro_netlist)
    prefix = f"{args.instance}/"

    # chains
    chain_text = Path(args.macro_chains).read_text()
    shift, chains = chain_plan.read_description(args.macro_chains)
    lengths = [chain["length"] for chain in chains]
    for chain in chains:
        flops = sum(1 for _, kind in chain["cells"] if kind != "lockup")
        if flops != chain["length"]:
            faults.append(f"chain {chain['index']} lists {flops} flops but says {chain['length']}")
        missing = [name for name, _ in chain["cells"] if name.replace("\\", "") not in instances]
        if missing:
            faults.append(f"chain {chain['index']}: {len(missing)} cells are not in {args.macro_netlist}, "
                          f"{missing[0]} first")
    if lengths and max(lengths) - min(lengths) > 1:
        def named(length):
            indices = [str(chain["index"]) for chain in chains if chain["length"] == length]
            return f"chain{'s' if len(indices) > 1 else ''} {','.join(indices)}"
        faults.append(f"chain lengths run from {min(lengths)} flops ({named(min(lengths))}) to {max(lengths)} "
                      f"({named(max(lengths))}), more than one flop apart")
    period, input_early, input_late, strobe = shift_budget(args.limits)
    if abs(float(shift["period"][0]) - period) > 1e-6:
        faults.append(f"the macro shifts with a period of {shift['period'][0]} ns, the chip's limits with {period}")
    used = []
    for chain in chains:
        used += [chain["scan_in"], chain["scan_out"]]
    used += ["test_mode", "scan_en", "rst_n"] + shift["clocks"]
    chain_ports = port_lines(netlist, args.instance, pins, used, faults)

    # mbist
    mbist_lines = Path(args.macro_mbist).read_text().splitlines()
    for line in mbist_lines:
        words = line.split()
        if words and words[0] == "macro" and "instance" in words:
            name = words[words.index("instance") + 1]
            if name not in instances:
                faults.append(f"MBIST macro {words[1]}: {name} is not in {args.macro_netlist}")
    mbist_ports = port_lines(netlist, args.instance, pins, list(MBIST_PINS), faults)

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        raise TraceError(f"{len(faults)} faults in the descriptions at the chip's pins")

    sources = f"{args.macro_chains}, {args.netlist} and {args.limits}"
    chain_out = [
        f"# Scan chains of {args.name} at the chip's pins, generated by scripts/hier_descriptions.py from {sources}.",
        f"# The chains are those of the hard macro {args.instance}. Each pin that they use reaches the chip's port of"
        " the same name through its pad and the top's buffers and delay cells, as the port lines list.",
        f"# Shift: hold test_mode at {shift['test_mode'][0]}, scan_en at {shift['scan_en'][0]} and rst_n at"
        f" {shift['rst_n'][0]}, and drive {' and '.join(shift['clocks'])} together with a period of {period:.3f} ns"
        f" ({1000.0 / period:.1f} MHz).",
        f"# Each shift cycle starts at a rising edge of clk at the chip's pin. Scan inputs change between"
        f" {input_early:.3f} and {input_late:.3f} ns after it, and scan outputs are valid {strobe:.3f} ns after it,"
        " the chip's port budgets in shift less the clock's setup uncertainty.",
    ]
    chain_out += [line for line in chain_text.splitlines()[3:] if line.startswith("#")]
    for line in chain_text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "shift" and words[1] == "input":
            line = f"shift input {input_early:.3f} {input_late:.3f}"
        elif words[0] == "shift" and words[1] == "strobe":
            line = f"shift strobe {strobe:.3f}"
        elif words[0] == "chains":
            chain_out += chain_ports
        elif line.startswith(" "):
            line = f"  {prefix}{line.strip()}"
        chain_out.append(line)

    mbist_out = [
        f"# MBIST of {args.name} at the chip's pins, generated by scripts/hier_descriptions.py from"
        f" {args.macro_mbist} and {args.netlist}.",
        f"# The TAP and the engines are those of the hard macro {args.instance}. The JTAG, clk and rst_n pins reach"
        " the chip's ports of the same names through their pads and the top's buffers and delay cells, as the port"
        " lines list.",
    ]
    for line in mbist_lines[1:]:
        words = line.split()
        if words and words[0] == "ir_length":
            mbist_out += mbist_ports
        if words and words[0] == "macro" and "instance" in words:
            position = words.index("instance") + 1
            words[position] = prefix + words[position]
            line = " ".join(words)
        mbist_out.append(line)
    return chain_out, mbist_out, chains, chain_ports + mbist_ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--top", default="olr_chip")
    parser.add_argument("--name", default="olr_chip_hier")
    parser.add_argument("--instance", default="u_core")
    parser.add_argument("--macro-netlist", required=True)
    parser.add_argument("--macro-chains", required=True)
    parser.add_argument("--macro-mbist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and pad models, for pin directions")
    parser.add_argument("--chains-output", required=True)
    parser.add_argument("--mbist-output", required=True)
    args = parser.parse_args()

    try:
        chain_out, mbist_out, chains, ports = derive(args)
    except (OSError, ValueError, KeyError, TraceError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"hier_descriptions: {error}")
    Path(args.chains_output).write_text("\n".join(chain_out) + "\n")
    Path(args.mbist_output).write_text("\n".join(mbist_out) + "\n")
    for line in ports:
        print(line)
    for chain in chains:
        print(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops")


if __name__ == "__main__":
    main()
