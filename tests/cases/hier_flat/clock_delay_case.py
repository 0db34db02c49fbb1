#!/usr/bin/env python3
"""Write a copy of the top's netlist with three delay cells between the clk pad and the macro's clk pin.

At the slow corner they add about 1.8 ns to every sink, so the insertion, the host's share and the
shift clocks' match at the macro's pins all miss.
"""
# expect exceeds 3.5 ns
# expect the host's pad and wiring take
# expect reach the macro's pins
# expect hier_clock_tree: 3 faults

import argparse
import re
import sys
from pathlib import Path

DELAY = "sg13g2_dlygate4sd3_1"
STAGES = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    core = re.search(r"\bolr_core\s+u_core\s*\((.*?)\);", text, re.S)
    if core is None:
        sys.exit(f"clock_delay_case: {args.netlist} has no instance u_core of olr_core")
    pin = re.search(r"\.clk\s*\(\s*([^()\s]+)\s*\)", core.group(1))
    if pin is None:
        sys.exit(f"clock_delay_case: u_core has no clk connection in {args.netlist}")
    net = pin.group(1)

    nets = [net] + [f"clock_case_delay_{stage}" for stage in range(STAGES)]
    cells = [f"  {DELAY} clock_case_delay_cell_{stage} (.A({nets[stage]}), .X({nets[stage + 1]}));"
             for stage in range(STAGES)]
    start, end = core.span(1)
    connections = core.group(1)[:pin.start()] + f".clk({nets[-1]})" + core.group(1)[pin.end():]
    text = text[:start] + connections + text[end:]
    module = re.search(r"\bmodule\s+olr_chip\b[^;]*;", text)
    if module is None:
        sys.exit(f"clock_delay_case: {args.netlist} has no module olr_chip")
    declarations = "".join(f"\n  wire {name};" for name in nets[1:])
    text = text[:module.end()] + declarations + text[module.end():]
    closing = text.index("endmodule", module.end())
    text = text[:closing] + "\n".join(cells) + "\n" + text[closing:]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.output}: {STAGES} delay cells between {net} and u_core/clk")


if __name__ == "__main__":
    main()
