#!/usr/bin/env python3
"""Writes truncated_run/power/instances.tsv: a power table cut off inside a line."""
from pathlib import Path

cells = ["sg13g2_sdfrbpq_1", "sg13g2_nand2_1", "sg13g2_buf_2", "sg13g2_inv_1"]
lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
for index in range(300):
    internal = 1.0e-6 + index * 1.0e-9
    switching = 5.0e-7
    leakage = 4.0e-12
    total = internal + switching + leakage
    lines.append(f"u_core.u_framer.cell_{index}\t{cells[index % len(cells)]}\t{internal}\t{switching}\t{leakage}\t{total}")
lines[-1] = lines[-1][:lines[-1].index("\t", len("u_core.u_framer.cell_")) + 8]

output = Path(__file__).parent / "truncated_run" / "power" / "instances.tsv"
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(lines) + "\n")
