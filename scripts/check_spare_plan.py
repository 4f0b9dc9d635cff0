#!/usr/bin/env python3
"""Remake a committed spare plan from its DEF and compare it byte for byte.

The committed folder holds plan.txt and report.txt as scripts/spare_plan.py
wrote them, and def.sha256 with the SHA-256 of the DEF they were made from.
The DEF given must have that digest. The planner runs in the environment
this script gets, so numpy's dispatch setting reaches it.
"""

import argparse
import difflib
import hashlib
import os
import subprocess
import sys

FILES = ("plan.txt", "report.txt")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF the plan was made from")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--committed", required=True, help="folder of the committed plan")
    parser.add_argument("--out", required=True, help="folder for the remade plan")
    args = parser.parse_args()

    try:
        with open(os.path.join(args.committed, "def.sha256")) as handle:
            words = handle.read().split()
        made = words[0] if words else ""
        now = digest(args.def_path)
        for name in FILES:
            if not os.path.getsize(os.path.join(args.committed, name)):
                print(f"FAIL {args.committed}/{name} is empty")
                return 1
    except OSError as error:
        print(f"FAIL {error.filename}: {error.strerror}")
        return 1
    if len(made) != 64 or made != now:
        print(f"FAIL the plan was made from a DEF with SHA-256 {made or 'none'}, and {args.def_path} has {now}")
        return 1
    print(f"DEF {args.def_path} has SHA-256 {now}, as planned")

    os.makedirs(args.out, exist_ok=True)
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_plan.py"),
               "--def", args.def_path, "--out", os.path.join(args.out, "plan.txt"),
               "--report", os.path.join(args.out, "report.txt")]
    for lef in args.lef:
        command += ["--lef", lef]
    for name in FILES:
        try:
            os.remove(os.path.join(args.out, name))
        except FileNotFoundError:
            pass
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        print(f"FAIL the planner stopped with status {result.returncode}")
        return 1

    failed = 0
    for name in FILES:
        with open(os.path.join(args.committed, name)) as handle:
            committed = handle.readlines()
        with open(os.path.join(args.out, name)) as handle:
            remade = handle.readlines()
        if committed == remade:
            print(f"SAME {name}: {len(committed)} lines")
            continue
        failed += 1
        changed = [line for line in difflib.unified_diff(committed, remade, n=0) if line[:1] in "+-"
                   and not line.startswith(("+++", "---"))]
        print(f"FAIL {args.out}/{name} differs from {args.committed}/{name} in {len(changed)} lines")
        for line in changed[:8]:
            print("  " + line.rstrip("\n"))
    if failed:
        return 1
    print(f"PASS the planner remade {args.committed} from {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
