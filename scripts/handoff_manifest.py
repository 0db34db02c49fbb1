#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_commit(source, head, tree_changed):
    # a tracked source gives the last commit that changed it, a build product
    # the checkout's commit
    tracked, _ = git("ls-files", "--error-unmatch", source)
    if tracked == 0:
        _, commit = git("log", "-1", "--format=%H", "--", source)
        changed, _ = git("diff", "--quiet", "HEAD", "--", source)
        return commit + ("+modified" if changed else "")
    return head + ("+modified" if tree_changed else "")


def signoff_run(path, rows, database):
    """The sign-off run's verdict, and whether it judged the database and files that the hand-off holds."""
    report = Path(path)
    lines = [f"Database: {database}, sha256 {sha256(database)}"]
    if not report.is_file():
        return lines + [f"Sign-off run: none, {path} does not exist"], []
    data = json.loads(report.read_text())
    lines.append(f"Sign-off run: {path}, verdict {data.get('verdict')}, release {data.get('release')}, "
                 f"sha256 {sha256(report)}")
    judged = data.get("inputs", {})
    faults = []
    if database in judged:
        if judged[database] == sha256(database):
            lines.append(f"  {database}: the run judged this database")
        else:
            faults.append(f"{database} differs from the database that the sign-off run judged")
    for digest, _, name, source, _ in rows:
        if source in judged:
            if judged[source] == digest:
                lines.append(f"  {name}: the run judged this file ({source})")
            else:
                faults.append(f"{name} differs from the {source} that the sign-off run judged")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="write the hand-off manifest")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--check-report", required=True, help="summary of the views' checks")
    parser.add_argument("--database", required=True, help="the routed design as the sign-off reads it")
    parser.add_argument("--design", default="olr_chip")
    parser.add_argument("--verdict-prefix", default="check_handoff_", help="start of the checks' verdict lines")
    parser.add_argument("--external", action="append", default=[],
                        help="a file that a copied source reads from outside the checkout")
    parser.add_argument("entries", nargs="+", help="FILE=SOURCE, FILE relative to the folder")
    args = parser.parse_args()

    status, head = git("rev-parse", "HEAD")
    if status != 0:
        print("handoff_manifest: not inside a git checkout", file=sys.stderr)
        return 1
    tree_changed = git("diff", "--quiet", "HEAD")[0] != 0

    folder = Path(args.folder)
    rows = []
    for entry in args.entries:
        name, _, source = entry.partition("=")
        path = folder / name
        if not path.is_file() or not source:
            print(f"handoff_manifest: {entry} names no file", file=sys.stderr)
            return 1
        rows.append((sha256(path), path.stat().st_size, name, source, source_commit(source, head, tree_changed)))

    check = Path(args.check_report)
    verdicts = [line for line in check.read_text().splitlines() if line.startswith(args.verdict_prefix)] \
        if check.is_file() else []
    if not verdicts or any(not line.endswith(": pass") for line in verdicts):
        print(f"handoff_manifest: the views' checks did not all pass ({args.check_report})", file=sys.stderr)
        return 1
    if not Path(args.database).is_file():
        print(f"handoff_manifest: {args.database} does not exist", file=sys.stderr)
        return 1
    run_lines, faults = signoff_run(args.signoff_report, rows, args.database)
    if faults:
        for fault in faults:
            print(f"handoff_manifest: {fault}", file=sys.stderr)
        return 1

    width = max(len(row[2]) for row in rows)
    lines = [
        f"Hand-off of {args.design}",
        f"Checkout: {head}" + (" with uncommitted changes" if tree_changed else ""),
        *run_lines,
        f"View checks: {args.check_report}, {len(verdicts)} passed",
        *[f"Read from outside the checkout and not copied: {path}" for path in args.external],
        "Commit: the last commit that changed a copied source, or the checkout for a built file.",
        "",
    ]
    for digest, size, name, source, commit in rows:
        lines.append(f"{digest}  {name:<{width}}  {size:>10}  {commit}  {source}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
