#!/usr/bin/env python3
"""Checks a block's LEF abstract and Liberty models against its routed DEF."""

import argparse
import collections
import re
import sys


def def_pins(path):
    """Pin names of the DEF, the supply pins apart, and the die size in microns."""
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    size = ((int(die.group(3)) - int(die.group(1))) / dbu, (int(die.group(4)) - int(die.group(2))) / dbu)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    signal, supply = set(), set()
    for entry in pins.group(2).split(";"):
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", entry, re.S)
        if not head:
            continue
        kind = re.search(r"\+ USE (\w+)", head.group(2))
        if kind and kind.group(1) in ("POWER", "GROUND"):
            supply.add(head.group(1))
        else:
            signal.add(head.group(1))
    if len(signal) + len(supply) != int(pins.group(1)):
        raise ValueError("%s declares %s pins and lists %d" % (path, pins.group(1), len(signal) + len(supply)))
    return signal, supply, size


def read_lef(path, cell):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    body = re.search(r"^MACRO %s\n(.*?)^END %s" % (re.escape(cell), re.escape(cell)), text, re.M | re.S)
    if macros != [cell] or not body:
        raise ValueError("%s holds %s, not the one macro %s" % (path, macros, cell))
    body = body.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin)
        pins[name] = use.group(1) if use else "SIGNAL"
    closed = set()
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    if obstruction:
        width, height = float(size.group(1)), float(size.group(2))
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]*;\n)+)", obstruction.group(1)):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                x0, y0, x1, y1 = map(float, rect)
                if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                    closed.add(layer)
    return (float(size.group(1)), float(size.group(2))), pins, closed


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^library \((\S+)\)", text, re.M).group(1)
    cells = re.findall(r'^\s*cell \("?([^")]+)"?\)', text, re.M)
    heads = list(re.finditer(r'^\s*(?:pin|bus)\("([^"]+)"\)', text, re.M))
    pins, clocks, insertion = [], [], {}
    for head, after in zip(heads, heads[1:] + [None]):
        if head.group(0).lstrip().startswith("bus"):
            continue
        name = head.group(1)
        pins.append(name)
        body = text[head.end():after.start() if after else len(text)]
        if not re.search(r"^\s*clock : true;", body.split("timing()")[0], re.M):
            continue
        clocks.append(name)
        # Insertion delay as the model gives it, over the table's input slews
        for kind in ("min", "max"):
            table = re.search(r"timing_type : %s_clock_tree_path;.*?values\(\"([^\"]+)\"\)" % kind, body, re.S)
            if table:
                values = [float(value) for value in table.group(1).split(",")]
                insertion[(name, kind)] = (min(values), max(values))
    arcs = collections.Counter(re.findall(r"timing_type : (\w+);", text))
    conditions = {key: re.search(r"nom_%s : (\S+);" % key, text).group(1) for key in ("voltage", "temperature")}
    return library, cells, pins, clocks, arcs, conditions, insertion


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="NAME_CORNER.lib, once for each corner")
    parser.add_argument("--clock", action="append", default=[], help="every clock port of the block")
    parser.add_argument("--max-layer", required=True, help="top routing layer, closed over the block from M1 up")
    args = parser.parse_args()

    faults = []
    signal, supply, die = def_pins(args.layout)

    size, lef_pins, closed = read_lef(args.lef, args.cell)
    lef_supply = {name for name, use in lef_pins.items() if use in ("POWER", "GROUND")}
    lef_signal = set(lef_pins) - lef_supply
    if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
        faults.append("LEF size %.3f x %.3f, DEF die %.3f x %.3f" % (size + die))
    if lef_signal != signal:
        faults.append("LEF signal pins differ from the DEF's: %d missing, %d extra"
                      % (len(signal - lef_signal), len(lef_signal - signal)))
    if lef_supply != supply:
        faults.append("LEF supply pins %s, DEF %s" % (sorted(lef_supply), sorted(supply)))
    top = int(args.max_layer.lstrip("M"))
    open_layers = ["M%d" % index for index in range(1, top + 1) if "M%d" % index not in closed]
    if open_layers:
        faults.append("LEF leaves %s open over the block" % ", ".join(open_layers))
    metals = sorted((layer for layer in closed if re.fullmatch(r"M\d+", layer)), key=lambda layer: int(layer[1:]))
    print("lef %s: macro %s, %.3f x %.3f um, %d pins (%d signal, supply %s) against %d in the DEF, closed %s"
          % (args.lef, args.cell, size[0], size[1], len(lef_pins), len(lef_signal), " ".join(sorted(lef_supply)),
             len(signal) + len(supply), " ".join(metals)))

    for path in args.lib:
        corner = re.search(r"_([a-z]+)\.lib$", path).group(1)
        library, cells, pins, clocks, arcs, conditions, insertion = read_liberty(path)
        if library != "%s_%s" % (args.cell, corner):
            faults.append("%s: library %s, not %s_%s" % (path, library, args.cell, corner))
        if cells != [args.cell]:
            faults.append("%s: cells %s, not %s alone" % (path, cells, args.cell))
        if set(pins) != signal or len(pins) != len(signal):
            faults.append("%s: %d pins against %d signal pins in the DEF" % (path, len(pins), len(signal)))
        if sorted(clocks) != sorted(args.clock):
            faults.append("%s: clock pins %s, not %s" % (path, clocks, args.clock))
        for kind in ("setup_rising", "hold_rising", "rising_edge"):
            if not arcs[kind]:
                faults.append("%s: no %s arc" % (path, kind))
        print("lib %s: library %s, cell %s, %s V, %s C, %d pins, clocks %s, arcs %s"
              % (path, library, " ".join(cells), conditions["voltage"], conditions["temperature"], len(pins),
                 " ".join(clocks), ", ".join("%s %d" % item for item in sorted(arcs.items()))))
        for (clock, kind), (low, high) in sorted(insertion.items()):
            print("lib %s: %s %s clock tree path %.1f to %.1f ps over the input slews" % (path, clock, kind, low, high))

    for fault in faults:
        print("fault: %s" % fault)
    print("check_views: %s (%s, %d faults)" % ("FAIL" if faults else "PASS", args.cell, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
