#!/usr/bin/env python3
"""Point the file list and design description of revision 2 at the patched copies of rtl/ and tb/.

Every output is generated: files.f is rewritten in place inside the copy, and design.json is
written from the checkout's design.json, with the bench runs of eco/bench_runs.txt added. With
--core-output, the hard macro's description is written too. Its RTL is the patched list less the
chip's top, and its bench is revision 2's, with the patched chip around the macro, which stands
at the instance that the bench and the chip's top give it.
"""

import argparse
import copy
import json
import re
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/")


def copied(path, sources):
    return f"{sources}/{path}" if path.startswith(COPIED) else path


def instance_of(module, files):
    """The one instance name of module in files; a second or a missing one is refused."""
    pattern = re.compile(rf"^\s*{module}\s+(\w+)\s*\(", re.M)
    found = [name for path in files for name in pattern.findall(Path(path).read_text())]
    if len(found) != 1:
        sys.exit(f"{module} is instantiated {len(found)} times in {' '.join(files)}, where exactly one instance was expected")
    return found[0]


def core_design(design, core_top, sdc, flow_config):
    """The macro's description: the chip's RTL less its top, tested where it stands in the chip's bench."""
    chip_top = design["top"]
    chip_files = [path for path in design["files"] if Path(path).name == f"{chip_top}.sv"]
    if len(chip_files) != 1:
        sys.exit(f"the file list names {len(chip_files)} files of the chip's top {chip_top}, where exactly one was expected")
    core = copy.deepcopy(design)
    core["top"] = core_top
    core["files"] = [path for path in design["files"] if path not in chip_files]

    bench = core["bench"]
    bench_instance = instance_of(chip_top, bench["files"])
    core_instance = instance_of(core_top, chip_files)
    bench["files"] = chip_files + bench["files"]
    bench["instance"] = f"{bench_instance}.{core_instance}"

    core["flow"] = {"config": flow_config, "sdc": [sdc]}
    return core


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sources", required=True, help="folder holding the patched rtl/ and tb/, from the checkout")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", default="eco/bench_runs.txt", help="plusargs of added bench runs, one run a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--core-output", help="the hard macro's description, written only when given")
    parser.add_argument("--core-top", default="olr_core")
    parser.add_argument("--core-sdc", default="constraints/olr_core/flow.sdc")
    parser.add_argument("--core-flow-config", default="macro.mk")
    args = parser.parse_args()
    sources = args.sources.rstrip("/")

    # the patched list, so that a file the patch adds reaches synthesis and the sign-off alike
    file_list = Path(sources) / "rtl" / "files.f"
    names = [line.strip() for line in file_list.read_text().splitlines() if line.strip()]
    rtl = [copied(name, sources) for name in names]
    file_list.write_text("\n".join(rtl) + "\n")

    design = json.loads(Path(args.design).read_text())
    design["files"] = rtl
    design["inc"] = [copied(path, sources) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [copied(path, sources) for path in bench["files"]]
    bench["inc"] = [copied(path, sources) for path in bench.get("inc") or []]

    runs = Path(args.runs)
    if runs.is_file():
        for line in runs.read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            if line:
                bench["plusargs"].append(line)

    missing = [path for path in rtl + design["inc"] + bench["files"] + bench["inc"] if not Path(path).exists()]
    if missing:
        sys.exit("missing after the copy: " + " ".join(missing))

    if args.core_output:
        core = core_design(design, args.core_top, args.core_sdc, args.core_flow_config)
        named = [args.core_sdc, args.core_flow_config]
        missing = [path for path in named if not Path(path).exists()]
        if missing:
            sys.exit("missing from the checkout: " + " ".join(missing))

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.output}: {len(rtl)} RTL files, {len(bench['files'])} bench files, {len(bench['plusargs'])} runs")

    if args.core_output:
        Path(args.core_output).write_text(json.dumps(core, indent=2) + "\n")
        print(f"{args.core_output}: top {core['top']} as {core['bench']['instance']}, {len(core['files'])} RTL files, "
              f"{len(core['bench']['files'])} bench files, {len(core['bench']['plusargs'])} runs")


if __name__ == "__main__":
    main()
