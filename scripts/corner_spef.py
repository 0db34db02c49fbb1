#!/usr/bin/env python3
"""Write the parasitics of each corner from the flow's extraction, scaled by the kit's corner rules."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402


def total_capacitance(path):
    total = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if nets == 0:
        raise ValueError(f"{path} holds no net")
    return total, nets


def scale_capacitance(source, target, factor, note):
    """Scale every capacitance: the net totals and the ground and coupling entries."""
    section = None
    with open(source) as stream, open(target, "w") as out:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise ValueError(f"{source}:{number}: capacitance unit is not 1 PF")
            if line.startswith("*DESIGN "):
                out.write(line)
                out.write(f"// {note}\n")
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                words[2] = f"{float(words[2]) * factor:.6g}"
                out.write(" ".join(words) + "\n")
                continue
            if line.startswith("*"):
                section = line.split()[0]
                out.write(line)
                continue
            words = line.split()
            if section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                out.write(" ".join(words) + "\n")
            else:
                out.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="flow.spef and kit_min, kit_nom and kit_max.spef")
    parser.add_argument("--settings", default="flow/settings.tcl", help="handoff_rc gives each corner's rule set")
    parser.add_argument("--output", required=True, help="file name with CORNER in place of the corner's name")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    try:
        corners = flow_settings.words(flow_settings.load(args.settings, core_side=0), "handoff_rc")
        totals = {rc: total_capacitance(folder / f"kit_{rc}.spef") for rc in ("min", "nom", "max")}
        flow_total, flow_nets = total_capacitance(folder / "flow.spef")
        for rc, (total, nets) in totals.items():
            if nets != flow_nets:
                raise ValueError(f"kit_{rc}.spef has {nets} nets, flow.spef {flow_nets}")
        lines = [f"flow rules: {flow_nets} nets, {flow_total:.2f} pF"]
        for corner, rc in zip(corners[0::2], corners[1::2]):
            if rc not in totals:
                raise ValueError(f"corner {corner} names rules {rc!r}")
            factor = totals[rc][0] / totals["nom"][0]
            note = (f"{corner}: capacitance of the flow's rules times {factor:.4f}, the {rc} over nom ratio "
                    f"of the kit's rule sets on this layout; resistance as extracted")
            target = Path(args.output.replace("CORNER", corner))
            scale_capacitance(folder / "flow.spef", target, factor, note)
            lines.append(f"{corner}: kit {rc} {totals[rc][0]:.2f} pF over kit nom {totals['nom'][0]:.2f} pF, "
                         f"factor {factor:.4f}, {flow_total * factor:.2f} pF in {target.name}")
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        sys.exit(f"corner_spef: {error}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
