#!/usr/bin/env python3
"""Write the small sign-off reports of the drop sum's cases.

Each folder holds a report.json with an ir check and the node voltages of its
ir/ folder, whose worst node gives the drop of the item. The top's good
report with the macro's two runs passes; each bad case differs in one fault.
"""

import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
SUPPLY = 1.2


def write(folder, drops, verdict="PASS", omit=(), claims=None):
    (HERE / folder / "ir").mkdir(parents=True, exist_ok=True)
    items = []
    for rail, pct in drops.items():
        volts = pct / 100.0 * SUPPLY
        worst = SUPPLY - volts if rail == "VDD" else volts
        other = SUPPLY - volts / 3 if rail == "VDD" else volts / 3
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage",
                f"cell_a,{rail},Metal1,10.0000,20.0000,{worst:.6f}",
                f"cell_b,{rail},Metal1,30.0000,40.0000,{other:.6f}"]
        (HERE / folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(rows) + "\n")
        if rail not in omit:
            claim = (claims or {}).get(rail, pct)
            items.append({"name": f"drop/{rail}", "status": "pass",
                          "text": f"{claim:g} % (at most 0.8), {volts * 1000:.3g} mV at cell_a (10, 20)"})
    report = {"name": folder, "verdict": verdict,
              "checks": {"ir": {"status": "pass", "items": items}}}
    (HERE / folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")


def main():
    write("top", {"VDD": 0.41, "VSS": 0.35})
    write("macro", {"VDD": 0.0385, "VSS": 0.030417})
    write("shifted", {"VDD": 0.038583, "VSS": 0.03075}, verdict="PARTIAL")
    write("missing_figure", {"VDD": 0.41, "VSS": 0.35}, omit=("VSS",))
    write("over_limit", {"VDD": 1.58, "VSS": 0.35})
    write("nodes_differ", {"VDD": 0.41, "VSS": 0.35}, claims={"VSS": 0.2})


if __name__ == "__main__":
    main()
