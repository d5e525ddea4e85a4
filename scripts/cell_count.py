#!/usr/bin/env python3
"""Placed cells of a level by origin, from the names that synthesis and each stage of the flow give them."""

import argparse
import re
import sys
from collections import Counter

# Origins in the order of the table. Taps, fill, decap and macros are not cells by sign-off's count.
ORIGINS = [
    ("synthesis", "synthesized logic, scan flops included"),
    ("scan", "scan swap inverters and chain gates"),
    ("clock", "clock tree"),
    ("hold", "hold repair"),
    ("setup", "setup repair"),
    ("slew", "slew, load and length repair"),
    ("port", "port buffers"),
    ("tie", "tie cells"),
    ("unknown", "not attributed"),
]
LEFT_OUT = [("tap", "taps and end caps"), ("fill", "fill"), ("decap", "decap"), ("macro", "macros")]

# Names of the flow's own cells and of the router's repairs
NAMES = [
    ("scan", r"_d_inverter$|^scan_out_\d+_gate$"),
    ("clock", r"^clkbuf_|^clkload\d+$|_clock_buffer$|^u_part\d+_clock_delay\d+_buffer$"),
    ("hold", r"^hold\d+$"),
    ("setup", r"^(rebuffer|remap|split|clone)\d+$"),
    ("slew", r"^(load_slew|wire|max_cap|max_length|fanout)\d+$"),
    ("port", r"^(input|output)\d+$|^scan_(in|out)_\d+_buffer$|port_buffer$"),
]
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class CountError(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CountError(f"cannot read DEF {path}: {error}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise CountError(f"{path} has no DESIGN or COMPONENTS section")
    placed = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) ", entry + " ", re.S)
        if not match:
            raise CountError(f"{path}: a component cannot be read or is not placed: {entry.strip()[:120]}")
        placed[match.group(1).replace("\\", "")] = match.group(2)
    if len(placed) != int(section.group(1)):
        raise CountError(f"{path} declares {section.group(1)} components and holds {len(placed)}")
    return design.group(1), placed, text


def read_nets(path, text):
    """Pins of each net, as (instance, pin) with PIN for a port. Only the connections that come
    before the first '+' of an entry are read, since the routed wires follow them."""
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CountError(f"{path} has no NETS section")
    nets = []
    connecting = False
    for line in section.group(2).splitlines():
        if line.startswith("    - "):
            nets.append([])
            connecting = True
            line = line[6:].split(" ", 1)[1] if " " in line[6:] else ""
        if connecting:
            head, plus, _ = line.partition("+")
            nets[-1].extend((instance.replace("\\", ""), pin)
                            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head))
            connecting = not plus and not line.rstrip().endswith(";")
    if len(nets) != int(section.group(1)):
        raise CountError(f"{path} declares {section.group(1)} nets and holds {len(nets)}")
    return nets


def hold_ends(nets, placed, holds):
    """Where each hold buffer's chain of hold buffers ends (scan input, register data, a macro's
    pin, output port or other logic), with the number of buffers and of pins reached."""
    loads = {}
    for connections in nets:
        drivers = [instance for instance, pin in connections if instance in holds and pin == "Y"]
        for driver in drivers:
            loads[driver] = [(instance, pin) for instance, pin in connections if instance != driver]
    ends = Counter()
    pins = {}
    for hold in holds:
        kinds = set()
        reached = set()
        seen = set()
        stack = [hold]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = placed.get(instance, "")
                if instance in holds:
                    stack.append(instance)
                    continue
                reached.add((instance, pin))
                if instance == "PIN":
                    kinds.add("output port")
                elif pin == "SI":
                    kinds.add("scan input")
                elif not CELL.search(master):
                    kinds.add(f"{master} pin")
                elif pin == "D" and master.startswith(("SDF", "DFF")):
                    kinds.add("register data")
                else:
                    kinds.add("other logic")
        kind = " and ".join(sorted(kinds)) or "nothing"
        ends[kind] += 1
        pins.setdefault(kind, set()).update(reached)
    return ends, {kind: len(reached) for kind, reached in pins.items()}


def read_netlist(path, design):
    try:
        text = open(path).read()
    except OSError as error:
        raise CountError(f"cannot read netlist {path}: {error}")
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CountError(f"{path} has no module {design}")
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(1), re.M):
        if master not in KEYWORDS:
            instances[name.lstrip("\\")] = master
    if not instances:
        raise CountError(f"{path}: module {design} holds no instances")
    return instances


def origin(name, master, synthesized):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if not CELL.search(master):
        return "macro"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if name in synthesized:
        return "synthesis"
    for kind, pattern in NAMES:
        if re.search(pattern, name):
            return kind
    return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    args = parser.parse_args()

    try:
        design, placed, text = read_def(args.def_file)
        nets = read_nets(args.def_file, text)
        netlist = read_netlist(args.netlist, design)
    except CountError as error:
        print(f"FAIL: {error}")
        return 1

    synthesized = {name for name, master in netlist.items() if CELL.search(master)}
    counts = Counter()
    unknown = Counter()
    holds = set()
    hold_cells = Counter()
    for name, master in placed.items():
        kind = origin(name, master, synthesized)
        counts[kind] += 1
        if kind == "hold":
            holds.add(name)
        elif master.startswith("HB"):
            hold_cells[kind] += 1
        if kind == "unknown":
            unknown[re.sub(r"\d+", "N", name) + " " + master.split("_ASAP7")[0]] += 1
    cells = sum(counts[kind] for kind, _ in ORIGINS)
    if cells == 0:
        print(f"FAIL: {args.def_file} places no standard cells")
        return 1

    kept = sum(1 for name in synthesized if name in placed)
    synthesized_ties = sum(1 for name in synthesized if netlist[name].startswith(("TIEHI", "TIELO")))
    print(f"{design}: {len(synthesized)} cells synthesized ({len(netlist) - len(synthesized)} macros apart), "
          f"{kept} of them still placed under their names ({synthesized_ties} tie cells among them)")
    width = max(len(label) for _, label in ORIGINS + LEFT_OUT)
    print(f"{'origin':<{width}}  {'cells':>7}  {'share':>6}")
    for kind, label in ORIGINS:
        print(f"{label:<{width}}  {counts[kind]:>7}  {100.0 * counts[kind] / cells:>5.1f}%")
    print(f"{'placed cells':<{width}}  {cells:>7}  {100.0 * (cells - len(synthesized)) / len(synthesized):>+5.1f}% "
          f"against synthesis")
    for kind, label in LEFT_OUT:
        print(f"{label + ', left out':<{width}}  {counts[kind]:>7}")
    for pattern, count in unknown.most_common():
        print(f"not attributed: {count} x {pattern}")
    ends, pins = hold_ends(nets, placed, holds)
    for kind, count in ends.most_common():
        print(f"hold buffers ending at {kind}: {count} on {pins[kind]} pins")
    labels = dict(ORIGINS)
    for kind, count in hold_cells.most_common():
        print(f"hold cells among the {labels[kind]}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
