#!/usr/bin/env python3
"""Scan shift simulation of a routed level: every chain traced in the netlist, then shifted at once."""

import argparse
import os
import random
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import (Connectivity, NetlistError, is_constant, is_flop, kind_of, kit_cell_models,  # noqa: E402
                     read_models, read_netlist, run_simulator)

# Chains of the plan
PARTITION = "lrc_part"
PART_CHAINS = 16
TOP_CHAINS = 88
RING_CHAIN = 87
CHAINS = {"lrc_part": PART_CHAINS, "lrc_top": TOP_CHAINS}

# Shift
SHIFT_PERIOD_NS = 10
CHECKED_BITS = 128
RUN_BITS = 16
PATTERN_SEED = 7


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.segments = []
        self.length = 0
        self.inverted = 0
        self.clocks = set()
        self.errors = []


class Tracer:
    """Follows scan chains from the scan inputs through buffers, inverters and gates held open in shift."""

    def __init__(self, module, connectivity, partitions=None):
        self.module = module
        self.net = connectivity
        self.partitions = partitions or {}
        self.owner = {}
        self.segment_owner = {}
        self.constant = self.shift_constants()

    def shift_constants(self):
        values = {"1'b0": 0, "1'b1": 1}
        queue = []
        for port in ("scan_en", "scan_mode"):
            if port not in self.module.directions:
                raise NetlistError(f"{self.module.name} has no port {port}")
            values[port] = 1
            queue.append(port)
        for cell, pins in self.module.instances.values():
            if kind_of(cell) == "tie":
                for net in pins.values():
                    values[net] = 1 if cell.startswith("TIEHI") else 0
                    queue.append(net)
        while queue:
            net = queue.pop()
            for name, pin in self.net.loads.get(net, ()):
                kind = kind_of(self.net.cell(name))
                output = self.net.pin(name, "Y")
                if kind in ("buffer", "inverter") and pin == "A" and output and output not in values:
                    values[output] = values[net] ^ (kind == "inverter")
                    queue.append(output)
        return values

    def gate_passes(self, name, through):
        # An AND or OR gate passes the chain when every other input holds its non-controlling value in shift.
        cell, pins = self.module.instances[name]
        open_value = 1 if re.match(r"N?AND", cell) else 0
        for pin, net in pins.items():
            if pin in (through, "Y"):
                continue
            if self.constant.get(net) != open_value:
                return False
        return True

    def reach(self, net, inverted):
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen or is_constant(net):
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and net in self.net.outputs:
                found.append(("out", int(match.group(1)), inverted))
            for name, pin in self.net.loads.get(net, ()):
                cell = self.net.cell(name)
                kind = kind_of(cell)
                output = self.net.pin(name, "Y")
                if kind == "scan_flop":
                    if pin == "SI":
                        found.append(("flop", name, inverted))
                elif kind in ("buffer", "inverter") and pin == "A":
                    if output:
                        stack.append((output, inverted ^ (kind == "inverter")))
                elif kind == "gate" and self.gate_passes(name, pin):
                    if output:
                        stack.append((output, inverted ^ cell.startswith("N")))
                elif cell in self.partitions:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        found.append(("part", name, int(match.group(1)), inverted))
        return found

    def clock_root(self, net):
        for _ in range(200):
            driver = self.net.driver.get(net)
            if driver is None:
                return f"undriven net {net}"
            if driver[0] == "port":
                return driver[1]
            name, pin = driver
            cell = self.net.cell(name)
            kind = kind_of(cell)
            if kind in ("buffer", "inverter"):
                net = self.net.pin(name, "A")
            elif kind == "clock_gate":
                net = self.net.pin(name, "CLK")
            else:
                return f"cell {cell} ({name})"
            if net is None:
                return f"open input of {name}"
        return "a loop"

    def trace(self, index):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        if net not in self.net.driver:
            chain.errors.append(f"no input port {net}")
            return chain
        inverted = 0
        where = net
        while True:
            found = self.reach(net, inverted)
            if not found:
                chain.errors.append(f"{where} reaches no scan flop and no scan output")
                return chain
            if len(found) > 1:
                names = ", ".join(str(item[1]) + (f"/scan_in[{item[2]}]" if item[0] == "part" else "") for item in found[:4])
                chain.errors.append(f"{where} branches to {len(found)} chain ends ({names})")
                return chain
            item = found[0]
            if item[0] == "out":
                if item[1] != index:
                    chain.errors.append(f"ends at scan_out[{item[1]}]")
                chain.inverted = item[2]
                return chain
            if item[0] == "flop":
                name = item[1]
                if name in self.owner:
                    chain.errors.append(f"reaches {name} again, which chain {self.owner[name]} holds")
                    return chain
                self.owner[name] = index
                chain.flops.append(name)
                chain.length += 1
                chain.clocks.add(self.clock_root(self.net.pin(name, "CLK")))
                output = "QN" if self.net.pin(name, "QN") else "Q"
                inverted = item[2] ^ (output == "QN")
                net = self.net.pin(name, output)
                where = f"{name}/{output}"
                if net is None:
                    chain.errors.append(f"{name} has no scan output net")
                    return chain
                continue
            name, sub, inverted = item[1], item[2], item[3]
            key = (name, sub)
            if key in self.segment_owner:
                chain.errors.append(f"reaches {name} chain {sub} again, which chain {self.segment_owner[key]} holds")
                return chain
            self.segment_owner[key] = index
            segment = self.partitions[self.net.cell(name)][sub]
            if segment.errors:
                chain.errors.append(f"runs into {name} chain {sub}, which is broken")
                return chain
            chain.segments.append(key)
            chain.length += segment.length
            inverted ^= segment.inverted
            chain.clocks.add(self.clock_root(self.net.pin(name, "clk")))
            net = self.net.pin(name, f"scan_out[{sub}]")
            where = f"{name}/scan_out[{sub}]"
            if net is None:
                chain.errors.append(f"{where} is open")
                return chain


def read_chain_report(path):
    report = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read chain report {path}: {error}")
    for line in lines:
        match = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)", line.strip())
        if not match:
            raise NetlistError(f"{path}: cannot read '{line}'")
        first, last = (re.sub(r"\\(.)", r"\1", name) for name in match.group(4, 5))
        report[int(match.group(1))] = (match.group(2), int(match.group(3)), first, last)
    if not report:
        raise NetlistError(f"{path} lists no chain")
    return report


def check_level(module, connectivity, count, report, partitions=None, ring_chain=None):
    """Traces every chain of a level and returns the chains and the level's errors."""
    tracer = Tracer(module, connectivity, partitions)
    errors = []
    inputs = [bit for bit in module.port_bits("input") if bit.startswith("scan_in[")]
    outputs = [bit for bit in module.port_bits("output") if bit.startswith("scan_out[")]
    if len(inputs) != count or len(outputs) != count:
        errors.append(f"{module.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs, the plan {count}")
    chains = [tracer.trace(index) for index in range(count)]

    flops = [name for name, (cell, _) in module.instances.items() if kind_of(cell) == "scan_flop"]
    stray = [name for name in flops if name not in tracer.owner]
    if stray:
        errors.append(f"{len(stray)} scan flops are on no chain, first {stray[0]}")
    plain = [name for name, (cell, _) in module.instances.items() if is_flop(cell) and kind_of(cell) != "scan_flop"]
    if plain:
        errors.append(f"{len(plain)} flops or latches have no scan input, first {plain[0]}")
    for name, (cell, _) in module.instances.items():
        if cell in (partitions or {}):
            for sub in range(len(partitions[cell])):
                if (name, sub) not in tracer.segment_owner:
                    errors.append(f"{name} chain {sub} is on no chain of {module.name}")

    for chain in chains:
        if not chain.errors and chain.length == 0:
            chain.errors.append("holds no flop")
        expected_clock = "ring_clk" if chain.index == ring_chain else "clk"
        if chain.clocks and chain.clocks != {expected_clock}:
            chain.errors.append(f"clocked by {', '.join(sorted(chain.clocks))}, planned {expected_clock}")
        for name, sub in chain.segments:
            match = re.fullmatch(r"u_part(\d+)", name)
            if not match or int(match.group(1)) * len(partitions[PARTITION]) + sub != chain.index:
                chain.errors.append(f"holds {name} chain {sub}, which belongs to another chain index")
        # Chains through a partition are held to the partition's own report.
        if report is None or chain.errors or chain.segments:
            continue
        if chain.index not in report:
            chain.errors.append("missing from the flow's chain report")
            continue
        traced = (expected_clock, chain.length, chain.flops[0], chain.flops[-1])
        if report[chain.index] != traced:
            chain.errors.append("{} {} flops from {} to {}, the flow's report {} {} from {} to {}".format(
                *traced, *report[chain.index]))
    if report is not None:
        for index in report:
            if index >= count:
                errors.append(f"the flow's report lists chain {index}, beyond {count}")
    return chains, errors, len(flops)


def pattern(chain, length):
    generator = random.Random(PATTERN_SEED * 1000 + chain)
    run = [(bit // 2) % 2 for bit in range(RUN_BITS)]
    return run + [generator.getrandbits(1) for _ in range(length - RUN_BITS)]


def write_testbench(path, module, chains, cycles):
    count = len(chains)
    streams = [pattern(chain.index, cycles) for chain in chains]

    def vector(bits):
        value = sum(bit << index for index, bit in enumerate(bits))
        return f"{count}'h{value:x}"

    lines = ["`timescale 1ns/1ps", "", "module tb;", ""]
    half = SHIFT_PERIOD_NS / 2
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        if direction == "inout":
            raise NetlistError(f"port {port} is an inout")
        if direction == "input":
            # Shift does not depend on the resets, which stay asserted like every other input at 0.
            value = "1'b1" if port in ("scan_en", "scan_mode") else "'0"
            lines.append(f"  reg{width} {port} = {value};")
        else:
            lines.append(f"  wire{width} {port};")
        connections.append(f".{port}({port})")
    lines += ["", f"  {module.name} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    # both clocks in phase at the shift period
    for clock in ("clk", "ring_clk"):
        if clock in module.directions:
            lines.append(f"  always #{half} {clock} = ~{clock};")

    lines += ["", f"  reg [{count - 1}:0] stimulus [0:{cycles}];", f"  reg [{count - 1}:0] expected [0:{cycles}];",
              f"  reg [{count - 1}:0] checked [0:{cycles}];", f"  integer wrong [0:{count - 1}];",
              f"  integer unknown [0:{count - 1}];", f"  integer first_bad [0:{count - 1}];",
              "  integer cycle;", "  integer chain;", "  integer failures;", "", "  initial begin"]
    for cycle in range(cycles + 1):
        stimulus = [stream[cycle] if cycle < cycles else 0 for stream in streams]
        expected = []
        mask = []
        for chain, stream in zip(chains, streams):
            source = cycle - chain.length
            mask.append(1 if 0 <= source < cycles else 0)
            expected.append(stream[source] ^ chain.inverted if mask[-1] else 0)
        lines.append(f"    stimulus[{cycle}] = {vector(stimulus)}; expected[{cycle}] = {vector(expected)}; "
                     f"checked[{cycle}] = {vector(mask)};")
    lines += [
        f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "      wrong[chain] = 0;",
        "      unknown[chain] = 0;",
        "      first_bad[chain] = -1;",
        "    end",
        "    scan_in = stimulus[0];",
        "",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        if (checked[cycle][chain]) begin",
        "          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)",
        "            unknown[chain] = unknown[chain] + 1;",
        "          else if (scan_out[chain] !== expected[cycle][chain])",
        "            wrong[chain] = wrong[chain] + 1;",
        "          if (scan_out[chain] !== expected[cycle][chain] && first_bad[chain] < 0)",
        "            first_bad[chain] = cycle;",
        "        end",
        "      end",
        "      scan_in = stimulus[cycle];",
        "    end",
        "",
        "    failures = 0;",
        f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
        '      $display("chain %0d wrong %0d unknown %0d first_bad %0d", chain, wrong[chain], unknown[chain], '
        "first_bad[chain]);",
        "      if (wrong[chain] + unknown[chain] > 0)",
        "        failures = failures + 1;",
        "    end",
        f'    $display("shift ended after %0d cycles", {cycles});',
        "    if (failures > 0)",
        '      $error("%0d chains shifted wrongly", failures);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--top", required=True, choices=sorted(CHAINS), help="module of the level")
    parser.add_argument("--chain-report", help="the flow's chain report of the level")
    parser.add_argument("--partition-netlist", help="routed netlist of the partition, for the top")
    parser.add_argument("--partition-chain-report", help="the flow's chain report of the partition")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's standard cell models")
    parser.add_argument("--work", required=True, help="folder for the testbench and the logs")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()

    started = time.time()
    failures = []
    try:
        os.makedirs(args.work, exist_ok=True)
        cell_files = kit_cell_models(args.kit_models, os.path.join(args.work, "cells"))
        library = read_models(cell_files + args.model)

        partitions = None
        files = cell_files + args.model
        if args.top == "lrc_top":
            if not args.partition_netlist or not args.partition_chain_report:
                raise NetlistError("the top needs the partition's netlist and chain report")
            part = read_netlist(args.partition_netlist, library, PARTITION)
            part_chains, part_errors, part_flops = check_level(
                part, Connectivity(part, library), PART_CHAINS, read_chain_report(args.partition_chain_report))
            failures += [f"{PARTITION}: {error}" for error in part_errors]
            failures += [f"{PARTITION} chain {chain.index}: {error}" for chain in part_chains for error in chain.errors]
            print(f"{PARTITION}: {len(part_chains)} chains, {part_flops} scan flops, lengths "
                  f"{min(chain.length for chain in part_chains)} to {max(chain.length for chain in part_chains)}")
            library[PARTITION] = part.pin_table()
            partitions = {PARTITION: part_chains}
            files.append(args.partition_netlist)

        module = read_netlist(args.netlist, library, args.top)
        report = read_chain_report(args.chain_report) if args.chain_report else None
        chains, errors, flop_count = check_level(module, Connectivity(module, library), CHAINS[args.top], report,
                                                 partitions, RING_CHAIN if args.top == "lrc_top" else None)
        failures += errors
        traced_at = time.time() - started
        cycles = max(chain.length for chain in chains) + CHECKED_BITS
        bench = os.path.join(args.work, "shift_tb.v")
        write_testbench(bench, module, chains, cycles)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1

    code, output = run_simulator(args.simulator, files + [args.netlist, bench], "tb", args.work, "shift", args.timeout)
    results = {}
    for match in re.finditer(r"^chain (\d+) wrong (\d+) unknown (\d+) first_bad (-?\d+)", output, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    ended = re.search(r"^shift ended after (\d+) cycles", output, re.M)

    passed = 0
    for chain in chains:
        kind = "inverting" if chain.inverted else "true"
        checked = max(cycles + 1 - chain.length, 0)
        clocks = ",".join(sorted(chain.clocks)) or "no clock"
        through = "".join(f" through {name} chain {sub}" for name, sub in chain.segments)
        line = f"chain {chain.index}: {chain.length} flops{through}, {clocks}, {kind}"
        problems = list(chain.errors)
        if chain.index not in results:
            problems.append("no result from the simulation")
        else:
            wrong, unknown, first_bad = results[chain.index]
            line += f", {checked} bits checked, {wrong} wrong, {unknown} unknown"
            if wrong or unknown:
                problems.append(f"{wrong} wrong and {unknown} unknown bits at scan_out[{chain.index}], "
                                f"first in cycle {first_bad}")
        if problems:
            print(f"{line}: FAIL")
            failures += [f"chain {chain.index}: {problem}" for problem in problems]
        else:
            print(f"{line}: pass")
            passed += 1

    if code != 0 or not ended:
        failures.append(f"the simulation exited with {code} (log {os.path.join(args.work, 'shift.log')})")
        print(output[-3000:])
    for failure in failures:
        print(f"FAIL: {failure}")
    broken = len([chain for chain in chains if chain.errors])
    print(f"scan shift {args.top}: {passed} of {len(chains)} chains pass, {broken} with faults in the netlist, "
          f"{sum(chain.length for chain in chains)} flops on chains ({flop_count} in {args.top} itself), "
          f"{cycles} cycles at {SHIFT_PERIOD_NS} ns, "
          f"traced in {traced_at:.0f} s, {time.time() - started:.0f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
