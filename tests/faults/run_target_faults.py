#!/usr/bin/env python3
"""Runs the target checks on faulty copies of the final DEFs; each copy must fail them."""

import argparse
import os
import re
import subprocess
import sys


def components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return start, end


def truncated(text):
    return text[:components(text)[0] + 2000]


def all_slvt(text):
    # Every standard cell of the partition becomes its SLVT twin.
    start, end = components(text)
    return text[:start] + re.sub(r"(- \S+ \w+)_ASAP7_75t_L\b", r"\1_ASAP7_75t_SL", text[start:end]) + text[end:]


def sram_removed(text):
    start, end = components(text)
    section = text[start:end]
    match = re.search(r"\n    - \S+ fakeregfile_64x64 .*?;", section, re.S)
    if not match:
        raise RuntimeError("no fakeregfile_64x64 in the top's DEF")
    return text[:start] + section[:match.start()] + section[match.end():] + text[end:]


def channel_widened(text):
    # u_part3 moves 10 um east, which opens its channel to u_part2 to over 8 um.
    pattern = re.compile(r"(- u_part3 lrc_part \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    if not pattern.search(text):
        raise RuntimeError("no placed u_part3 in the top's DEF")
    return pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 10 * units}{match.group(3)}", text, count=1)


# Case: the DEF it changes, the change, and what the check must print
FAULTS = {
    "truncated_partition": ("part", truncated, "targets: FAIL (the layouts cannot be read)"),
    "partition_all_slvt": ("part", all_slvt, "FAIL: SLVT share of lrc_part is 100.0%"),
    "sram_removed": ("top", sram_removed, "FAIL: 43 SRAMs"),
    "channel_widened": ("top", channel_widened, "FAIL: channel between u_part2 and u_part3"),
    "missing_top": ("top", None, "FAIL: cannot read DEF"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True, help="the partition's DEF that passes the checks")
    parser.add_argument("--top-def", required=True, help="the top's DEF that passes the checks")
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="check command, with {part_def} and {top_def}")
    args = parser.parse_args()
    command = [word for word in args.check if word != "--"]
    if "{part_def}" not in command or "{top_def}" not in command:
        print("FAIL: the check command has no {part_def} or {top_def}")
        return 1

    originals = {"part": args.part_def, "top": args.top_def}
    texts = {}
    os.makedirs(args.work, exist_ok=True)
    missed = 0
    for name, (level, make, expected) in FAULTS.items():
        path = os.path.join(args.work, f"{name}.def")
        if os.path.exists(path):
            os.remove(path)
        if make is not None:
            if level not in texts:
                texts[level] = open(originals[level]).read()
            with open(path, "w") as out:
                out.write(make(texts[level]))
        files = dict(originals, **{level: path})
        words = [word.replace("{part_def}", files["part"]).replace("{top_def}", files["top"]) for word in command]
        run = subprocess.run(words, capture_output=True, text=True)
        if run.returncode == 1 and expected in run.stdout:
            print(f"{name}: check failed as it must")
        else:
            missed += 1
            print(f"FAIL: {name}: check exited {run.returncode} without '{expected}'")
            print(run.stdout[-2000:] + run.stderr[-2000:])
        if os.path.exists(path):
            os.remove(path)
    print(f"faults: {len(FAULTS) - missed} of {len(FAULTS)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
