#!/usr/bin/env python3
"""Runs the placement guards on faulty copies of the placed partition; each copy must fail its guard."""

import argparse
import os
import re
import subprocess
import sys

# Case, script and the line that its guard must print. The last case places the partition with the
# first case's SDC, and must also leave no checkpoint.
CASES = [
    ("unmatched_port", "tests/faults/unmatched_port.tcl", r"sdc: [1-9]\d* of \d+ patterns"),
    ("unclocked_register", "tests/faults/unclocked_register.tcl", r"endpoints: [1-9]\d* of \d+ unconstrained"),
    ("macro_on_macro", "tests/faults/macro_on_macro.tcl", r"macros: [1-9]\d* faults"),
    ("open_supply", "tests/faults/open_supply.tcl", r"supply: [1-9]\d* faults"),
    ("place_unmatched_port", "flow/place.tcl", r"sdc: [1-9]\d* of \d+ patterns"),
]
TIME_LIMIT_S = 600


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the router's command line, without a script")
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    if not command:
        print("FAIL: no command for the router")
        return 1
    for name in ("FLOW_DIR", "RESULTS_DIR", "SDC_FILE"):
        if name not in os.environ:
            print(f"FAIL: {name} is not set")
            return 1

    work = os.path.abspath(args.work)
    place = os.path.join(work, "place")
    os.makedirs(os.path.join(place, "reports"), exist_ok=True)
    start = os.path.join(place, "5_scan_chains.odb")
    if os.path.lexists(start):
        os.remove(start)
    os.symlink(os.path.abspath(os.path.join(os.environ["RESULTS_DIR"], "5_scan_chains.odb")), start)
    checkpoint = os.path.join(place, "6_place.odb")
    if os.path.exists(checkpoint):
        os.remove(checkpoint)

    missed = 0
    for name, script, expected in CASES:
        env = dict(os.environ, FAULT_DIR=work)
        if script == "flow/place.tcl":
            env.update(SDC_FILE=os.path.join(work, "unmatched_port.sdc"), RESULTS_DIR=place,
                       REPORTS_DIR=os.path.join(place, "reports"))
        try:
            run = subprocess.run(command + [script], env=env, capture_output=True, text=True, timeout=TIME_LIMIT_S)
            status, output = run.returncode, run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            status, output = None, f"no answer in {TIME_LIMIT_S} s"
        with open(os.path.join(work, f"{name}.log"), "w") as log:
            log.write(output)
        found = re.search(expected, output)
        if status not in (0, None) and found and not os.path.exists(checkpoint):
            print(f"{name}: {found.group(0)}, guard failed as it must")
        else:
            missed += 1
            left = " and left a checkpoint" if os.path.exists(checkpoint) else ""
            print(f"FAIL: {name}: exited {status} without '{expected}'{left}")
            print(output[-2000:])
    print(f"guards: {len(CASES) - missed} of {len(CASES)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
