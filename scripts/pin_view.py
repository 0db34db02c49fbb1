#!/usr/bin/env python3
"""Write a Liberty view of a hard macro that holds its pins and nothing else.

CI has no hand-off of the macro, whose timing views need the macro's own
sign-off extraction. This view lets the top be synthesized, placed and
checked early: it has the macro's pins, buses, directions, clocks and area
from its LEF, and no arc, check, load or power. Timing through the macro is
therefore not judged with it.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_hier_floorplan as floorplan  # noqa: E402

# the kit's corners, as its cell libraries name them
CORNERS = {"slow": (1.08, 125.0), "typical": (1.2, 25.0), "fast": (1.32, -40.0)}


def lef_pins(path, macro):
    """Pin names and directions of one macro in a LEF."""
    pins = {}
    name = None
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif inside and name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif inside and name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif inside and name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="olr_core")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--clocks", nargs="+", default=["clk", "spi_sck", "jtag_tck"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lef = floorplan.Lef()
    lef.read(args.lef)
    if args.macro not in lef.macros:
        sys.exit(f"{args.lef} holds no macro {args.macro}")
    width, height = lef.macros[args.macro]["size"]
    pins = lef_pins(args.lef, args.macro)
    signals = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    supplies = {n: p["use"] for n, p in pins.items() if p["use"] in ("POWER", "GROUND")}
    undirected = [n for n, p in signals.items() if p["direction"] not in ("input", "output", "inout")]
    if undirected or not signals or sorted(supplies.values()) != ["GROUND", "POWER"]:
        sys.exit(f"{args.lef}: pins without a direction {undirected[:3]}, or not one power and one ground pin")

    buses = {}
    singles = []
    for name in signals:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    for bus, bits in buses.items():
        if sorted(bits) != list(range(len(bits))):
            sys.exit(f"{args.lef}: bus {bus} has bits {sorted(bits)}, not 0 to {len(bits) - 1}")

    voltage, temperature = CORNERS[args.corner]
    power = next(n for n, use in supplies.items() if use == "POWER")
    ground = next(n for n, use in supplies.items() if use == "GROUND")
    lines = [f"/* pins only, for CI: written by scripts/pin_view.py from {args.lef}; no arcs, checks, loads or power */",
             f"library ({args.macro}_pins_{args.corner}) {{",
             "  delay_model : table_lookup;", '  time_unit : "1ns";', '  voltage_unit : "1V";',
             '  current_unit : "1uA";', '  pulling_resistance_unit : "1kohm";', "  leakage_power_unit : 1pW;",
             "  capacitive_load_unit (1,pF);", "  nom_process : 1.0;", f"  nom_temperature : {temperature};",
             f"  nom_voltage : {voltage};", f'  voltage_map("{power}", {voltage});', f'  voltage_map("{ground}", 0.00);']
    for bus, bits in sorted(buses.items()):
        lines += [f'  type ("{bus}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(bits)};", f"    bit_from : {len(bits) - 1};", "    bit_to : 0;", "  }"]
    lines += [f'  cell ("{args.macro}") {{', f"    area : {width * height:.3f};", "    is_macro_cell : true;",
              f'    pg_pin("{power}") {{', "      pg_type : primary_power;", f'      voltage_name : "{power}";', "    }",
              f'    pg_pin("{ground}") {{', "      pg_type : primary_ground;", f'      voltage_name : "{ground}";', "    }"]
    for name in sorted(singles):
        lines += [f'    pin("{name}") {{', f"      direction : {signals[name]['direction']};"]
        if name in args.clocks:
            lines.append("      clock : true;")
        lines.append("    }")
    for bus, bits in sorted(buses.items()):
        direction = {signals[f"{bus}[{bit}]"]["direction"] for bit in bits}
        if len(direction) != 1:
            sys.exit(f"{args.lef}: bus {bus} mixes directions {sorted(direction)}")
        lines += [f'    bus("{bus}") {{', f'      bus_type : "{bus}";', f"      direction : {direction.pop()};", "    }"]
    lines += ["  }", "}"]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(singles)} pins and {len(buses)} buses of {args.macro}, no arcs")


if __name__ == "__main__":
    main()
