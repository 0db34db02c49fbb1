#!/usr/bin/env python3
"""Write the small floorplan cases for tests/test_check_floorplan.sh.

A reduced chip of seven macros, one pad of each kind per side and two scan
chains of one flop, laid out as the flow lays out the full chip. The bad cases
differ from the good one in one fault each.
"""

import math
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000
SITE, ROW = 0.48, 3.78
OFFSET = 60.0 + 180.0 + 140.0
CORE_SIDE = 1612.8
HALO = 40.0
BIG = (784.48, 336.46)
FIFO = (416.64, 191.34)
RS = (416.64, 118.78)
PADS = {
    "east": ["u_pad_vdd_e0", "clk"],
    "north": ["u_pad_vss_n0", "dsp_data[0]"],
    "west": ["u_pad_iovdd_w0", "host_data[0]", "host_data[1]"],
    "south": ["u_pad_iovss_s0", "scan_en"],
}
SUPPLY = {"u_pad_vdd_e0": "sg13g2_IOPadVdd", "u_pad_vss_n0": "sg13g2_IOPadVss",
          "u_pad_iovdd_w0": "sg13g2_IOPadIOVdd", "u_pad_iovss_s0": "sg13g2_IOPadIOVss"}
PORT_PADS = {"clk": "sg13g2_IOPadIn", "dsp_data[0]": "sg13g2_IOPadOut30mA",
             "host_data[0]": "sg13g2_IOPadIn", "host_data[1]": "sg13g2_IOPadIn", "scan_en": "sg13g2_IOPadIn"}
PAD_ORIENT = {"east": "W", "north": "FS", "west": "FW", "south": "N"}
FILLERS = [("sg13g2_Filler10000", 50), ("sg13g2_Filler4000", 20), ("sg13g2_Filler2000", 10),
           ("sg13g2_Filler1000", 5), ("sg13g2_Filler400", 2), ("sg13g2_Filler200", 1)]


def dbu(value):
    return int(round(value * UNITS))


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def layout(rotated_macro=None):
    x0 = math.ceil(OFFSET / SITE - 1e-9) * SITE
    y0 = math.ceil(OFFSET / ROW - 1e-9) * ROW
    rows = round(CORE_SIDE / ROW)
    x1 = x0 + round(CORE_SIDE * CORE_SIDE / (rows * ROW) / SITE) * SITE
    y1 = y0 + rows * ROW
    die = (x1 + x0, y1 + y0)
    components = []

    # macros as the floorplan places them
    east = snap(x1 - HALO - BIG[0] - x0, SITE) + x0
    tone_y = snap(y1 - HALO - BIG[1] - y0, ROW) + y0
    middle_y = snap(tone_y - 240 - BIG[1] - y0, ROW) + y0
    south_y = snap(middle_y - 280 - BIG[1] - y0, ROW) + y0
    west = x0 + HALO
    fifo_top = snap(y1 - HALO - FIFO[1] - y0, ROW) + y0
    fifo_bottom = snap(fifo_top - 160 - FIFO[1] - y0, ROW) + y0
    rs_top = snap(fifo_bottom - 280 - RS[1] - y0, ROW) + y0
    rs_bottom = snap(rs_top - 160 - RS[1] - y0, ROW) + y0
    macros = [
        ("u_core.u_table_bank0.u_macro", "RM_IHPSG13_1P_1024x64_c2_bm_bist", east, tone_y, "N"),
        ("u_core.u_interleaver_bank0.u_macro", "RM_IHPSG13_1P_1024x64_c2_bm_bist", east, middle_y, "N"),
        ("u_core.u_interleaver_bank1.u_macro", "RM_IHPSG13_1P_1024x64_c2_bm_bist", east, south_y, "FS"),
        ("u_core.u_fifo_bank0.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", west, fifo_top, "N"),
        ("u_core.u_fifo_bank1.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", west, fifo_bottom, "FS"),
        ("u_core.u_rs_buffer0.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", west, rs_top, "N"),
        ("u_core.u_rs_buffer1.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", west, rs_bottom, "FS"),
    ]
    for name, master, x, y, orient in macros:
        if name == rotated_macro:
            orient = "W"
        components.append((name, master, "FIRM", x, y, orient))

    # two scan flops in the south band
    for index in range(2):
        components.append((f"u_core.dsp_data_q[{index}]", "sg13g2_sdfrbpq_1", "PLACED",
                           x0 + 600 + 10 * index, y0 + 30.24, "N"))

    # pad ring: corners snapped to whole microns, pads spread with fillers between
    corner_far_x = math.floor(die[0] - OFFSET + 60.0)
    corner_far_y = math.floor(die[1] - OFFSET + 60.0)
    components += [
        ("IO_CORNER_SOUTH_WEST_INST", "sg13g2_Corner", "FIXED", 140, 140, "N"),
        ("IO_CORNER_NORTH_WEST_INST", "sg13g2_Corner", "FIXED", 140, corner_far_y, "FS"),
        ("IO_CORNER_SOUTH_EAST_INST", "sg13g2_Corner", "FIXED", corner_far_x, 140, "FN"),
        ("IO_CORNER_NORTH_EAST_INST", "sg13g2_Corner", "FIXED", corner_far_x, corner_far_y, "S"),
    ]
    pads = {}
    for side, entries in PADS.items():
        end = corner_far_x if side in ("north", "south") else corner_far_y
        length = end - 320
        gap = (length - 80 * len(entries)) // (len(entries) + 1)
        position = 320
        cells = []
        for index, entry in enumerate(entries):
            cells.append(("gap", gap))
            name = entry if entry in SUPPLY else "u_pad_" + entry.replace("[", "_").replace("]", "")
            cells.append((name, 80, SUPPLY.get(entry) or PORT_PADS[entry]))
            if entry not in SUPPLY:
                pads[entry] = name
        cells.append(("gap", end - 320 - 80 * len(entries) - gap * len(entries)))
        filler = 0
        for cell in cells:
            if cell[0] == "gap":
                remaining = cell[1]
                for master, width in FILLERS:
                    while remaining >= width:
                        components.append(ring_cell(f"IO_FILL_{side}_{filler}", master, side, position,
                                                    die, corner_far_x, corner_far_y))
                        position += width
                        remaining -= width
                        filler += 1
            else:
                components.append(ring_cell(cell[0], cell[2], side, position, die, corner_far_x, corner_far_y))
                position += cell[1]
    return die, components, pads, (x0, y0, x1, y1)


def ring_cell(name, master, side, position, die, far_x, far_y):
    if side == "south":
        return (name, master, "FIXED", position, 140, "N")
    if side == "north":
        return (name, master, "FIXED", position, far_y, "FS")
    if side == "east":
        return (name, master, "FIXED", far_x, position, "W")
    return (name, master, "FIXED", 140, position, "FW")


def write_def(path, rotated_macro=None):
    die, components, pads, core = layout(rotated_macro)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN olr_chip ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, status, x, y, orient in components:
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pads)} ;"]
    for port in pads:
        lines.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL ;")
    lines += ["END PINS"]

    # core ring straps onto the east and north pad rows
    x0, y0, x1, y1 = core
    vdd = f"( {dbu(x1 + 20)} {dbu(y0 + 200)} ) ( {dbu(x1 + 120)} {dbu(y0 + 200)} )"
    vss = f"( {dbu(x0 + 200)} {dbu(y1 + 20)} ) ( {dbu(x0 + 200)} {dbu(y1 + 120)} )"
    lines += ["SPECIALNETS 2 ;",
              f"    - VDD ( * vdd ) + USE POWER\n      + ROUTED TopMetal2 10000 + SHAPE STRIPE {vdd} ;",
              f"    - VSS ( * vss ) + USE GROUND\n      + ROUTED TopMetal1 10000 + SHAPE STRIPE {vss} ;",
              "END SPECIALNETS", f"NETS {len(pads) + 2} ;"]
    for port, pad in pads.items():
        lines.append(f"    - {port} ( PIN {port} ) ( {pad} pad ) + USE SIGNAL ;")
    for index in range(2):
        lines.append(f"    - scan_in_{index} ( {pads[f'host_data[{index}]']} p2c ) "
                     f"( u_core.dsp_data_q[{index}] SCD ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("# generated by make_cases.py\n" + "\n".join(lines))


def write_settings(path, extra=""):
    lists = "\n".join(f"set pads_{side} {{{' '.join(entries)}}}" for side, entries in PADS.items())
    path.write_text(f"""# generated by make_cases.py
set core_side {CORE_SIDE}
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
{lists}
set scan_chain_count 2
set utilization_range {{35.0 50.0}}
{extra}""")


def main():
    write_settings(HERE / "settings.tcl")
    write_settings(HERE / "settings_wrong_layer.tcl", "set max_routing_layer Metal5\n")
    write_def(HERE / "good.def")
    write_def(HERE / "rotated_macro.def", rotated_macro="u_core.u_interleaver_bank1.u_macro")
    chains = ("chain 0 scan_in host_data[0] scan_out dsp_data[0] length 1\n  u_core.dsp_data_q[0] clk:rise\n"
              "chain 1 scan_in host_data[1] scan_out dsp_data[1] length 1\n  u_core.dsp_data_q[1] clk:rise\n")
    (HERE / "chains.txt").write_text("# generated by make_cases.py\n" + chains)
    crossed = chains.replace("q[0] clk", "q[2] clk").replace("q[1] clk", "q[0] clk").replace("q[2] clk", "q[1] clk")
    (HERE / "chains_crossed.txt").write_text("# generated by make_cases.py\n" + crossed)


if __name__ == "__main__":
    main()
