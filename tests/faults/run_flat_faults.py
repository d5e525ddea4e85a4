#!/usr/bin/env python3
"""Runs flat timing on faulty copies of the partition's netlist, parasitics and constraints; each must fail."""

import argparse
import os
import re
import subprocess
import sys

SCRIPT = "scripts/flat_timing.tcl"
TIME_LIMIT_S = 600


def unknown_cell(text):
    return re.sub(r"^(\s*)[A-Za-z0-9]+_ASAP7_75t_L(\s)", r"\1NOSUCHCELL_ASAP7_75t_L\2", text, count=1, flags=re.M)


def nets_dropped(text):
    # Every tenth net loses its parasitics.
    sections = re.split(r"(?=^\*D_NET )", text, flags=re.M)
    kept = [section for index, section in enumerate(sections) if index == 0 or index % 10]
    return "".join(kept)


def truncated(text):
    return text[:len(text) // 2]


def period_cut(text):
    return re.sub(r"(create_clock -name clk -period) 937", r"\1 700", text, count=1)


def hold_margin(text):
    return text + "\nset_clock_uncertainty -hold 150 [get_clocks clk]\n"


def late_register(text):
    # The wire into one register's clock pin takes 150 ps more.
    return text + """
set late [lindex [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] 0]
set driver [get_pins -of_objects [get_nets -of_objects $late] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $late 150
"""


def late_root(text):
    # The wire from the clock port to the tree's root takes 400 ps more.
    return text + """
foreach root [get_fanout -from [get_ports clk] -pin_levels 1] {
  if {[get_full_name $root] ne "clk"} { set_assigned_delay -net -from [get_ports clk] -to $root 400 }
}
"""


# Case: the input it changes, the change, and what the report must say. The last case times the
# placed top with its estimate, so it needs the top's placement.
CASES = [
    ("missing_parasitics", "PART_SPEF", None, r"FAIL: missing file"),
    ("unknown_cell", "PART_NETLIST", unknown_cell, r"FAIL: lrc_part does not link"),
    ("nets_dropped", "PART_SPEF", nets_dropped, r"FAIL: drivers with loads but no parasitics: top \d+"),
    ("truncated_parasitics", "PART_SPEF", truncated, r"FAIL: (parasitics \S+: |drivers with loads but no parasitics)"),
    ("setup_miss", "SDC_FILE", period_cut, r"FAIL: setup misses by"),
    ("hold_miss", "SDC_FILE", hold_margin, r"FAIL: hold misses by"),
    ("late_register", "SDC_FILE", late_register, r"FAIL: clock clk skew [\d.]+ ps is over 100 ps"),
    ("late_root", "SDC_FILE", late_root, r"FAIL: clock clk insertion [\d.]+ ps is over 595 ps"),
    ("partition_nets_dropped", "PART_SPEF", nets_dropped,
     r"FAIL: drivers with loads but no parasitics: u_part0 \d+, u_part1 \d+, u_part2 \d+, u_part3 \d+"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the faulty copies and reports")
    parser.add_argument("--top-odb", required=True, help="the placed top's database, for the last case")
    parser.add_argument("--top-sdc", required=True, help="the top's functional constraints, for the last case")
    parser.add_argument("--part-view", required=True, help="the partition's timing view, with %%CORNER%%")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the router's command line, without a script")
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    if not command:
        print("FAIL: no command for the router")
        return 1
    for name in ("PLATFORM_DIR", "PART_NETLIST", "PART_SPEF", "SDC_FILE"):
        if name not in os.environ:
            print(f"FAIL: {name} is not set")
            return 1

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    missed = 0
    for name, setting, make, expected in CASES:
        original = os.environ[setting]
        path = os.path.join(work, f"{name}{os.path.splitext(original)[1]}")
        if os.path.exists(path):
            os.remove(path)
        if make is not None:
            with open(original) as source, open(path, "w") as copy:
                copy.write(make(source.read()))
        report = os.path.join(work, f"{name}.rpt")
        env = dict(os.environ, DESIGN_NAME="lrc_part", MODE="func", CORNER="slow", REPORT_FILE=report)
        env[setting] = path
        if name.startswith("partition_"):
            env.update(DESIGN_NAME="lrc_top", NO_TOP_SPEF="1", TOP_ODB=args.top_odb, PART_VIEW=args.part_view,
                       SDC_FILE=args.top_sdc)
        try:
            run = subprocess.run(command + [SCRIPT], env=env, capture_output=True, text=True, timeout=TIME_LIMIT_S)
            status, output = run.returncode, run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            status, output = None, f"no answer in {TIME_LIMIT_S} s"
        with open(os.path.join(work, f"{name}.log"), "w") as log:
            log.write(output)
        verdict = open(report).read() if os.path.exists(report) else ""
        found = re.search(expected, verdict)
        if status not in (0, None) and found and "flat_timing: FAIL" in verdict.splitlines()[-1]:
            print(f"{name}: {found.group(0)}, flat timing failed as it must")
        else:
            missed += 1
            print(f"FAIL: {name}: exited {status} without '{expected}' in its report")
            print(output[-2000:])
        if make is not None:
            os.remove(path)
    print(f"faults: {len(CASES) - missed} of {len(CASES)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
