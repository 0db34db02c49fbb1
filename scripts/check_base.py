#!/usr/bin/env python3
"""Compare a rebuilt base layout with a release: the DEF by its hash, the GDS layer by layer."""

import argparse
import hashlib
import os
import re
import struct
import sys
from pathlib import Path

# record types
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06
BOUNDARY = 0x08
PATH = 0x09
SREF = 0x0A
AREF = 0x0B
TEXT = 0x0C
LAYER = 0x0D
DATATYPE = 0x0E
ENDEL = 0x11
NODE = 0x15
TEXTTYPE = 0x16
BOX = 0x2D
BOXTYPE = 0x2E
NODETYPE = 0x2A

SHAPES = {BOUNDARY, PATH, TEXT, NODE, BOX}
REFERENCES = {SREF, AREF}
TYPES = {DATATYPE, TEXTTYPE, BOXTYPE, NODETYPE}

# BGNLIB and BGNSTR hold two dates of six 16-bit words each
DATED = {BGNLIB, BGNSTR}
DATES_ZEROED = bytes(24)


class LayoutError(Exception):
    pass


class Digest:
    def __init__(self):
        self.hash = hashlib.sha256()
        self.count = 0
        self.structure = None

    def add(self, structure, record):
        if structure != self.structure:
            self.hash.update(b"\0structure\0" + structure)
            self.structure = structure
        self.hash.update(record)
        self.count += 1


def gds_digests(path):
    data = Path(path).read_bytes()
    library = Digest()
    references = Digest()
    layers = {}
    structure = b""
    element = None
    layer = None
    datatype = None
    position = 0
    ended = False

    while position < len(data):
        if position + 4 > len(data):
            raise LayoutError(f"{path}: record cut off at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        end = position + length
        if length < 4 or end > len(data):
            raise LayoutError(f"{path}: record of {length} bytes at byte {position} runs past the stream")

        if element is None:
            if kind in SHAPES or kind in REFERENCES:
                element = position
                layer = None
                datatype = None
            elif kind in DATED:
                if length != 28:
                    raise LayoutError(f"{path}: date record of {length} bytes at byte {position}")
                record = data[position:position + 4] + DATES_ZEROED
                (library if kind == BGNLIB else references).add(b"", record)
            elif kind == STRNAME:
                structure = data[position + 4:end].rstrip(b"\0")
                references.add(b"", data[position:end])
            elif kind == ENDLIB:
                ended = True
                break
            else:
                library.add(b"", data[position:end])
        elif kind == LAYER:
            layer = struct.unpack_from(">h", data, position + 4)[0]
        elif kind in TYPES:
            datatype = struct.unpack_from(">h", data, position + 4)[0]
        elif kind == ENDEL:
            start_kind = data[element + 2]
            record = data[element:end]
            if start_kind in REFERENCES:
                references.add(structure, record)
            else:
                if layer is None or datatype is None:
                    raise LayoutError(f"{path}: element at byte {element} has no layer or type")
                key = f"{layer}/{datatype}"
                if key not in layers:
                    layers[key] = Digest()
                layers[key].add(structure, record)
            element = None
        position = end

    if not ended:
        raise LayoutError(f"{path}: no ENDLIB record, so the stream is incomplete")
    if element is not None:
        raise LayoutError(f"{path}: element at byte {element} has no ENDEL")
    items = {"library": library, "references": references}
    for key in sorted(layers, key=lambda text: tuple(int(part) for part in text.split("/"))):
        items[key] = layers[key]
    return {name: (digest.count, digest.hash.hexdigest()) for name, digest in items.items()}


def def_digest(path):
    data = Path(path).read_bytes()
    return len(data), hashlib.sha256(data).hexdigest()


def layer_names(path):
    if not path or not Path(path).is_file():
        return {}
    text = Path(path).read_text()
    return {f"{layer}/{datatype}": name for name, layer, datatype in
            re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text)}


def read_expected(path):
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or not words[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
            raise LayoutError(f"{path}:{number}: expected 'ITEM COUNT SHA256', found '{line}'")
        expected[words[0]] = (int(words[1]), words[2])
    if "def" not in expected or "library" not in expected:
        raise LayoutError(f"{path}: no 'def' or 'library' line")
    return expected


def measure(def_file, gds_file):
    measured = {}
    problems = []
    unread = set()
    for label, path, reader in (("DEF", def_file, None), ("GDS", gds_file, gds_digests)):
        try:
            if not Path(path).is_file():
                raise LayoutError(f"{label} {path} is missing")
            if reader is None:
                measured["def"] = def_digest(path)
            else:
                measured.update(reader(path))
        except LayoutError as error:
            problems.append(str(error))
            unread.add(label)
    return measured, problems, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--expected", required=True, help="digests of the release")
    parser.add_argument("--write", action="store_true", help="write the digests to --expected instead")
    parser.add_argument("--origin", default="", help="where the written digests come from")
    parser.add_argument("--layers", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                        help="KLayout layer properties, for names in the report")
    parser.add_argument("--report")
    args = parser.parse_args()

    measured, problems, unread = measure(args.def_file, args.gds)

    if args.write:
        if problems:
            sys.exit("FAIL: " + "; ".join(problems))
        origin = args.origin or f"{args.def_file} and {args.gds}"
        lines = [f"# written by scripts/check_base.py --write from {origin}",
                 "# item, count (bytes of the DEF, else elements) and SHA-256; a GDS item is a",
                 "# layer/datatype, the library header, or the structures with their references,",
                 "# each hashed in stream order with the dates of BGNLIB and BGNSTR zeroed"]
        lines += [f"{name} {count} {digest}" for name, (count, digest) in measured.items()]
        Path(args.expected).write_text("\n".join(lines) + "\n")
        print(f"wrote {len(measured)} digests to {args.expected}")
        return

    try:
        expected = read_expected(args.expected)
    except (OSError, LayoutError) as error:
        sys.exit(f"FAIL: {error}")

    names = layer_names(args.layers)
    rows = []
    faults = list(problems)
    for name in list(expected) + [name for name in measured if name not in expected]:
        label = f"{name} {names.get(name, '')}".strip()
        if name not in measured:
            if ("DEF" if name == "def" else "GDS") in unread:
                rows.append((label, "unread", expected[name][0], None))
            else:
                faults.append(f"{label} missing")
                rows.append((label, "missing", expected[name][0], None))
        elif name not in expected:
            faults.append(f"{label} extra")
            rows.append((label, "extra", None, measured[name][0]))
        elif measured[name] != expected[name]:
            faults.append(f"{label} different")
            rows.append((label, "different", expected[name][0], measured[name][0]))
        else:
            rows.append((label, "equal", expected[name][0], measured[name][0]))

    width = max(len(row[0]) for row in rows)
    report = [f"{'item':<{width}}  {'result':<9}  {'release':>9}  {'rebuilt':>9}"]
    for label, result, before, after in rows:
        report.append(f"{label:<{width}}  {result:<9}  {before if before is not None else '-':>9}  "
                      f"{after if after is not None else '-':>9}")
    if faults:
        listed = "; ".join(faults[:8]) + (f"; and {len(faults) - 8} more" if len(faults) > 8 else "")
        report.append(f"FAIL: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}: {listed}")
    else:
        report.append(f"PASS: the DEF and all {len(rows) - 1} GDS items equal the release")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
