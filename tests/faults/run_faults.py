#!/usr/bin/env python3
"""Runs the floorplan check on faulty copies of a placed DEF; each copy must fail it."""

import argparse
import os
import re
import subprocess
import sys


def pin_on_wrong_edge(text):
    # wb_data[0] belongs on the north edge; put it on the south edge, on its own track.
    pattern = re.compile(r"(- wb_data\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )N", re.S)
    if not pattern.search(text):
        raise RuntimeError("no placed pin wb_data[0]")
    return pattern.sub(lambda match: f"{match.group(1)}{match.group(2)} 192{match.group(4)}N", text, count=1)


def sram_turned(text):
    # The plan places SRAMs as R0 or MY only.
    pattern = re.compile(r"(fakeregfile_32x46 \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(N|FN)\b")
    if not pattern.search(text):
        raise RuntimeError("no placed fakeregfile_32x46")
    return pattern.sub(r"\1S", text, count=1)


def truncated(text):
    return text[:text.index("\nNETS ")]


FAULTS = {
    "pin_on_wrong_edge": (pin_on_wrong_edge, "port wb_data[0] is on the south edge"),
    "sram_turned": (sram_turned, "is S; its pin edge"),
    "truncated": (truncated, "DEF has no NETS section"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF that passes the check")
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="check command, with {def} for the DEF")
    args = parser.parse_args()
    command = [word for word in args.check if word != "--"]
    if "{def}" not in command:
        print("FAIL: the check command has no {def}")
        return 1

    text = open(args.def_file).read()
    os.makedirs(args.work, exist_ok=True)
    missed = 0
    for name, (make, expected) in FAULTS.items():
        path = os.path.join(args.work, f"{name}.def")
        with open(path, "w") as out:
            out.write(make(text))
        run = subprocess.run([word.replace("{def}", path) for word in command], capture_output=True, text=True)
        if run.returncode == 1 and expected in run.stdout:
            print(f"{name}: check failed as it must")
        else:
            missed += 1
            print(f"FAIL: {name}: check exited {run.returncode} without '{expected}'")
            print(run.stdout[-2000:] + run.stderr[-2000:])
    print(f"faults: {len(FAULTS) - missed} of {len(FAULTS)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
