#!/usr/bin/env python3
"""Bad-input cases of the own checks"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from gate_netlist import Netlist, read_directions  # noqa: E402
from scan_shift import trace_back, trace_chains  # noqa: E402


class CaseError(Exception):
    pass


def say(text):
    print(f"own cases: {text}", flush=True)


def tie_net(netlist, level):
    cell = "sg13g2_tielo" if level == "low" else "sg13g2_tiehi"
    pin = "L_LO" if level == "low" else "L_HI"
    for name, (master, _) in netlist.instances.items():
        if master == cell:
            return netlist.pin_net(name, pin)
    raise CaseError(f"the netlist has no {cell}")


def reconnect(text, instance, pin, net):
    """Rewrite one pin connection of one instance in the netlist text."""
    escaped = ("\\" + instance + " ") if re.search(r"[^\w]", instance) else (instance + " ")
    start = text.find(escaped)
    if start < 0:
        raise CaseError(f"instance {instance} not found in the netlist text")
    end = text.index(");", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\(\s*[^)]*?\s*\)", f".{pin}({net})", statement)
    if count != 1:
        raise CaseError(f"{instance} has no single {pin} connection")
    return text[:start] + changed + text[end:]


def edit_netlist(source, target, edit, liberty):
    netlist = Netlist(source, read_directions(liberty))
    net = "own_case_open" if edit["tie"] == "open" else tie_net(netlist, edit["tie"])
    if edit["kind"] == "netlist_chain_pin":
        chains = trace_chains(netlist, 8)
        instance = chains[edit["chain"]][0][edit["position"]]
    else:
        (instance, _), _ = trace_back(netlist, netlist.net(edit["port"]))
    say(f"{edit['pin']} of {instance} {'left open' if edit['tie'] == 'open' else 'tied ' + edit['tie']}")
    text = reconnect(open(source).read(), instance, edit["pin"], net)
    open(target, "w").write(text)


def edit_def(source, target, edit):
    text = open(source).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    blockage = re.search(r"^\s*- PLACEMENT\s*\n?\s*RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    if edit["kind"] in ("def_move_into_keepout", "def_wire_in_keepout") and not blockage:
        raise CaseError("no placement blockage in the DEF")
    if blockage:
        x0, y0, x1, y1 = (int(value) for value in blockage.groups())
        centre = ((x0 + x1) // 2 // 480 * 480, (y0 + y1) // 2 // 3780 * 3780)
    if edit["kind"] == "def_move_into_keepout":
        text, count = re.subn(r"(- \S+ sg13g2_\w+ .*?\+ PLACED \( )-?\d+ -?\d+( \))",
                              rf"\g<1>{centre[0]} {centre[1]}\g<2>", text, count=1, flags=re.S)
    elif edit["kind"] == "def_wire_in_keepout":
        nets = text.index("\nNETS ")
        match = re.compile(r"\n\s*(- \S+ .*?);", re.S).search(text, nets + 1)
        if not match:
            raise CaseError("no net found in the DEF")
        wire = f" + ROUTED {edit['layer']} ( {centre[0]} {centre[1]} ) ( {centre[0]} {centre[1] + 20 * scale} )"
        text = text[:match.end() - 1] + wire + text[match.end() - 1:]
        count = 1
    elif edit["kind"] == "def_swap_pins":
        places = []
        for pin in edit["pins"]:
            found = re.search(rf"- {re.escape(pin)} .*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)", text, re.S)
            if not found:
                raise CaseError(f"pin {pin} not found")
            places.append(found)
        first, second = places
        spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))],
                       reverse=True)
        for start, end, value in spans:
            text = text[:start] + value + text[end:]
        count = 1
    elif edit["kind"] == "def_rename_layer":
        head, rest = text.split("\nSPECIALNETS", 1)
        special, tail = rest.split("END SPECIALNETS", 1)
        special, count = re.subn(rf"\b{edit['from']}\b", edit["to"], special)
        text = head + "\nSPECIALNETS" + special + "END SPECIALNETS" + tail
    else:
        raise CaseError(f"unknown edit {edit['kind']}")
    if count == 0:
        raise CaseError(f"the edit {edit['kind']} changed nothing")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the stitched netlist that the scan case edits")
    parser.add_argument("--synth", required=True, help="the netlist that the X case edits")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", help="run the cases of one check")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    cases = json.load(open(os.path.join(ROOT, "tests", "own", "cases.json")))
    missed = []

    for number, case in enumerate(cases, 1):
        if arguments.only and case["check"] != arguments.only:
            continue
        say(f"case {number}: {case['name']}")
        edit = case["edit"]
        stem = os.path.join(arguments.out, f"case{number}")
        try:
            # Make the bad input and point the check at it
            if case["check"] == "scan":
                edit_netlist(arguments.netlist, stem + ".v", edit, arguments.liberty)
                command = ["make", "own-scan", f"OWN_NETLIST={stem}.v", f"OWN_SCAN_DIR={stem}_scan"]
            elif case["check"] == "xcheck":
                edit_netlist(arguments.synth, stem + ".v", edit, arguments.liberty)
                command = ["make", "own-xcheck", f"OWN_XCHECK_NETLIST={stem}.v", "OWN_XCHECK_RTL=no",
                           f"OWN_XCHECK_DIR={stem}_xcheck"]
            elif case["check"] == "targets" and edit["kind"] == "bench_log":
                command = ["make", "own-targets", f"OWN_BENCH_LOG={edit['file']}", f"OWN_TARGETS_DIR={stem}_targets"]
            elif case["check"] == "targets":
                edit_def(arguments.layout, stem + ".def", edit)
                command = ["make", "own-targets", f"OWN_LAYOUT={stem}.def", f"OWN_TARGETS_DIR={stem}_targets"]
            elif case["check"] == "power":
                edit_def(arguments.layout, stem + ".def", edit)
                command = ["make", "own-power-check", f"OWN_FINAL_DEF={stem}.def"]
            else:
                raise CaseError(f"unknown check {case['check']}")
        except (CaseError, OSError, KeyError, IndexError, ValueError, AttributeError) as error:
            say(f"case {number} could not be made: {error}")
            missed.append(case["name"])
            continue

        # The check must fail and say why
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        open(stem + ".log", "w").write(output)
        if result.returncode != 0 and case["expect"] in output:
            say(f"case {number} failed as it should: '{case['expect']}'")
        else:
            say(f"case {number} MISSED (exit {result.returncode}, log {stem}.log)")
            missed.append(case["name"])

    if missed:
        print(f"own cases: FAIL, missed: {'; '.join(missed)}")
        sys.exit(1)
    print("own cases: PASS")


if __name__ == "__main__":
    main()
