#!/usr/bin/env python3
"""Prove that a mutant of the RTL changes no output of the unit it is proved on.

The case is a patch on the RTL folder. Its comment lines before the diff give
the unit ("# top MODULE"), the modules cut out of it ("# cut MODULE ...") and
the time limit of the solver ("# seconds N"), and optionally an output of the
RTL up to whose first high cycle the outputs are compared ("# until OUTPUT").
A fault case names instead the proof whose settings it takes ("# settings NAME").
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "proofs" / "mutant_models.sv"
ARRAYS = ["sram_array_1024x64", "sram_array_512x32", "sram_array_256x32"]


def read_case(path):
    settings = {"top": None, "cut": [], "seconds": None, "until": None}
    # a fault case takes the settings of the proof that it must fail
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[:2] == ["#", "settings"]:
            return read_case(ROOT / "proofs" / "mutants" / f"{words[2]}.patch")
    for line in path.read_text().splitlines():
        if line.startswith("--- "):
            break
        words = line.split()
        if len(words) >= 2 and words[0] == "#" and words[1] in settings:
            if words[1] == "cut":
                settings["cut"] += words[2:]
            else:
                settings[words[1]] = words[2]
    if not settings["top"] or not settings["seconds"]:
        sys.exit(f"mutant proof: {path} names no top or no seconds")
    settings["seconds"] = int(settings["seconds"])
    return settings


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\nkilled after {timeout} s\n")
            return 124


def read_design(files, top, cuts, name):
    blackboxes = " ".join(f"--blackboxed-module {module}" for module in cuts + ARRAYS)
    sources = " ".join(str(file) for file in files)
    return "\n".join([
        f"read_slang --top {top} {blackboxes} --blackboxed-module sg13g2_slgcp_1 --ignore-assertions {MODELS} {sources}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        # the x arms of full cases, which no input reaches
        "opt_expr -mux_undef",
        # a cut module's outputs become inputs and its inputs outputs
        "expose -evert " + " ".join(f"{top}/t:{module}" for module in cuts + ARRAYS),
        "opt_clean",
        f"rename {top} {name}",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="RTL folder with files.f")
    parser.add_argument("--case", required=True, help="patch of the mutant, with its settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = Path(args.case).resolve()
    settings = read_case(case)
    sources = Path(args.sources).resolve()
    out = Path(args.out).resolve()
    name = case.stem
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # mutated copy
    mutated = out / "mutated"
    shutil.copytree(sources, mutated)
    with open(case) as patch:
        status = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(mutated)], stdin=patch, capture_output=True, text=True)
    if status.returncode != 0:
        print(status.stdout + status.stderr)
        sys.exit(f"mutant proof {name}: the patch does not apply")
    if subprocess.run(["diff", "-rq", str(sources), str(mutated)], capture_output=True).returncode == 0:
        sys.exit(f"mutant proof {name}: the patch changes nothing")

    names = [Path(line.strip()).name for line in (sources / "files.f").read_text().split()
             if line.strip() and not line.strip().endswith("olr_chip.sv")]

    # miter of the two units, outputs compared
    script = "\n".join([
        read_design([sources / file for file in names], settings["top"], settings["cut"], "gold"),
        "design -stash gold",
        read_design([mutated / file for file in names], settings["top"], settings["cut"], "gate"),
        "design -copy-from gold -as gold gold",
        "miter -equiv -flatten -make_outputs gold gate miter",
        "hierarchy -top miter",
        f"write_rtlil {out}/miter.il",
        f"write_json {out}/miter.json",
    ])
    (out / "miter.ys").write_text(script + "\n")
    if run(["yosys", "-q", "-s", str(out / "miter.ys")], out / "miter.log") != 0:
        print((out / "miter.log").read_text()[-3000:])
        sys.exit(f"mutant proof {name}: the miter was not built, see {out}/miter.log")

    # every flip-flop on clk, with the clock gates as enables
    if run([sys.executable, str(ROOT / "proofs" / "gated_to_enable.py"), str(out / "miter.il"),
            str(out / "miter_sync.il")], out / "gated_to_enable.log") != 0:
        print((out / "gated_to_enable.log").read_text())
        sys.exit(f"mutant proof {name}: the clock gates were not turned into enables")
    print((out / "gated_to_enable.log").read_text().strip())
    model = (out / "miter_sync.il").read_text()
    clocks = set(re.findall(r"^    connect \\CLK (.+)$", model, re.M))
    if clocks != {"\\in_clk"}:
        sys.exit(f"mutant proof {name}: flip-flops on clocks other than clk: {sorted(clocks)}")
    if "parameter \\CLK_POLARITY 0" in model:
        sys.exit(f"mutant proof {name}: flip-flops on the falling edge of clk")

    # the reset of the unit is low in the first step, and every input is free
    ports = json.loads((out / "miter.json").read_text())["modules"]["miter"]["ports"]
    inputs = [(port, len(info["bits"])) for port, info in ports.items() if info["direction"] == "input"]
    if ("in_rst_n", 1) not in inputs:
        sys.exit(f"mutant proof {name}: the unit has no rst_n input")

    def escaped(port):
        return port if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", port) else f"\\{port} "

    lines = ["module proof_top (", "  output logic trigger,"]
    lines += [f"  input  logic [{width - 1}:0] {escaped(port)}," for port, width in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "", "  logic started = 1'b0;", "  logic differ;", "", "  always @($global_clock) started <= 1'b1;", ""]
    lines += ["  miter u_miter ("]
    lines += [f"    .{escaped(port)}({escaped(port)}{' & started' if port == 'in_rst_n' else ''})," for port, _ in inputs]
    until = settings["until"]
    if until:
        if f"gold_{until}" not in ports:
            sys.exit(f"mutant proof {name}: {settings['top']} has no output {until}")
        lines += [f"    .gold_{until} (gold_{until}),"]
    lines += ["    .trigger (differ)", "  );", ""]
    if until:
        # outputs count only up to the first time that the named output of the RTL is high
        lines += [f"  logic [{len(ports['gold_' + until]['bits']) - 1}:0] gold_{until};", "  logic seen = 1'b0;", "",
                  f"  always @($global_clock) if (|gold_{until}) seen <= 1'b1;", "",
                  f"  assign trigger = differ & ~seen & ~|gold_{until};"]
    else:
        lines += ["  assign trigger = differ;"]
    lines += ["", "endmodule"]
    (out / "proof_top.sv").write_text("\n".join(lines) + "\n")

    # registers with a reset start at their reset value, all others anywhere
    (out / "model.ys").write_text("\n".join([
        f"read_rtlil {out}/miter_sync.il",
        "sim -resetn in_rst_n -rstlen 1 -n 1 -w miter",
        f"read_verilog -formal -sv {out}/proof_top.sv",
        "hierarchy -top proof_top",
        "proc",
        "flatten",
        "async2sync",
        "dffunmap",
        "techmap",
        "opt -fast -keepdc -nodffe -nosdff",
        "dffunmap",
        "setundef -undriven -anyseq",
        "aigmap",
        "opt_clean",
        f"write_aiger -zinit {out}/model.aig",
        ""]))
    if run(["yosys", "-q", "-s", str(out / "model.ys")], out / "model.log") != 0:
        print((out / "model.log").read_text()[-3000:])
        sys.exit(f"mutant proof {name}: the model was not built, see {out}/model.log")

    # equal registers are merged by induction first, then the rest is proved for all depths
    seconds = settings["seconds"]
    script = f"read_aiger {out}/model.aig; print_stats; strash; dprove -v -T {seconds}; print_status"
    (out / "abc.cmd").write_text(script + "\n")
    began = time.monotonic()
    result = run(["yosys-abc", "-c", script], out / "proof.log", timeout=seconds + 120)
    took = time.monotonic() - began
    log = (out / "proof.log").read_text()
    for line in log.splitlines():
        if re.search(r"i/o =|Latch-corr|Networks are|Property|Status =", line):
            print(re.sub(r"\x1b\[[0-9;]*m", "", line))
    if result == 0 and "Networks are equivalent" in log and "Status = 1 " in log:
        scope = f" until {settings['until']} is first high" if settings["until"] else ""
        print(f"mutant proof {name}: PASS in {took:.0f} s, every output of {settings['top']} is equal from reset{scope}")
        return 0
    if "NOT EQUIVALENT" in log or "Status = 0 " in log:
        print(f"mutant proof {name}: FAIL in {took:.0f} s, outputs differ (trace found)")
    else:
        print(f"mutant proof {name}: FAIL in {took:.0f} s, no answer within {seconds} s")
    return 1


if __name__ == "__main__":
    sys.exit(main())
