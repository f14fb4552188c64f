#!/usr/bin/env python3
"""Build the top-level testbench in Verilator and run it."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "tb"
THREADS = 4
PERIOD_NS = 7.142
STARTS = {"zero": [], "random5": ["+verilator+rand+reset+2", "+verilator+seed+5"], "ones": ["+verilator+rand+reset+1"]}


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    return [sram / "RM_IHPSG13_1P_256x32_c2_bm_bist.v", sram / "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
            sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]


def build(design):
    obj = BUILD / "obj"
    BUILD.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(obj, ignore_errors=True)
    files = design["files"] + design["bench"]["files"] + [str(path) for path in kit_models()]
    print(f"run_bench: building {design['bench']['top']} from {len(files)} files", flush=True)
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
                "--x-assign", "unique", "--top-module", design["bench"]["top"], "--Mdir", str(obj), "-o", "bench",
                "--output-groups", str(THREADS), "--output-split-cfuncs", "1000", *files]
    log = BUILD / "build.log"
    with open(log, "w") as out:
        if subprocess.run(verilate, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"run_bench: Verilator failed, see {log}")
        compile_step = ["make", "-s", "-C", str(obj), "-f", f"V{design['bench']['top']}.mk", "-j", str(THREADS),
                        "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
        if subprocess.run(compile_step, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"run_bench: the C++ build failed, see {log}")
    return obj / "bench"


def verdict(output):
    """The bench's verdict by the rule of the sign-off check: the last line before the simulator's own lines."""
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines() if line.strip() and not line.startswith("FIGURE ")]
    if "BENCH FAIL" in output or not lines or lines[-1] != "BENCH PASS":
        first = next((line for line in output.splitlines() if line.startswith("ERROR")), lines[-1] if lines else "no output")
        return False, first
    return True, "BENCH PASS"


def run(program, plusargs, extra, log):
    argv = [str(program), "+verilator+seed+1", *plusargs.split(), *extra, f"+period_ns={PERIOD_NS:g}"]
    started = time.monotonic()
    done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=600)
    seconds = time.monotonic() - started
    log.write_text(done.stdout + done.stderr)
    passed, text = verdict(done.stdout + done.stderr)
    return passed, text, seconds


def bad_vectors(program):
    """The vector check must fail on a corrupted output line and on a missing file."""
    cases = BUILD / "bad_cases"
    shutil.rmtree(cases, ignore_errors=True)
    shutil.copytree(ROOT / "tests" / "cases", cases)
    out = cases / "workload.out.hex"
    lines = out.read_text().split("\n")
    line = next(number for number, text in enumerate(lines) if text and int(text, 16) >> 98 & 1)
    lines[line] = f"{int(lines[line], 16) ^ (1 << 40):026x}"
    out.write_text("\n".join(lines))
    print(f"run_bench: workload.out.hex line {line} changed in sb1_i bit 8", flush=True)
    failures = 0
    passed, text, _ = run(program, "+test=workload", [f"+cases={cases}"], BUILD / "bad_line.log")
    if passed or f"line {line}:" not in text or "sb1_i" not in text:
        print(f"run_bench: FAIL, the corrupted line was not reported: {text}")
        failures += 1
    else:
        print(f"run_bench: reported as expected: {text}")
    (cases / "workload.set.hex").unlink()
    passed, text, _ = run(program, "+test=workload", [f"+cases={cases}"], BUILD / "bad_file.log")
    if passed or "missing vector file" not in text:
        print(f"run_bench: FAIL, the missing file was not reported: {text}")
        failures += 1
    else:
        print(f"run_bench: reported as expected: {text}")
    return failures


def main():
    global BUILD, PERIOD_NS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="plusargs entries to run, such as +test=commit (default: every entry)")
    parser.add_argument("--no-build", action="store_true", help="use the bench already built in build/tb/obj")
    parser.add_argument("--starts", action="store_true", help="also run from random and all-ones register starts")
    parser.add_argument("--bad-vectors", action="store_true", help="check that corrupted vectors make the bench fail")
    parser.add_argument("--design", default="design.json", help="design description whose bench runs")
    parser.add_argument("--build", default=str(BUILD), help="build folder (default build/tb)")
    args = parser.parse_args()

    BUILD = Path(args.build).resolve()
    design = json.loads((ROOT / args.design).read_text())
    PERIOD_NS = design["clocks"][0]["period_ns"]
    program = BUILD / "obj" / "bench" if args.no_build else build(design)
    runs = args.runs or design["bench"]["plusargs"]
    starts = STARTS if args.starts else {"zero": []}

    failures = 0
    total = 0.0
    for start, extra in starts.items():
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", "_")
            passed, text, seconds = run(program, plusargs, extra, BUILD / f"run.{name}.{start}.log")
            total += seconds if start == "zero" else 0.0
            failures += not passed
            print(f"run_bench: {plusargs:22} {start:8} {seconds:6.2f} s  {'pass' if passed else 'FAIL'}  {'' if passed else text}",
                  flush=True)
    print(f"run_bench: {len(runs)} runs took {total:.1f} s from a zero start (the sign-off bench allows 40 s)")
    if args.bad_vectors:
        failures += bad_vectors(program)
    print(f"run_bench: {'all passed' if failures == 0 else f'{failures} failed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
