#!/usr/bin/env python3
"""Runs the target checks on faulty copies of the final DEFs and power files; each copy must fail them."""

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


def core_widened(text):
    # Each row grows by 100 sites (5.4 um) to the east, which takes the partition under 47%.
    rows = re.compile(r"^(ROW \S+ \S+ \d+ \d+ \S+ DO )(\d+)", re.M)
    if not rows.search(text):
        raise RuntimeError("no rows in the partition's DEF")
    return rows.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 100}", text)


def cells_added(text):
    # A copy of every eighth standard cell takes the partition over 49%.
    start, end = components(text)
    section = text[start:end]
    cells = re.findall(r"\n    - (\S+) (\w+_ASAP7_75t_S?L)( .*?;)", section, re.S)
    copies = [f"\n    - {name}_copy {master}{rest}" for name, master, rest in cells[::8]
              if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    if not copies:
        raise RuntimeError("no standard cells in the partition's DEF")
    return text[:end] + "".join(copies) + text[end:]


def macro_under(master, milliwatts):
    """A power file in which the first macro of a kind draws the given power, its parts scaled alike."""
    def make(text):
        lines = text.splitlines()
        for index, line in enumerate(lines[1:], 1):
            fields = line.split("\t")
            if len(fields) == 6 and fields[1] == master:
                scale = milliwatts / 1e3 / float(fields[5])
                fields[2:5] = [f"{float(field) * scale:.6e}" for field in fields[2:5]]
                fields[5] = f"{milliwatts / 1e3:.6e}"
                lines[index] = "\t".join(fields)
                return "\n".join(lines) + "\n"
        raise RuntimeError(f"no {master} in the power file")
    return make


# Case: the input it changes, the change (none for a missing file), and what the check must print
FAULTS = {
    "truncated_partition": ("part_def", truncated, r"targets: FAIL \(the layouts cannot be read\)"),
    "partition_all_slvt": ("part_def", all_slvt, r"FAIL: SLVT share of lrc_part is 100\.0%"),
    "sram_removed": ("top_def", sram_removed, r"FAIL: 43 SRAMs"),
    "channel_widened": ("top_def", channel_widened, r"FAIL: channel between u_part2 and u_part3"),
    "missing_top": ("top_def", None, r"FAIL: cannot read DEF"),
    "partition_core_widened": ("part_def", core_widened, r"FAIL: utilization of lrc_part is [\d.]+%, under 47\.0%"),
    "partition_cells_added": ("part_def", cells_added, r"FAIL: utilization of lrc_part is [\d.]+%, over 49\.0%"),
    "register_file_64x64_under": ("top_power", macro_under("fakeregfile_64x64", 1.52),
                                  r"FAIL: lrc_top: fakeregfile_64x64 \S+ draws 1\.520 mW, under 1\.6 mW"),
    "register_file_32x46_under": ("part_power", macro_under("fakeregfile_32x46", 0.665),
                                  r"FAIL: lrc_part: fakeregfile_32x46 \S+ draws 0\.665 mW, under 0\.7 mW"),
    "missing_partition_power": ("part_power", None, r"FAIL: lrc_part: cannot read power file"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True, help="the partition's DEF that passes the checks")
    parser.add_argument("--top-def", required=True, help="the top's DEF that passes the checks")
    parser.add_argument("--part-power", required=True, help="the partition's power file that passes the checks")
    parser.add_argument("--top-power", required=True, help="the top's power file that passes the checks")
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    parser.add_argument("check", nargs=argparse.REMAINDER,
                        help="check command, with {part_def}, {top_def}, {part_power} and {top_power}")
    args = parser.parse_args()
    command = [word for word in args.check if word != "--"]
    originals = {"part_def": args.part_def, "top_def": args.top_def,
                 "part_power": args.part_power, "top_power": args.top_power}
    absent = [key for key in originals if "{" + key + "}" not in " ".join(command)]
    if absent:
        print(f"FAIL: the check command has no {', '.join('{' + key + '}' for key in absent)}")
        return 1

    texts = {}
    os.makedirs(args.work, exist_ok=True)
    missed = 0
    for name, (key, make, expected) in FAULTS.items():
        path = os.path.join(args.work, name + (".def" if key.endswith("def") else ".tsv"))
        if os.path.exists(path):
            os.remove(path)
        if make is not None:
            if key not in texts:
                texts[key] = open(originals[key]).read()
            with open(path, "w") as out:
                out.write(make(texts[key]))
        files = dict(originals, **{key: path})
        words = []
        for word in command:
            for placeholder, file in files.items():
                word = word.replace("{" + placeholder + "}", file)
            words.append(word)
        run = subprocess.run(words, capture_output=True, text=True)
        if run.returncode == 1 and re.search(expected, run.stdout, re.M):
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
