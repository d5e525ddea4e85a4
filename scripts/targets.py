#!/usr/bin/env python3
"""Targets that sign-off does not measure: utilization, Vt mix, cell and SRAM counts, channels."""

import argparse
import re
import subprocess
import sys

sys.dont_write_bytecode = True
from check_floorplan import CheckError, read_def, read_lef

UTILIZATION_TARGET_PCT = 48.0
MAX_SLVT_PCT = 28.0
PLANNED_CELLS = 127000
PLANNED_SRAMS = 44
MAX_CHANNEL_UM = 8.0
PARTITION = "lrc_part"
SLVT_SUFFIX = "_ASAP7_75t_SL"
CHANNEL = re.compile(r"^channel (u_part\d+) to (u_part\d+): ([\d.]+) um$")


class Level:
    """Cells of one level by sign-off's rule: fill, decap and taps are no cells, macros are counted apart."""

    def __init__(self, name, def_file, macros):
        self.name = name
        design = read_def(def_file)
        self.cells = self.slvt = 0
        self.cell_area = self.tap_area = self.block_area = 0.0
        self.srams = 0
        self.partitions = []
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

    # Utilization, reported only
    used = part.cell_area + part.tap_area + part.block_area
    utilization = 100.0 * used / part.core_area
    by_plan = 100.0 * (part.cell_area + part.tap_area) / (part.core_area - part.block_area)
    print(f"utilization {PARTITION}: {utilization:.1f}% ({used:.0f} um2 of cells, taps and macros over "
          f"{part.core_area:.0f} um2 of core), {utilization - UTILIZATION_TARGET_PCT:+.1f} points against the "
          f"{UTILIZATION_TARGET_PCT:.0f}% target, which is reported and not judged")
    print(f"utilization {PARTITION}: {by_plan:.1f}% by the plan's rule (cells and taps over the core less "
          f"{part.block_area:.0f} um2 of macros), {by_plan - UTILIZATION_TARGET_PCT:+.1f} points")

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
