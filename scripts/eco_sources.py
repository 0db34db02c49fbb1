#!/usr/bin/env python3
"""Point the file list and design description of revision 2 at the patched copies of rtl/ and tb/.

Both outputs are generated: files.f is rewritten in place inside the copy, and design.json is
written from the checkout's design.json, with the bench runs of eco/bench_runs.txt added.
"""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/")


def copied(path, sources):
    return f"{sources}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sources", required=True, help="folder holding the patched rtl/ and tb/, from the checkout")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", default="eco/bench_runs.txt", help="plusargs of added bench runs, one run a line")
    parser.add_argument("--output", required=True)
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

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.output}: {len(rtl)} RTL files, {len(bench['files'])} bench files, {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
