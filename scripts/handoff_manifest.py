#!/usr/bin/env python3
import argparse
import hashlib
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


def main():
    parser = argparse.ArgumentParser(description="write the hand-off manifest")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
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

    width = max(len(row[2]) for row in rows)
    lines = [
        "Hand-off of olr_chip",
        f"Checkout: {head}" + (" with uncommitted changes" if tree_changed else ""),
        "Commit: the last commit that changed a copied source, or the checkout for a built file.",
        "",
    ]
    for digest, size, name, source, commit in rows:
        lines.append(f"{digest}  {name:<{width}}  {size:>10}  {commit}  {source}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
