#!/usr/bin/env python3
"""Four-state reset simulation of a routed level: no control output may be unknown once reset has settled."""

import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan"))
from netlist import NetlistError, kit_cell_models, read_models, read_netlist, run_simulator  # noqa: E402

PARTITION = "lrc_part"

# Control outputs by the clock that samples them. The rule: every one-bit output whose name ends
# in _valid or _ready, which at each level is exactly the set of valids and readys of the interface.
CONTROL_RULE = re.compile(r"\w+_(valid|ready)")
CONTROL = {
    "lrc_part": {"clk": ["cand_valid", "qcand_valid"]},
    "lrc_top": {"clk": ["ld_ready", "wb_valid", "sreq_valid"], "ring_clk": ["ring_out_valid"]},
}

# Outputs that the interface fixes in functional mode, checked as 0 like the control outputs
FUNCTIONAL_ZERO = {"lrc_top": [("scan_out", 63, 0)]}

# Clocks in ns, as in functional mode. The ring clock is shifted against the core clock so that no
# reset edge of the testbench falls on a ring clock edge.
CLOCKS = {"clk": (0.938, 0.0), "ring_clk": (10.0, 1.3)}
RESETS = ("rst_n", "ring_rst_n")

# Reset held for 64 core cycles, 60 ns or six ring cycles, against the interface's least of eight core
# and four ring cycles. The core's registers take reset at the fifth clk edge after rst_n falls and the
# ring's at the fourth ring_clk edge, one later each when a synchronizer resolves late. Samples count
# from the eighth clk edge and the sixth ring_clk edge, at the falling edge after each.
RESET_CYCLES = 64
RUN_CYCLES = 128
SETTLED_EDGE = {"clk": 8, "ring_clk": 6}

# The partition's cg_enable comes from the top's settings register, which holds it at 0 in reset and
# captures 1 a few cycles after. The testbench raises it 8 core cycles after the release.
SETTINGS_CAPTURE_CYCLES = 8


def write_testbench(path, module, control, zero_ports):
    lines = ["`timescale 1ns/1ps", "", "module tb;", ""]
    connections = []
    data_ports = []
    for port in module.ports:
        direction = module.directions[port]
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        if direction == "inout":
            raise NetlistError(f"port {port} is an inout")
        if direction == "input":
            lines.append(f"  reg{width} {port} = '0;")
        else:
            lines.append(f"  wire{width} {port};")
            if not any(port in names for names in control.values()):
                data_ports.append((port, span))
        connections.append(f".{port}({port})")
    lines += ["", f"  {module.name} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    # clocks
    for clock, (period, phase) in CLOCKS.items():
        if clock in module.directions:
            lines.append(f"  initial #{phase} forever #{period / 2} {clock} = ~{clock};")
    lines.append("")

    # samples at the falling edge of each output's clock
    for clock, names in control.items():
        lines += [f"  integer {clock}_edges = 0;", f"  always @(posedge {clock}) {clock}_edges = {clock}_edges + 1;"]
        for name in names:
            lines += [f"  integer {name}_samples = 0;", f"  integer {name}_unknown = 0;",
                      f"  integer {name}_last_unknown = 0;", f"  integer {name}_first_high = 0;"]
        lines.append(f"  always @(negedge {clock}) if ({clock}_edges > 0) begin")
        for name in names:
            lines += [f"    if ({clock}_edges >= {SETTLED_EDGE[clock]}) {name}_samples = {name}_samples + 1;",
                      f"    if ({name} !== 1'b0 && {name} !== 1'b1) begin",
                      f"      {name}_last_unknown = {clock}_edges;",
                      f"      if ({clock}_edges >= {SETTLED_EDGE[clock]}) {name}_unknown = {name}_unknown + 1;",
                      "    end",
                      f"    if ({name} === 1'b1 && {name}_first_high == 0) {name}_first_high = {clock}_edges;"]
        lines += ["  end", ""]
    for port, high, low in zero_ports:
        lines += [f"  integer {port}_nonzero = 0;",
                  f"  always @(negedge clk) if (clk_edges >= {SETTLED_EDGE['clk']} && {port}[{high}:{low}] !== '0)",
                  f"    {port}_nonzero = {port}_nonzero + 1;", ""]

    lines += ["  integer bit_index;", "  integer unknown_bits;", "", "  initial begin"]
    lines += [f"    {reset} = 1'b0;" for reset in RESETS if reset in module.directions]
    lines += [f"    repeat ({RESET_CYCLES}) @(posedge clk);", "    @(negedge clk);"]
    lines += [f"    {reset} = 1'b1;" for reset in RESETS if reset in module.directions]
    if "cg_enable" in module.directions:
        lines += [f"    repeat ({SETTINGS_CAPTURE_CYCLES}) @(negedge clk);", "    cg_enable = 1'b1;"]
        run = RUN_CYCLES - SETTINGS_CAPTURE_CYCLES
    else:
        run = RUN_CYCLES
    lines += [f"    repeat ({run}) @(negedge clk);", "    #0.1;", ""]
    for clock, names in control.items():
        for name in names:
            lines.append(f'    $display("control {name} clock {clock} samples %0d unknown %0d last_unknown_edge %0d '
                         f'edges %0d first_high_edge %0d", {name}_samples, {name}_unknown, {name}_last_unknown, '
                         f'{clock}_edges, {name}_first_high);')
    for port, high, low in zero_ports:
        lines.append(f'    $display("zero {port}[{high}:{low}] nonzero_samples %0d", {port}_nonzero);')
    for port, span in data_ports:
        high, low = span if span else (0, 0)
        bit = f"{port}[bit_index]" if span else port
        lines += ["    unknown_bits = 0;",
                  f"    for (bit_index = {min(high, low)}; bit_index <= {max(high, low)}; bit_index = bit_index + 1)",
                  f"      if ({bit} !== 1'b0 && {bit} !== 1'b1)",
                  "        unknown_bits = unknown_bits + 1;",
                  f'    $display("data {port} bits {abs(high - low) + 1} unknown %0d", unknown_bits);']
    lines += ['    $display("reset run ended");', "    $finish;", "  end", "", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--top", required=True, choices=sorted(CONTROL), help="module of the level")
    parser.add_argument("--partition-netlist", help="routed netlist of the partition, for the top")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's standard cell models")
    parser.add_argument("--work", required=True, help="folder for the testbench and the logs")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()

    started = time.time()
    failures = []
    control = CONTROL[args.top]
    zero_ports = FUNCTIONAL_ZERO.get(args.top, [])
    try:
        os.makedirs(args.work, exist_ok=True)
        cell_files = kit_cell_models(args.kit_models, os.path.join(args.work, "cells"))
        library = read_models(cell_files + args.model)
        files = cell_files + args.model
        if args.top == "lrc_top":
            if not args.partition_netlist:
                raise NetlistError("the top needs the partition's netlist")
            library[PARTITION] = read_netlist(args.partition_netlist, library, PARTITION).pin_table()
            files.append(args.partition_netlist)
        module = read_netlist(args.netlist, library, args.top)
        by_rule = {port for port in module.ports if module.directions[port] == "output"
                   and module.ranges.get(port) is None and CONTROL_RULE.fullmatch(port)}
        listed = {name for names in control.values() for name in names}
        if by_rule != listed:
            raise NetlistError(f"control outputs by rule {sorted(by_rule)}, listed {sorted(listed)}")
        for clock in control:
            if clock not in module.directions:
                raise NetlistError(f"{args.top} has no clock {clock}")
        bench = os.path.join(args.work, "reset_tb.v")
        write_testbench(bench, module, control, zero_ports)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1

    code, output = run_simulator(args.simulator, files + [args.netlist, bench], "tb", args.work, "reset", args.timeout)
    results = {}
    for match in re.finditer(r"^control (\w+) clock (\w+) samples (\d+) unknown (\d+) last_unknown_edge (\d+) "
                             r"edges (\d+) first_high_edge (\d+)", output, re.M):
        results[match.group(1)] = (match.group(2),) + tuple(int(value) for value in match.group(3, 4, 5, 6, 7))
    known_outputs = 0
    for clock, names in control.items():
        for name in names:
            if name not in results:
                failures.append(f"{name}: no result from the simulation")
                continue
            _, samples, unknown, last_unknown, edges, first_high = results[name]
            line = (f"{name} ({clock}): sampled at {samples} falling edges from rising edge {SETTLED_EDGE[clock]} "
                    f"to {edges}, {unknown} unknown, "
                    + (f"last unknown after edge {last_unknown}, " if last_unknown else "never unknown, ")
                    + (f"first 1 after edge {first_high}" if first_high else "never 1"))
            if unknown or samples == 0:
                print(f"{line}: FAIL")
                failures.append(f"{name} is unknown at {unknown} samples, last after edge {last_unknown}")
            else:
                known_outputs += 1
                print(f"{line}: pass")
    for port, high, low in zero_ports:
        match = re.search(rf"^zero {port}\[{high}:{low}\] nonzero_samples (\d+)", output, re.M)
        if not match:
            failures.append(f"{port}[{high}:{low}]: no result from the simulation")
        elif int(match.group(1)):
            print(f"{port}[{high}:{low}]: not 0 at {match.group(1)} samples: FAIL")
            failures.append(f"{port}[{high}:{low}] is not 0 in functional mode")
        else:
            print(f"{port}[{high}:{low}]: 0 at every clk sample from rising edge {SETTLED_EDGE['clk']}: pass")
    data = re.findall(r"^data (\w+) bits (\d+) unknown (\d+)", output, re.M)
    unknown_data = [f"{port} {unknown} of {bits}" for port, bits, unknown in data if int(unknown)]
    print("data and scan outputs, not checked, unknown bits at the end: " + (", ".join(unknown_data) or "none"))
    if code != 0 or not re.search(r"^reset run ended", output, re.M):
        failures.append(f"the simulation exited with {code} (log {os.path.join(args.work, 'reset.log')})")
        print(output[-3000:])
    for failure in failures:
        print(f"FAIL: {failure}")
    checked = sum(len(names) for names in control.values())
    print(f"reset {args.top}: {known_outputs} of {checked} control "
          f"outputs known, reset held {RESET_CYCLES} clk cycles and run {RUN_CYCLES} after, "
          f"{time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
