#!/usr/bin/env python3
"""Targets that sign-off does not measure: utilization, Vt mix, cell and SRAM counts, channels and
the register files' power."""

import argparse
import re
import subprocess
import sys

sys.dont_write_bytecode = True
from check_floorplan import CheckError, read_def, read_lef

UTILIZATION_TARGET_PCT = 48.0
UTILIZATION_TOLERANCE_PCT = 1.0
MAX_SLVT_PCT = 28.0
PLANNED_CELLS = 127000
PLANNED_SRAMS = 44
MAX_CHANNEL_UM = 8.0
PARTITION = "lrc_part"
SLVT_SUFFIX = "_ASAP7_75t_SL"
CHANNEL = re.compile(r"^channel (u_part\d+) to (u_part\d+): ([\d.]+) um$")

# Power of each register file that the IR drop budget takes, in mW
REGISTER_FILE_MW = {"fakeregfile_64x64": 1.6, "fakeregfile_32x46": 0.7}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


class Level:
    """Cells of one level by sign-off's rule: fill, decap and taps are no cells, macros are counted apart."""

    def __init__(self, name, def_file, macros):
        self.name = name
        design = read_def(def_file)
        self.cells = self.slvt = 0
        self.cell_area = self.tap_area = self.block_area = 0.0
        self.srams = 0
        self.partitions = []
        self.register_files = {}
        for instance, component in design["components"].items():
            master = macros.get(component["master"])
            if master is None:
                raise CheckError(f"{def_file}: no LEF for {component['master']} ({instance})")
            area = master["width"] * master["height"]
            if master["class"] == "BLOCK":
                self.block_area += area
                if component["master"] == PARTITION:
                    self.partitions.append(instance)
                else:
                    self.srams += 1
                if component["master"] in REGISTER_FILE_MW:
                    self.register_files[instance.replace("\\", "")] = component["master"]
            elif master["class"] == "CORE" and master["subclass"] == "WELLTAP":
                self.tap_area += area
            elif master["class"] == "CORE" and master["subclass"] != "SPACER":
                self.cells += 1
                self.cell_area += area
                if component["master"].endswith(SLVT_SUFFIX):
                    self.slvt += 1
        if self.cells == 0:
            raise CheckError(f"{def_file} holds no standard cells")

        # Rows abut, so the core runs from the lowest row to one row pitch above the highest.
        rows = design["rows"]
        bottoms = sorted({row[1] for row in rows})
        if len(bottoms) < 2:
            raise CheckError(f"{def_file} has fewer than two rows")
        width = max(row[0] + row[2] for row in rows) - min(row[0] for row in rows)
        height = bottoms[-1] - bottoms[0] + (bottoms[1] - bottoms[0])
        self.core_area = width * height


def register_file_power(level, path):
    """Lowest power of each register file kind that the level places, from sign-off's power file.
    Returns the lines to print and the failures."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [], [f"{level.name}: cannot read power file {path}: {error}"]
    if not lines or lines[0].split("\t") != POWER_HEADER:
        return [], [f"{level.name}: {path} does not start with the header {' '.join(POWER_HEADER)}"]

    powers = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER) or not all(NUMBER.fullmatch(field) for field in fields[2:]):
            return [], [f"{level.name}: {path} line {number} cannot be read: {line[:120]}"]
        if fields[1] in REGISTER_FILE_MW:
            powers[fields[0]] = (fields[1], 1e3 * float(fields[-1]))

    # Every placed register file must be in the file, under its own master.
    report, failures = [], []
    lost = [name for name, master in level.register_files.items() if powers.get(name, (None,))[0] != master]
    if lost:
        failures.append(f"{level.name}: {len(lost)} of {len(level.register_files)} placed register files are "
                        f"not in {path}, such as {lost[0]}")
    for kind in sorted(set(level.register_files.values())):
        found = sorted((milliwatts, name) for name, (master, milliwatts) in powers.items() if master == kind)
        if not found:
            failures.append(f"{level.name}: no {kind} in {path}")
            continue
        milliwatts, name = found[0]
        below = [entry for entry in found if entry[0] < REGISTER_FILE_MW[kind]]
        report.append(f"register file power {level.name}: {kind} lowest {milliwatts:.3f} mW at {name}, "
                      f"{len(found)} macros (budget {REGISTER_FILE_MW[kind]} mW each)")
        if below:
            failures.append(f"{level.name}: {kind} {name} draws {milliwatts:.3f} mW, under {REGISTER_FILE_MW[kind]} mW "
                            f"({len(below)} of {len(found)} under)")
    return report, failures


def channels(command):
    """Channel widths as the floorplan check measures them, and that check's own failures."""
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"the floorplan check cannot run: {error}")
    widths = []
    for line in run.stdout.splitlines():
        match = CHANNEL.match(line)
        if match:
            widths.append((match.group(1), match.group(2), float(match.group(3))))
    others = [line[len("FAIL: "):] for line in run.stdout.splitlines() if line.startswith("FAIL: ")]
    return widths, others, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True, help="the partition's final DEF")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--part-power", required=True, help="sign-off's power/instances.tsv of the partition")
    parser.add_argument("--top-power", required=True, help="sign-off's power/instances.tsv of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--floorplan-check", nargs=argparse.REMAINDER, required=True,
                        help="the floorplan check's command line for the top, last")
    args = parser.parse_args()

    failures = []
    try:
        macros = read_lef(args.lef)
        part = Level(PARTITION, args.part_def, macros)
        top = Level("lrc_top", args.top_def, macros)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("targets: FAIL (the layouts cannot be read)")
        return 1
    except (KeyError, ValueError, IndexError) as error:
        print(f"FAIL: a DEF lacks what the targets need ({error!r})")
        print("targets: FAIL (the layouts cannot be read)")
        return 1
    copies = len(top.partitions)
    if copies == 0:
        failures.append(f"the top holds no {PARTITION}")

    # Utilization of the partition, judged by the plan's rule
    used = part.cell_area + part.tap_area + part.block_area
    utilization = 100.0 * used / part.core_area
    by_plan = 100.0 * (part.cell_area + part.tap_area) / (part.core_area - part.block_area)
    lowest = UTILIZATION_TARGET_PCT - UTILIZATION_TOLERANCE_PCT
    highest = UTILIZATION_TARGET_PCT + UTILIZATION_TOLERANCE_PCT
    print(f"utilization {PARTITION}: {utilization:.1f}% of the core with the macros ({used:.0f} um2 of cells, "
          f"taps and macros over {part.core_area:.0f} um2), reported only")
    print(f"utilization {PARTITION}: {by_plan:.1f}% by the plan's rule (cells and taps over the core less "
          f"{part.block_area:.0f} um2 of macros), {by_plan - UTILIZATION_TARGET_PCT:+.1f} points "
          f"(limits {lowest:.1f}% to {highest:.1f}%)")
    # Judged as printed, so that a partition shown at 47.0% passes.
    if round(by_plan, 1) < lowest:
        failures.append(f"utilization of {PARTITION} is {by_plan:.1f}%, under {lowest:.1f}%")
    elif round(by_plan, 1) > highest:
        failures.append(f"utilization of {PARTITION} is {by_plan:.1f}%, over {highest:.1f}%")

    # SLVT share at each level
    for level in (part, top):
        share = 100.0 * level.slvt / level.cells
        print(f"SLVT {level.name}: {level.slvt} of {level.cells} cells, {share:.1f}% (limit {MAX_SLVT_PCT:.0f}%)")
        if share > MAX_SLVT_PCT:
            failures.append(f"SLVT share of {level.name} is {share:.1f}%, over {MAX_SLVT_PCT:.0f}%")

    # Cells and SRAMs of the whole design
    cells = copies * part.cells + top.cells
    srams = copies * part.srams + top.srams
    print(f"cells: {copies} x {part.cells} + {top.cells} = {cells} (fill, decap, taps and SRAMs left out, as "
          f"sign-off counts placed cells), {cells - PLANNED_CELLS:+d} ({100.0 * (cells - PLANNED_CELLS) / PLANNED_CELLS:+.1f}%) "
          f"against about {PLANNED_CELLS}, which is reported and not judged")
    print(f"SRAMs: {copies} x {part.srams} + {top.srams} = {srams} (the plan has {PLANNED_SRAMS})")
    if srams != PLANNED_SRAMS:
        failures.append(f"{srams} SRAMs, the plan has {PLANNED_SRAMS}")

    # Register files' power at each level
    for level, path in ((part, args.part_power), (top, args.top_power)):
        report, found = register_file_power(level, path)
        for line in report:
            print(line)
        failures.extend(found)

    # Channels between partitions, as the floorplan check measures them
    try:
        widths, others, run = channels(args.floorplan_check)
    except CheckError as error:
        widths, others, run = [], [str(error)], None
    for left, right, width in widths:
        print(f"channel {left} to {right}: {width:.2f} um (limit {MAX_CHANNEL_UM:.0f} um)")
        if width > MAX_CHANNEL_UM:
            failures.append(f"channel between {left} and {right} is {width:.2f} um, over {MAX_CHANNEL_UM:.0f} um")
    if copies > 1 and len(widths) != copies - 1:
        reason = others[0] if others else run.stderr.strip()[-300:]
        failures.append(f"the floorplan check measured {len(widths)} channels between {copies} partitions ({reason})")
    elif others:
        print(f"note: the floorplan check fails {len(others)} items, such as: {others[0]}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"targets: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
