#!/usr/bin/env python3
"""Manifest of the hand-off set: each file's size and sha256 and the commit that built them."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"manifest: {message}", file=sys.stderr)
    sys.exit(2)


def git(*words):
    try:
        return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)} failed: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("files", nargs="+", help="every file that the set must hold, by name")
    parser.add_argument("--stage", required=True, help="the stage the set was taken from")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # the set must be exactly the listed files, none of them empty
    faults = []
    for name in args.files:
        path = args.folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
    present = {path.name for path in args.folder.iterdir()} if args.folder.is_dir() else set()
    faults += [f"{name} is not in the list" for name in sorted(present - set(args.files) - {args.out.name})]
    if faults:
        args.out.unlink(missing_ok=True)
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        print(f"manifest: FAIL, {len(faults)} faults in {args.folder}", file=sys.stderr)
        return 1

    # Untracked files count as changes, because the flow reads every source file of a folder.
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    lines = [
        f"commit {commit}",
        f"tree {'dirty, ' + str(len(changes)) + ' paths differ from the commit' if changes else 'clean'}",
    ]
    lines += [f"  {change}" for change in changes]
    lines += [f"stage {args.stage}", "", f"{'sha256':64s}  {'bytes':>11s}  file"]
    for name in args.files:
        path = args.folder / name
        lines.append(f"{sha256(path)}  {path.stat().st_size:11d}  {name}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(args.files)} files, commit {commit[:12]}, tree {'dirty' if changes else 'clean'}: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
