#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, NetlistError, read_directions  # noqa: E402

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")


class ShiftError(Exception):
    pass


def say(text):
    print(f"scan shift: {text}", flush=True)


def trace_back(netlist, net):
    """Follow a net back through buffers and inverters to a flop output or a port."""
    inverted = False
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return None, inverted
        instance, pin = source
        if instance == "PORT":
            return source, inverted
        cell = netlist.cell_of(instance)
        if REPEATER.match(cell) or INVERTER.match(cell):
            inverted ^= bool(INVERTER.match(cell))
            inputs = [name for name, direction in netlist.directions[cell].items() if direction == "input"]
            net = netlist.pin_net(instance, inputs[0])
            continue
        return source, inverted
    raise ShiftError(f"more than 64 buffers in a row behind {net}")


def trace_chains(netlist, count):
    flops = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell))
    if not flops:
        raise ShiftError("the netlist has no scan flop")
    say(f"{len(flops)} scan flops in the netlist")

    # Find the scan source of every flop
    following = {}
    for flop in flops:
        net = netlist.pin_net(flop, "SCD")
        if net is None:
            raise ShiftError(f"{flop} has no scan data input")
        source, inverted = trace_back(netlist, net)
        if source is None:
            raise ShiftError(f"the scan data of {flop} comes from no flop or port")
        if source[0] != "PORT" and not SCAN_FLOP.match(netlist.cell_of(source[0])):
            raise ShiftError(f"the scan data of {flop} comes from {netlist.cell_of(source[0])} {source[0]}")
        if source[0] != "PORT" and source[1] not in ("Q", "Q_N"):
            raise ShiftError(f"the scan data of {flop} comes from pin {source[1]} of {source[0]}")
        key = source[1] if source[0] == "PORT" else source[0]
        if key in following:
            raise ShiftError(f"{key} feeds the scan data of both {following[key][0]} and {flop}")
        following[key] = (flop, inverted ^ (source[1] == "Q_N"))

    # Walk each chain from its scan input to its scan output
    chains = []
    for index in range(count):
        port = f"scan_in[{index}]"
        if port not in following:
            raise ShiftError(f"{port} feeds no scan flop")
        members = []
        inverted = False
        key = port
        while key in following:
            flop, flipped = following[key]
            members.append(flop)
            inverted ^= flipped
            key = flop
            if len(members) > len(flops):
                raise ShiftError(f"chain {index} runs in a loop")
        output = f"scan_out[{index}]"
        net = netlist.net(output)
        source, flipped = trace_back(netlist, net)
        if source is None or source[0] != members[-1]:
            raise ShiftError(f"{output} is not driven by the last flop of chain {index}, {members[-1]}")
        inverted ^= flipped ^ (source[1] == "Q_N")
        chains.append((members, inverted))
        say(f"chain {index}: {len(members)} flops from {members[0]} to {members[-1]}"
            + (", inverting" if inverted else ""))

    # Every flop must sit in exactly one chain
    covered = [flop for members, _ in chains for flop in members]
    if len(covered) != len(set(covered)):
        raise ShiftError("a flop sits in two chains")
    missing = set(flops) - set(covered)
    if missing:
        raise ShiftError(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    return chains


def write_header(path, chains):
    lengths = ", ".join(str(len(members)) for members, _ in chains)
    inverts = ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains)
    with open(path, "w") as header:
        header.write("// Chain lengths traced from the netlist by scripts/scan_shift.py\n")
        header.write(f"localparam int CHAIN_LENGTH [8] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [8] = '{{{inverts}}};\n")


def run(command, log, label, timeout):
    say(f"{label} (log {log})")
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise ShiftError(f"{label}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise ShiftError(f"{label} took over {timeout} s")
    if result.returncode != 0:
        tail = open(log).read().strip().split("\n")[-15:]
        print("\n".join(tail))
        raise ShiftError(f"{label} failed with exit code {result.returncode}")
    say(f"{label} took {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="cell Liberty first, then the SRAMs'")
    parser.add_argument("--models", required=True, nargs="+", help="SRAM and clock gate models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        # Trace the chains
        say(f"reading {arguments.netlist}")
        directions = read_directions(arguments.liberty)
        netlist = Netlist(arguments.netlist, directions)
        chains = trace_chains(netlist, arguments.chains)
        header = os.path.join(arguments.out, "chains.svh")
        write_header(header, chains)

        # Model the cells from their Liberty, since the kit's models do not build here
        cells = os.path.join(arguments.out, "liberty_cells.v")
        run(["yosys", "-q", "-p",
             f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {arguments.liberty[0]}; "
             f"write_verilog -noattr {cells}"],
            os.path.join(arguments.out, "cells.log"), "cell models from Liberty", 300)
        if "module sg13g2_slgcp_1" in open(cells).read():
            raise ShiftError("the Liberty models already hold sg13g2_slgcp_1; drop the own model")

        # Build and run the bench
        binary_dir = os.path.join(arguments.out, "obj")
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
             "-j", str(arguments.threads), "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
             "--top-module", "scan_shift_tb", "-I" + arguments.out, "--Mdir", binary_dir, "-o", "scan_shift",
             arguments.bench, arguments.netlist, cells] + arguments.models,
            os.path.join(arguments.out, "build.log"), "build with Verilator", 1800)
        log = os.path.join(arguments.out, "shift.log")
        run([os.path.join(binary_dir, "scan_shift"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
            log, "shift", 600)
        lines = open(log).read().strip().split("\n")
        for line in lines:
            if line.startswith("chain"):
                say(line)
        verdicts = [line for line in lines if line in ("SHIFT PASS", "SHIFT FAIL")]
        if verdicts != ["SHIFT PASS"]:
            raise ShiftError("the bench reports " + (" ".join(verdicts) or "no verdict"))
    except (ShiftError, NetlistError) as error:
        print(f"scan shift: {error}")
        print("scan shift: FAIL")
        sys.exit(1)
    print(f"scan shift: PASS, {len(chains)} chains of {' '.join(str(len(m)) for m, _ in chains)} flops")


if __name__ == "__main__":
    main()
