#!/usr/bin/env python3
"""Runs the scan shift or the reset check on faulty copies of a routed partition netlist; each copy must fail it."""

import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan"))
from netlist import Connectivity, NetlistError, kind_of, kit_cell_models, read_models, read_netlist  # noqa: E402


def instance_span(text, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = re.compile(rf"\s{re.escape(name)}\s*\(")
    else:
        pattern = re.compile(rf"\s\\{re.escape(name)}\s+\(")
    match = pattern.search(text)
    if not match:
        raise NetlistError(f"no instance {name} in the netlist text")
    return match.start(), text.index(";", match.end())


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise NetlistError(f"instance {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def open_net(text, name):
    # The new net is declared with the first wire, and nothing drives it.
    spot = text.index("\n wire ")
    return text[:spot] + f"\n wire {name};" + text[spot:]


def chain_ends(report_path):
    ends = {}
    for line in open(report_path).read().splitlines():
        match = re.fullmatch(r"chain (\d+) clock \S+ flops \d+ first (\S+) last (\S+)", line.strip())
        if match:
            ends[int(match.group(1))] = tuple(re.sub(r"\\(.)", r"\1", name) for name in match.group(2, 3))
    return ends


# Faults of the scan shift check
def scan_input_tied(text, design):
    # The last flop of chain 5 takes its scan input from a constant, so the chain breaks before it.
    last = design["ends"][5][1]
    return reconnect(text, last, "SI", "1'b0")


def scan_enable_tied(text, design):
    # The first flop of chain 9 keeps its functional input in shift; only the simulation sees this.
    first = design["ends"][9][0]
    return reconnect(text, first, "SE", "1'b0")


# Faults of the reset check
def control_reset_cut(text, design):
    # The gate nearest to the cand_valid flop that reads the reset loses that input.
    module, net = design["module"], design["connectivity"]
    start = net.driver.get("cand_valid")
    while start and start[0] != "port" and kind_of(net.cell(start[0])) in ("buffer", "inverter"):
        start = net.driver.get(net.pin(start[0], "A"))
    if not start or start[0] == "port" or kind_of(net.cell(start[0])) != "scan_flop":
        raise NetlistError("cand_valid is not driven from a flop")
    flop = start[0]

    def forward(starts):
        # the nets given and every net behind them through buffers and inverters
        found = set(starts)
        pending = list(starts)
        while pending:
            current = pending.pop()
            for name, pin in net.loads.get(current, ()):
                output = net.pin(name, "Y")
                if kind_of(net.cell(name)) in ("buffer", "inverter") and output and output not in found:
                    found.add(output)
                    pending.append(output)
        return found

    reset_flops = [name for current in forward(["rst_n"]) for name, pin in net.loads.get(current, ())
                   if kind_of(net.cell(name)) == "scan_flop" and pin == "D"]
    reset_nets = forward([net.pin(name, "QN") for name in reset_flops])
    if not reset_nets:
        raise NetlistError("no reset register behind rst_n")

    frontier = [net.pin(flop, "D")]
    for _ in range(6):
        following = []
        for current in frontier:
            driver = net.driver.get(current)
            if not driver or driver[0] == "port" or kind_of(net.cell(driver[0])) == "scan_flop":
                continue
            pins = module.instances[driver[0]][1]
            for pin, source in pins.items():
                if pin == driver[1]:
                    continue
                if source in reset_nets:
                    design["cut"] = f"{driver[0]}/{pin}"
                    return reconnect(open_net(text, "reset_cut_open"), driver[0], pin, "reset_cut_open")
                following.append(source)
        frontier = following
    raise NetlistError(f"no reset input in the logic ahead of {flop}")


FAULTS = {
    "shift": {
        "scan_input_tied": (scan_input_tied, "reaches no scan flop"),
        "scan_enable_tied": (scan_enable_tied, "bits at scan_out[9]"),
    },
    "reset": {
        "control_reset_cut": (control_reset_cut, "cand_valid is unknown"),
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, choices=sorted(FAULTS), help="which check the copies go to")
    parser.add_argument("--netlist", required=True, help="routed partition netlist that passes the check")
    parser.add_argument("--chain-report", required=True, help="the flow's chain report of the partition")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's standard cell models")
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="check command, with {netlist} and {work}")
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    if not any("{netlist}" in word for word in command):
        print("FAIL: the check command has no {netlist}")
        return 1

    try:
        os.makedirs(args.work, exist_ok=True)
        cells = kit_cell_models(args.kit_models, os.path.join(args.work, "cells"))
        library = read_models(cells + args.model)
        module = read_netlist(args.netlist, library, "lrc_part")
        design = {"module": module, "connectivity": Connectivity(module, library),
                  "ends": chain_ends(args.chain_report)}
        text = open(args.netlist).read()
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    faults = FAULTS[args.check]
    missed = 0
    for name, (make, expected) in faults.items():
        path = os.path.join(args.work, f"{name}.v")
        try:
            with open(path, "w") as out:
                out.write(make(text, design))
        except (NetlistError, KeyError) as error:
            missed += 1
            print(f"FAIL: {name}: cannot make the faulty copy: {error}")
            continue
        work = os.path.join(args.work, name)
        run = subprocess.run([word.replace("{netlist}", path).replace("{work}", work) for word in command],
                             capture_output=True, text=True)
        where = f" at {design['cut']}" if name == "control_reset_cut" else ""
        if run.returncode == 1 and expected in run.stdout:
            line = next(line for line in run.stdout.splitlines() if expected in line)
            print(f"{name}{where}: check failed as it must ({line.strip()})")
        else:
            missed += 1
            print(f"FAIL: {name}: check exited {run.returncode} without '{expected}'")
            print(run.stdout[-2000:] + run.stderr[-2000:])
    print(f"faults: {len(faults) - missed} of {len(faults)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
