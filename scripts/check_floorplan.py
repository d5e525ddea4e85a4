#!/usr/bin/env python3
"""Floorplan and scan check of a placed level, from its DEF and LEFs, against the plan's targets."""

import argparse
import re
import sys
from collections import defaultdict

# Targets of the plan
PART_UTILIZATION_PCT = 48.0
MAX_CHAIN_FLOPS = 400
PART_CHAINS = 16
TOP_OWN_CHAINS = 24
TOP_FIRST_OWN_CHAIN = 64
MAX_LAYER = {"part": "M5", "top": "M7"}
SUPPLY_LAYER = {"part": "M5", "top": "M9"}
MIN_HALO_UM = 0.5
MAX_CHANNEL_UM = 8.0
PIN_ROOM_UM = 4.0
SCAN_ENABLE_ROOT_FANOUT = 4
SYNC_FIRST_STAGE = re.compile(r"sync\.meta(\$|$)")
SRAMS = {"part": "fakeregfile_32x46", "top": "fakeregfile_64x64"}
PARTITION_ORIENT = {"u_part0": "N", "u_part1": "N", "u_part2": "FN", "u_part3": "FN"}


class CheckError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z]+)(?: ([A-Z]+))?", body)
            if not size or not kind:
                raise CheckError(f"LEF {path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
                "pins": pins,
            }
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"die": [int(value) / dbu for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise CheckError("DEF has no rows")
    design["rows"] = [tuple(int(value) / dbu for value in row[:2]) + (int(row[2]) * int(row[4]) / dbu,)
                      for row in rows]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / dbu for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        pins[name] = {
            "layers": sorted({layer[0] for layer in layers}),
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "direction": direction.group(1) if direction else "INOUT",
            "special": "+ SPECIAL" in rest,
        }
    design["pins"] = pins

    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        # connections come first; a routed DEF's wires follow them after a '+'
        connections = match.group(2).split("+", 1)[0]
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
    design["nets"] = nets

    special = section(text, "SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+) \d+", special))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))
    return design


class Checker:
    def __init__(self, level, design, macros, settings):
        self.level = level
        self.design = design
        self.macros = macros
        self.settings = settings
        self.failures = []
        self.lines = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.lines.append(message)

    def master(self, name):
        master = self.design["components"][name]["master"]
        if master not in self.macros:
            raise CheckError(f"no LEF for {master} ({name})")
        return self.macros[master]

    def box(self, name):
        component = self.design["components"][name]
        master = self.master(name)
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    # Utilization by the plan: cells, taps and buffers over the core less the macros
    def utilization(self):
        rows = self.design["rows"]
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 0.27)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = macros = 0.0
        for name, component in self.design["components"].items():
            master = self.master(name)
            area = master["width"] * master["height"]
            if master["class"] == "BLOCK":
                macros += area
            elif master["class"] == "CORE" and master["subclass"] != "SPACER":
                cells += area
            if not component["placed"]:
                self.fail(f"{name} is not placed")
        utilization = 100.0 * cells / (core_area - macros)
        self.note(f"utilization {utilization:.1f}% ({cells:.0f} um2 over {core_area:.0f} um2 of core "
                  f"less {macros:.0f} um2 of macros)")
        if self.level == "part" and utilization > PART_UTILIZATION_PCT:
            self.fail(f"utilization {utilization:.1f}% over {PART_UTILIZATION_PCT}%")

    # Halos, room in front of SRAM pins, and orientation
    def macros_and_halos(self):
        blocks = [name for name in self.design["components"] if self.master(name)["class"] == "BLOCK"]
        srams = [name for name in blocks if self.design["components"][name]["master"] == SRAMS[self.level]]
        expected = 9 if self.level == "part" else 8
        if len(srams) != expected:
            self.fail(f"{len(srams)} {SRAMS[self.level]} macros, the plan has {expected}")
        boxes = {name: self.box(name) for name in blocks}
        for name in blocks:
            halo = self.design["components"][name]["halo"]
            if halo is None or min(halo) < MIN_HALO_UM - 1e-6:
                self.fail(f"{name} has no halo of {MIN_HALO_UM} um on every side")
        for name in srams:
            orient = self.design["components"][name]["orient"]
            if orient not in ("N", "FN"):
                self.fail(f"{name} is {orient}; its pin edge must stand upright, as N or FN")
                continue
            # Pins are on the west edge of the master, on the east edge once mirrored.
            left, bottom, right, top = boxes[name]
            room = (left - PIN_ROOM_UM, bottom, left, top) if orient == "N" else (right, bottom, right + PIN_ROOM_UM, top)
            die = self.design["die"]
            if room[0] < die[0] or room[2] > die[2]:
                self.fail(f"{name} faces its pins out of the die")
            for other, box in boxes.items():
                if other != name and box[0] < room[2] and box[2] > room[0] and box[1] < room[3] and box[3] > room[1]:
                    self.fail(f"{name} has {other} within {PIN_ROOM_UM} um of its pins")
        # No cell inside a halo
        keepouts = []
        for name in blocks:
            halo = self.design["components"][name]["halo"] or [0, 0, 0, 0]
            left, bottom, right, top = boxes[name]
            keepouts.append((name, left - halo[0], bottom - halo[1], right + halo[2], top + halo[3]))
        intruders = 0
        for name, component in self.design["components"].items():
            master = self.master(name)
            if master["class"] != "CORE" or component["x"] is None:
                continue
            x, y = component["x"], component["y"]
            for block, left, bottom, right, top in keepouts:
                if x < right - 1e-6 and x + master["width"] > left + 1e-6 and y < top - 1e-6 and y + master["height"] > bottom + 1e-6:
                    intruders += 1
                    if intruders <= 5:
                        self.fail(f"{name} lies in the keep-out of {block}")
        if self.level == "top":
            for name, orient in PARTITION_ORIENT.items():
                if name not in self.design["components"]:
                    self.fail(f"no partition {name}")
                elif self.design["components"][name]["orient"] != orient:
                    self.fail(f"{name} is {self.design['components'][name]['orient']}, the plan has {orient}")
        self.note(f"macros: {len(blocks)}, {intruders} cells in keep-outs")

    # Pin sides by port group
    def edge(self, pin):
        x, y = pin["x"], pin["y"]
        die = self.design["die"]
        distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
        return min(distances, key=distances.get)

    def ports(self, pattern):
        found = [name for name, pin in self.design["pins"].items() if not pin["special"] and re.fullmatch(pattern, name)]
        if not found:
            self.fail(f"no port matches {pattern}")
        return found

    def expect_edge(self, pattern, edge, low=None, high=None):
        for name in self.ports(pattern):
            pin = self.design["pins"][name]
            if pin["x"] is None:
                self.fail(f"port {name} is not placed")
                continue
            if self.edge(pin) != edge:
                self.fail(f"port {name} is on the {self.edge(pin)} edge, the plan has {edge}")
                continue
            along = pin["x"] if edge in ("north", "south") else pin["y"]
            if (low is not None and along < low - 1e-6) or (high is not None and along > high + 1e-6):
                self.fail(f"port {name} at {along:.2f} um lies outside {low:.2f} to {high:.2f} um of the {edge} edge")

    def pin_sides(self):
        die = self.design["die"]
        width = die[2] - die[0]
        placed = 0
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            placed += 1
            for layer in pin["layers"]:
                if layer_index(layer) > layer_index(self.settings["max_layer"]):
                    self.fail(f"port {name} on {layer}, above {self.settings['max_layer']}")
        if self.level == "part":
            self.expect_edge(r"(ld_addr|ld_size|ld_signed|ld_mask|wb_data|wb_fault)\[\d+\]", "north")
            self.expect_edge(r"(win_data|scan_in|scan_out|lead_\w+|cand_\w+|qcand_\w+|match_sectors|meta_\w+|task_\w+|rd_\w+)(\[\d+\])?", "south")
            self.expect_edge(r"clk|rst_n|cg_enable|scan_en|scan_mode|acc_valid", "south")
            # Each crossbar bit slice takes bit b of every window byte, and its pins lie under it.
            spans = []
            for bit in range(8):
                xs = [self.design["pins"][f"win_data[{8 * byte + bit}]"]["x"] for byte in range(64)
                      if f"win_data[{8 * byte + bit}]" in self.design["pins"]]
                if len(xs) != 64:
                    self.fail(f"window bit slice {bit} has {len(xs)} pins")
                    return
                spans.append((min(xs), max(xs)))
            for bit in range(7):
                if spans[bit][1] >= spans[bit + 1][0]:
                    self.fail(f"window bit slices {bit} and {bit + 1} overlap on the south edge")
            # The leader loop sits at the corner that faces the die's centre line: east in the
            # partition's own frame.
            loop = self.ports(r"(lead_\w+|cand_\w+|qcand_\w+|match_sectors)(\[\d+\])?")
            window_east = max(span[1] for span in spans)
            west_of_window = [name for name in loop if self.design["pins"][name]["x"] < window_east]
            if west_of_window:
                self.fail(f"leader loop port {west_of_window[0]} lies west of the window pins")
        else:
            for lane_bus, bits in (("ld_addr", 48), ("ld_size", 2), ("ld_signed", 1), ("ld_mask", 1),
                                   ("wb_data", 32), ("wb_fault", 1)):
                for partition in range(4):
                    left, _, right, _ = self.box(f"u_part{partition}")
                    pattern = rf"{lane_bus}\[({'|'.join(str(bit) for bit in range(partition * 8 * bits, (partition + 1) * 8 * bits))})\]"
                    self.expect_edge(pattern, "north", left, right)
            # Channels between neighbouring partitions
            for partition in range(3):
                gap = self.box(f"u_part{partition + 1}")[0] - self.box(f"u_part{partition}")[2]
                if gap > MAX_CHANNEL_UM:
                    self.fail(f"channel between u_part{partition} and u_part{partition + 1} is {gap:.2f} um, above {MAX_CHANNEL_UM} um")
                self.note(f"channel u_part{partition} to u_part{partition + 1}: {gap:.2f} um")
            channel = (self.box("u_part1")[2], self.box("u_part2")[0])
            self.expect_edge(r"ld_valid|ld_ready|ld_tag\[\d+\]|wb_valid|wb_tag\[\d+\]", "north", *channel)
            third = width / 3.0
            self.expect_edge(r"(sreq_\w+|sret_\w+)(\[\d+\])?", "south", die[0] + third, die[0] + 2 * third)
            self.expect_edge(r"clk|rst_n", "south", die[0] + 0.45 * width, die[0] + 0.55 * width)
            west = [name for name, pin in self.design["pins"].items()
                    if not pin["special"] and pin["x"] is not None and self.edge(pin) == "south" and pin["x"] < die[0] + third]
            if west:
                self.fail(f"port {west[0]} stands in the west third of the south edge, which the pin move keeps free")
            self.expect_edge(r"(ring_\w+)(\[\d+\])?", "east")
            self.expect_edge(r"(scan_\w+)(\[\d+\])?", "east")
            ring_low = min(self.design["pins"][name]["y"] for name in self.ports(r"ring_(in|out)_\w+(\[\d+\])?"))
            scan_high = max(self.design["pins"][name]["y"] for name in self.ports(r"scan_\w+(\[\d+\])?"))
            if scan_high >= ring_low:
                self.fail("scan ports do not all stand below the ring ports")
        self.note(f"ports: {placed} checked")

    # Layers of the flow's settings and of the supply grid
    def layers(self):
        if self.settings["max_layer"] != MAX_LAYER[self.level]:
            self.fail(f"the flow routes up to {self.settings['max_layer']}, the plan has {MAX_LAYER[self.level]}")
        supply = [pin for pin in self.design["pins"].values() if pin["special"]]
        if not supply:
            self.fail("no supply pins")
        for pin in supply:
            if pin["layers"] != [SUPPLY_LAYER[self.level]]:
                self.fail(f"supply pins on {pin['layers']}, the plan has {SUPPLY_LAYER[self.level]}")
        top_special = max(layer_index(layer) for layer in self.design["special_layers"])
        if self.level == "part" and top_special > layer_index("M5"):
            self.fail(f"the partition's grid reaches M{top_special}")
        above = [layer for layer in self.design["signal_layers"] if layer_index(layer) > layer_index(self.settings["max_layer"])]
        if above:
            self.fail(f"signal wires on {sorted(above)}")
        self.note(f"layers: signals up to {self.settings['max_layer']}, supply up to M{top_special}")

    # Scan chains, traced through the netlist
    def scan(self):
        components = self.design["components"]
        by_pin = defaultdict(list)
        driver = {}
        for net, terms in self.design["nets"].items():
            for instance, pin in terms:
                by_pin[(instance, pin)].append(net)
                if instance != "PIN" and self.master(instance)["pins"].get(pin) == "OUTPUT":
                    driver[net] = (instance, pin)
                elif instance == "PIN" and self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (instance, pin)

        def net_of(instance, pin):
            nets = by_pin.get((instance, pin), [])
            return nets[0] if nets else None

        def is_buffer(instance):
            master = components[instance]["master"]
            return re.match(r"(BUF|HB\d|CKBUF|INV|CKINV)", master) is not None

        # Nets that carry scan_mode, through buffers from its port
        mode_nets = set()
        pending = [net for net, terms in self.design["nets"].items() if ("PIN", "scan_mode") in terms]
        while pending:
            net = pending.pop()
            mode_nets.add(net)
            for instance, pin in self.design["nets"].get(net, []):
                if instance != "PIN" and pin == "A" and re.match(r"(BUF|HB\d|CKBUF)", components[instance]["master"]):
                    out = net_of(instance, "Y")
                    if out and out not in mode_nets:
                        pending.append(out)

        def mode_gate(instance, pin):
            """An AND2 whose other input is scan_mode passes the chain in shift."""
            if not components[instance]["master"].startswith("AND2") or pin not in ("A", "B"):
                return False
            return net_of(instance, "B" if pin == "A" else "A") in mode_nets

        def reach(net, seen=None):
            """Scan inputs and ports that a net reaches through buffers, inverters and scan_mode gates."""
            found = []
            for instance, pin in self.design["nets"].get(net, []):
                if instance == "PIN":
                    if self.design["pins"][pin]["direction"] == "OUTPUT":
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif (is_buffer(instance) and pin == "A") or mode_gate(instance, pin):
                    out = net_of(instance, "Y")
                    if out:
                        found.extend(reach(out))
            return found

        def clock_of(instance):
            net = net_of(instance, "CLK")
            for _ in range(64):
                if net is None or net not in driver:
                    return None
                source, pin = driver[net]
                if source == "PIN":
                    return pin
                master = components[source]["master"]
                net = net_of(source, "CLK") if master.startswith("ICG") else net_of(source, "A")
            return None

        scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
        if not scan_flops:
            self.fail("no scan flops")
            return
        unswapped = [name for name, component in components.items()
                     if re.match(r"(DFF|DHL|DLL)", component["master"])]
        if unswapped:
            self.fail(f"{len(unswapped)} flops without scan, such as {unswapped[0]}")

        chains = {}
        for name in sorted(self.design["pins"], key=natural):
            match = re.fullmatch(r"scan_in\[(\d+)\]", name)
            if not match:
                continue
            index = int(match.group(1))
            flops = []
            net = next((net for net, terms in self.design["nets"].items() if ("PIN", name) in terms), None)
            while net is not None:
                targets = reach(net)
                inputs = [target for target in targets if target[0] != "PIN"]
                ends = [target for target in targets if target[0] == "PIN" and target[1] == f"scan_out[{index}]"]
                if ends and not inputs:
                    break
                if len(inputs) != 1:
                    flops = None
                    break
                flop = inputs[0][0]
                if flop in flops:
                    flops = None
                    break
                flops.append(flop)
                net = net_of(flop, "QN")
            if net is None or flops is None:
                continue
            chains[index] = flops

        own = sorted(chains)
        expected = list(range(PART_CHAINS)) if self.level == "part" else \
            list(range(TOP_FIRST_OWN_CHAIN, TOP_FIRST_OWN_CHAIN + TOP_OWN_CHAINS))
        if own != expected:
            self.fail(f"stitched chains {own[:4]}..{own[-4:] if own else ''}, the plan has {expected[0]} to {expected[-1]}")
        chained = set()
        for index, flops in chains.items():
            clocks = {clock_of(flop) for flop in flops}
            if len(flops) > MAX_CHAIN_FLOPS:
                self.fail(f"chain {index} has {len(flops)} flops, over {MAX_CHAIN_FLOPS}")
            if len(clocks) != 1 or None in clocks:
                self.fail(f"chain {index} mixes clocks {sorted(str(clock) for clock in clocks)}")
            if not flops:
                self.fail(f"chain {index} is empty")
            elif SYNC_FIRST_STAGE.search(flops[-1]):
                self.fail(f"chain {index} ends on the synchronizer stage {flops[-1]}")
            if self.level == "top" and index == TOP_FIRST_OWN_CHAIN + TOP_OWN_CHAINS - 1 and clocks != {"ring_clk"}:
                self.fail(f"the last chain, {index}, is on {sorted(str(clock) for clock in clocks)}, not ring_clk")
            chained.update(flops)
        missing = scan_flops - chained
        if missing:
            self.fail(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
        lengths = [len(flops) for flops in chains.values()]
        self.note(f"scan: {len(chains)} chains, {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")

        # The scan enable reaches its flops through a tree of buffers.
        enable = next((net for net, terms in self.design["nets"].items() if ("PIN", "scan_en") in terms), None)
        if enable is None:
            self.fail("scan_en drives nothing")
            return
        root = widest = 0
        pending = [enable]
        reached = 0
        while pending:
            net = pending.pop()
            loads = [(instance, pin) for instance, pin in self.design["nets"][net] if instance != "PIN" and
                     self.master(instance)["pins"].get(pin) == "INPUT"]
            if net == enable:
                root = len(loads)
            widest = max(widest, len(loads))
            for instance, pin in loads:
                if is_buffer(instance):
                    out = net_of(instance, "Y")
                    if out:
                        pending.append(out)
                elif pin == "SE":
                    reached += 1
        if root > SCAN_ENABLE_ROOT_FANOUT:
            self.fail(f"the scan_en port drives {root} pins, not a buffer tree")
        if reached < len(scan_flops):
            self.fail(f"scan_en reaches {reached} of {len(scan_flops)} scan flops through buffers")
        self.note(f"scan_en tree: {reached} flops, widest net {widest} pins")


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"unknown layer {layer}")
    return int(match.group(1))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("part", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-layer", required=True, help="highest signal layer of the flow's settings")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        checker = Checker(args.level, design, macros, {"max_layer": args.max_layer})
        checker.utilization()
        checker.macros_and_halos()
        checker.pin_sides()
        checker.layers()
        checker.scan()
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    except (KeyError, ValueError) as error:
        print(f"FAIL: the DEF lacks what the check needs ({error!r})")
        return 1

    for line in checker.lines:
        print(line)
    for failure in checker.failures:
        print(f"FAIL: {failure}")
    print(f"{args.level}: {'FAIL' if checker.failures else 'PASS'} ({len(checker.failures)} failures)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
