#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class DescriptionError(Exception):
    pass


def find(pattern, text, what, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        raise DescriptionError(f"cannot find {what}")
    return match


def sv_number(token):
    token = token.strip()
    if "'" in token:
        base, digits = token.split("'", 1)
        radix = {"d": 10, "h": 16, "b": 2}[digits[0].lower()]
        return int(digits[1:].replace("_", ""), radix)
    return int(token)


def sv_condition(expression, **values):
    # the decode lines use only ==, !=, ||, && and ! on small constants
    python = re.sub(r"\d+'[dhb][0-9a-fA-F_]+", lambda m: str(sv_number(m.group(0))), expression)
    python = python.replace("||", " or ").replace("&&", " and ")
    python = re.sub(r"!(?!=)", " not ", python)
    return bool(eval(python, {"__builtins__": {}}, values))


def engine_count(core_text):
    return int(find(r"parameter\s+int\s+MBIST_ENGINES\s*=\s*(\d+)", core_text, "MBIST_ENGINES in the core").group(1))


def engine_groups(ctrl_text, engines):
    body = find(r"function automatic logic \[19:0\] engine_macros.*?endfunction", ctrl_text, "engine_macros").group(0)
    block = find(rf"\n\s*{engines}:\s*begin(.*?)\n\s*end\n", body, f"the groups for {engines} engines").group(1)
    groups = {}
    for engine, items in re.findall(r"(\d+):\s*list\s*=\s*\{([^}]*)\};", block):
        macros = [sv_number(item) for item in items.split(",") if item.strip() != "NONE"]
        groups[int(engine)] = macros
    if sorted(groups) != list(range(engines)):
        raise DescriptionError(f"the groups for {engines} engines name engines {sorted(groups)}")
    return [groups[engine] for engine in range(engines)]


def address_widths(ctrl_text):
    body = find(r"function automatic logic \[3:0\] address_width.*?endfunction", ctrl_text, "address_width").group(0)
    limits = [(sv_number(limit), sv_number(width))
              for limit, width in re.findall(r"macro\s*<\s*([\d']+\w+)\)\s*begin\s*return\s+([\d']+\w+);", body)]
    otherwise = sv_number(find(r"else\s+begin\s*return\s+([\d']+\w+);", body, "the last address width").group(1))

    def width(macro):
        for limit, value in limits:
            if macro < limit:
                return value
        return otherwise
    return width


def march_elements(engine_text):
    descending = find(r"assign\s+descending\s*=\s*(.*?);", engine_text, "the descending decode").group(1)
    two_operations = find(r"assign\s+two_operations\s*=\s*(.*?);", engine_text, "the two-operation decode").group(1)
    read = find(r"assign\s+read\s*=\s*(.*?);", engine_text, "the read decode").group(1)
    value_block = find(r"always_comb begin\s*if \(!two_operations\) begin\s*value\s*=\s*(.*?);"
                       r"\s*end else if \(second\) begin\s*value\s*=\s*(.*?);"
                       r"\s*end else begin\s*value\s*=\s*(.*?);", engine_text, "the data decode")
    single_value, second_value, first_value = value_block.groups()
    last = sv_number(find(r"else if \(element != ([\d']+\w+)\) begin\s*element <= element \+", engine_text,
                          "the last element").group(1))

    elements = []
    for element in range(last + 1):
        two = sv_condition(two_operations, element=element)
        operations = []
        for second in ([False, True] if two else [False]):
            is_read = sv_condition(read, element=element, two_operations=two, second=second)
            if not two:
                data = sv_number(single_value)
            elif second:
                data = int(sv_condition(second_value, element=element))
            else:
                data = int(sv_condition(first_value, element=element))
            operations.append(f"{'r' if is_read else 'w'}{data}")
        direction = "down" if sv_condition(descending, element=element) else "up"
        elements.append((direction, operations))
    return elements


def drain_cycles(engine_text):
    return sv_number(find(r"localparam logic \[2:0\] DRAIN_CYCLES\s*=\s*([\d']+\w+);", engine_text, "DRAIN_CYCLES").group(1))


def wrapper_instances(core_text):
    instances = {}
    for wrapper, name, ports in re.findall(r"\n\s*(sram_\w+)\s+(u_\w+)\s*\((.*?)\);", core_text, re.S):
        index = int(find(r"\.bist_active\s*\(bist_active\[(\d+)\]\)", ports, f"the BIST index of {name}").group(1))
        address = find(r"\.bist_addr\s*\(bist_addr\[\d+\]\[(\d+):0\]\)", ports, f"the BIST address of {name}")
        instances[index] = (name, wrapper, int(address.group(1)) + 1)
    return instances


def netlist_macros(netlist_text, prefix):
    macros = {}
    for master, wrapper in re.findall(rf"\n\s*(RM_IHPSG13_\w+)\s+\\{re.escape(prefix)}(u_\w+)\.u_macro\s", netlist_text):
        macros[wrapper] = master
    engines = set(re.findall(r"g_engine\[(\d+)\]\.u_engine\.", netlist_text))
    return macros, len(engines)


def tap_facts(tap_text):
    """Instruction register, codes, data register lengths and the IDCODE value of the TAP."""
    width = int(find(r"logic\s*\[(\d+):0\]\s*instruction\s*;", tap_text, "the instruction register").group(1)) + 1
    codes = {name: format(sv_number(value), f"0{width}b")
             for name, value in re.findall(rf"localparam\s+logic\s*\[{width - 1}:0\]\s+(\w+)\s*=\s*([\d']+\w+);", tap_text)}
    idcode = sv_number(find(r"localparam\s+logic\s*\[31:0\]\s+IDCODE_VALUE\s*=\s*([\d']+\w+);", tap_text,
                            "IDCODE_VALUE").group(1))
    capture = format(sv_number(find(r"CAPTURE_IR:\s*instruction_shift\s*<=\s*([\d']+\w+);", tap_text,
                                    "the instruction capture").group(1)), f"0{width}b")
    reset = find(r"TEST_LOGIC_RESET:\s*instruction\s*<=\s*(\w+);", tap_text, "the reset instruction").group(1)
    shift = find(r"state == SHIFT_DR\) begin(.*?)endcase", tap_text, "the data register shift").group(1)
    lengths = {}
    for name, _, top in re.findall(r"(\w+):\s*data_shift(\[\d+:0\])?\s*<=\s*\{jtag_tdi,\s*data_shift\[(\d+)(?::1)?\]\};", shift):
        lengths[name] = int(top) + 1
    if not re.search(r"default:\s*data_shift\[0\]\s*<=\s*jtag_tdi;", shift):
        raise DescriptionError("other codes do not select a one-bit bypass")
    for name, bit in re.findall(r"(\w+):\s*data_shift\[(\d+)\]\s*<=\s*jtag_tdi;", shift):
        lengths[name] = int(bit) + 1
    lengths.pop("default", None)
    missing = sorted(set(lengths) - set(codes))
    if missing:
        raise DescriptionError(f"data registers {missing} have no instruction code")
    bypass = "1" * width
    if bypass in (codes[name] for name in lengths):
        raise DescriptionError(f"code {bypass} is taken, so the TAP has no bypass")
    ctrl_bits = {request: int(bit) for request, bit in
                 re.findall(r"mbist_(start|abort)_toggle\s*<=\s*mbist_\1_toggle\s*\^\s*\(?\s*data_shift\[(\d+)\]", tap_text)}
    if sorted(ctrl_bits) != ["abort", "start"]:
        raise DescriptionError("cannot find the start and abort bits of MBIST_CTRL")
    return {"width": width, "codes": codes, "idcode": idcode, "capture": capture, "reset": reset,
            "lengths": lengths, "bypass": bypass, "ctrl_bits": ctrl_bits}


def status_fields(ctrl_text, tap_text):
    """MBIST_STATUS from its least significant bit: name, first bit, width.

    The controller's status register crosses to jtag_tck, and the TAP's
    capture forms the word from the synchronized bits."""
    macros = int(find(r"localparam\s+int\s+MACRO_COUNT\s*=\s*(\d+);", ctrl_text, "MACRO_COUNT").group(1))
    fail_width = int(find(r"input\s+logic\s*\[(\d+):0\]\s*bist_fail", ctrl_text, "bist_fail").group(1)) + 1
    crossing_width = int(find(r"output\s+logic\s*\[(\d+):0\]\s*mbist_status", ctrl_text,
                              "the status register").group(1)) + 1
    terms = find(r"MBIST_STATUS:\s*data_shift\s*<=\s*\{([^;\n]*)\};", tap_text, "the status capture").group(1)
    known = {
        "status_fail": ("fail", fail_width),
        f"{{{macros}{{status_done}}}} & ~status_fail": ("pass", macros),
        "status_done": ("done", 1),
        "status_running": ("running", 1),
    }
    parts = [part.strip() for part in re.split(r",(?![^{]*\})", terms)]
    if parts and re.fullmatch(r"\d+'d0", parts[0]):
        parts = parts[1:]

    # revision 1 captures the controller's word whole, pass bits included
    if parts == ["status"]:
        terms = find(r"mbist_status\s*<=\s*\{([^;\n]*)\};", ctrl_text, "the status word").group(1)
        parts = [part.strip() for part in re.split(r",(?![^{]*\})", terms)]
        known = {
            "bist_fail": ("fail", fail_width),
            "{MACRO_COUNT{done}} & ~bist_fail": ("pass", macros),
            "done": ("done", 1),
            "bist_sel": ("running", 1),
        }
    fields = []
    position = 0
    for part in reversed(parts):
        if part not in known:
            raise DescriptionError(f"the status word holds {part!r}, which this description does not know")
        name, width = known[part]
        fields.append((name, position, width))
        position += width
    carried = sum(width for name, _, width in fields if name != "pass" or "bist_fail" in terms)
    if carried != crossing_width:
        raise DescriptionError(f"the status register has {crossing_width} bits and the capture reads {carried}")
    return macros, fields, position, crossing_width


def netlist_registers(netlist_text, prefix):
    """Register bits of an instance path in the netlist, by register name."""
    found = {}
    for name, bit in re.findall(rf"\\{re.escape(prefix)}\.(\w+)(?:\[(\d+)\])?\$_\w+\s", netlist_text):
        found.setdefault(name, set()).add(int(bit) if bit else 0)
    return {name: len(bits) for name, bits in found.items()}


def revision_version(path, idcode):
    """The IDCODE with its version field as the revision tie cells drive it."""
    if not path.exists():
        return idcode
    text = path.read_text()
    bits = {}
    for kind, bit in re.findall(r"sg13g2_tie(hi|lo)\s+\w+\s*\(\s*\.L_(?:HI|LO)\s*\(\s*version\[(\d+)\]\s*\)", text):
        bits[int(bit)] = 1 if kind == "hi" else 0
    if sorted(bits) != [28, 29, 30, 31]:
        sys.exit(f"mbist_description: {path} drives version bits {sorted(bits)}, not 31 to 28")
    version = sum(value << (bit - 28) for bit, value in bits.items())
    return (idcode & 0x0FFFFFFF) | (version << 28)


def describe(args, design="olr_chip", prefix="u_core."):
    rtl = Path(args.rtl)
    core_text = (rtl / "olr_core.sv").read_text()
    tap_text = (rtl / "jtag_tap.sv").read_text()
    ctrl_text = (rtl / "mbist_ctrl.sv").read_text()
    engine_text = (rtl / "mbist_engine.sv").read_text()
    netlist_text = Path(args.netlist).read_text()

    tap = tap_facts(tap_text)
    tap["idcode"] = revision_version(rtl / "revision_bits.sv", tap["idcode"])
    macro_count, fields, status_width, crossing_width = status_fields(ctrl_text, tap_text)
    engines = engine_count(core_text)
    groups = engine_groups(ctrl_text, engines)
    width = address_widths(ctrl_text)
    elements = march_elements(engine_text)
    drain = drain_cycles(engine_text)
    wrappers = wrapper_instances(core_text)
    masters, netlist_engines = netlist_macros(netlist_text, prefix)

    # the netlist must hold what the RTL describes
    tap_registers = netlist_registers(netlist_text, f"{prefix}u_jtag_tap")
    ctrl_registers = netlist_registers(netlist_text, f"{prefix}u_mbist_ctrl")
    expected = [
        ("instruction register", tap_registers.get("instruction"), tap["width"]),
        ("data shift register", tap_registers.get("data_shift"), max(tap["lengths"].values())),
        ("status register", ctrl_registers.get("mbist_status"), crossing_width),
    ]
    for what, seen, wanted in expected:
        if seen != wanted:
            raise DescriptionError(f"the netlist's {what} has {seen} bits, the RTL {wanted}")
    status_name = next(name for name, code in tap["codes"].items() if name.endswith("STATUS"))
    if tap["lengths"].get(status_name) != status_width:
        raise DescriptionError(f"{status_name} shifts {tap['lengths'].get(status_name)} bits of a {status_width}-bit word")
    if netlist_engines != engines:
        raise DescriptionError(f"the RTL has {engines} engines and the netlist {netlist_engines}")
    tested = sorted(macro for group in groups for macro in group)
    if tested != sorted(wrappers) or len(tested) != macro_count:
        raise DescriptionError(f"the engines test macros {tested}, the core has {sorted(wrappers)}")

    operations = sum(len(ops) for _, ops in elements)
    rows = []
    totals = []
    for engine, group in enumerate(groups):
        total = 0
        for order, macro in enumerate(group, start=1):
            name, wrapper, wrapper_bits = wrappers[macro]
            if name not in masters:
                raise DescriptionError(f"{name} has no macro in the netlist")
            master = masters[name]
            words = int(find(r"_(\d+)x\d+_", master, f"the size of {master}").group(1))
            bits = width(macro)
            if 2 ** bits != words or wrapper_bits != bits:
                raise DescriptionError(f"macro {macro} ({master}) has {words} words, the engine walks "
                                       f"{2 ** bits} and the wrapper takes {wrapper_bits} address bits")
            cycles = operations * words
            total += cycles
            rows.append((macro, engine, order, f"{prefix}{name}.u_macro", master, words, cycles))
        totals.append(total + drain)

    codes = tap["codes"]
    lengths = tap["lengths"]
    field = {name: (first, size) for name, first, size in fields}
    ctrl_name = next(name for name in codes if name.endswith("CTRL"))
    march = " ".join(f"{direction}({','.join(ops)})" for direction, ops in elements)
    instructions = [(name, codes[name], lengths[name]) for name in sorted(lengths, key=lambda name: codes[name])]
    instructions.append(("BYPASS", tap["bypass"], 1))

    def bits(name):
        first, size = field[name]
        return f"bit {first}" if size == 1 else f"bits {first + size - 1}:{first}"

    lines = [
        f"# MBIST of {design}, generated by scripts/mbist_description.py from {rtl}/ and {args.netlist}.",
        "# The TAP follows IEEE 1149.1 and has no boundary-scan register. Registers shift least significant bit first.",
        "# jtag_tdo changes on the falling edge of jtag_tck.",
        f"# Start: load {ctrl_name} and shift in a 1 at bit {tap['ctrl_bits']['start']} alone, which is acted on at "
        "Update-DR. A start clears every fail bit and starts all engines at once.",
        f"# Abort: a 1 at bit {tap['ctrl_bits']['abort']} of {ctrl_name} alone, or a TAP reset, stops the engines. "
        "Both bits set, or neither, do nothing.",
        f"# Read: load {status_name} and shift out {status_width} bits. Running is {bits('running')} and done is "
        f"{bits('done')}.",
        f"# Macro i has passed when done is set, bit {field['pass'][0]}+i is 1 and bit {field['fail'][0]}+i is 0. "
        f"It has failed when bit {field['fail'][0]}+i is 1.",
        f"# Duration: clk cycles from the engines' start until the last engine is done, {drain} drain cycles included.",
        f"ir_length {tap['width']}",
        f"ir_capture {tap['capture']}",
        f"ir_reset {tap['reset']}",
    ]
    lines += [f"instruction {name} {code} {length}" for name, code, length in instructions]
    lines.append(f"idcode 0x{tap['idcode']:08X}")
    lines += [f"ctrl {request} {bit}" for request, bit in sorted(tap["ctrl_bits"].items(), key=lambda item: item[1])]
    lines += [f"status {name} {first} {size}" for name, first, size in fields]
    lines += [
        f"algorithm March C-, {len(elements)} elements, {operations} operations a word, one operation a clk cycle",
        f"elements {march}",
        f"engines {engines}",
        f"macros {macro_count}",
        "# macro, engine, order within the engine, instance, master, words, clk cycles",
    ]
    for macro, engine, order, instance, master, words, cycles in sorted(rows):
        lines.append(f"macro {macro} engine {engine} order {order} instance {instance} master {master} "
                     f"words {words} cycles {cycles}")
    lines += [f"engine {engine} cycles {total}" for engine, total in enumerate(totals)]
    lines.append(f"duration {max(totals)}")
    Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the MBIST description from the RTL and the netlist")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--design", default="olr_chip", help="the netlist's top")
    parser.add_argument("--prefix", default="u_core.", help="path of the core's instances in the netlist")
    args = parser.parse_args()
    try:
        describe(args, args.design, args.prefix)
    except (DescriptionError, OSError) as error:
        print(f"mbist_description: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
