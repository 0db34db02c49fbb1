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


def engine_count(top_text):
    return int(find(r"parameter\s+int\s+MBIST_ENGINES\s*=\s*(\d+)", top_text, "MBIST_ENGINES in the top").group(1))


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


def netlist_macros(netlist_text):
    macros = {}
    for master, wrapper in re.findall(r"\n\s*(RM_IHPSG13_\w+)\s+\\u_core\.(u_\w+)\.u_macro\s", netlist_text):
        macros[wrapper] = master
    engines = set(re.findall(r"g_engine\[(\d+)\]\.u_engine\.", netlist_text))
    return macros, len(engines)


def describe(args):
    rtl = Path(args.rtl)
    top_text = (rtl / "olr_chip.sv").read_text()
    core_text = (rtl / "olr_core.sv").read_text()
    ctrl_text = (rtl / "mbist_ctrl.sv").read_text()
    engine_text = (rtl / "mbist_engine.sv").read_text()
    netlist_text = Path(args.netlist).read_text()

    engines = engine_count(top_text)
    groups = engine_groups(ctrl_text, engines)
    width = address_widths(ctrl_text)
    elements = march_elements(engine_text)
    drain = drain_cycles(engine_text)
    wrappers = wrapper_instances(core_text)
    masters, netlist_engines = netlist_macros(netlist_text)

    if netlist_engines != engines:
        raise DescriptionError(f"the RTL has {engines} engines and the netlist {netlist_engines}")
    tested = sorted(macro for group in groups for macro in group)
    if tested != sorted(wrappers):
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
            rows.append((engine, order, macro, f"u_core.{name}.u_macro", master, words, cycles))
        totals.append(total + drain)

    march = " ".join(f"{direction}({','.join(ops)})" for direction, ops in elements)
    lines = [
        "MBIST of olr_chip",
        f"Generated by scripts/mbist_description.py from {rtl}/ and {args.netlist}.",
        "",
        f"Algorithm: March C-, {len(elements)} elements, {operations} operations a word, one operation a clk cycle.",
        f"Elements: {march}",
        f"Engines: {engines}, started together by the TAP. Each tests its macros in the order below.",
        "Macro: the index of its pass and fail bits in MBIST_STATUS.",
        "",
        f"{'engine':<7}{'order':<7}{'macro':<7}{'instance':<38}{'master':<34}{'words':>7}{'cycles':>9}",
    ]
    for engine, order, macro, instance, master, words, cycles in rows:
        lines.append(f"{engine:<7}{order:<7}{macro:<7}{instance:<38}{master:<34}{words:>7}{cycles:>9}")
    lines.append("")
    lines.append(f"Engine cycles, with {drain} drain cycles after the last operation:")
    for engine, total in enumerate(totals):
        lines.append(f"  engine {engine}: {total}")
    lines.append(f"Full test: {max(totals)} cycles from the engines' start to the last done.")
    Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the MBIST description from the RTL and the netlist")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        describe(args)
    except (DescriptionError, OSError) as error:
        print(f"mbist_description: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
