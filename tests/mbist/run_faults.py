#!/usr/bin/env python3
"""Run the self-test fault cases and the shift check on the RTL in Verilator."""

import argparse
import json
import os
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import mbist  # noqa: E402

BENCH = ROOT / "tests" / "mbist" / "mbist_faults_tb.sv"
TOP = "mbist_faults_tb"
THREADS = 4
KINDS = {mbist.StuckBit: 1, mbist.Coupling: 2, mbist.Alias: 3}

# The sign-off's mutant and coverage checks run these cases as an extra bench
SIGNOFF_CASES = ("stuck_snap", "coupling_snap", "alias_fb", "same_operation", "later_macro_first", "final_read")
SIGNOFF_CONFIGS = ("signoff/dmx_top.toml", "signoff/dmx_top_eco.toml", "signoff/dmx_top_160.toml")


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    return [sram / "RM_IHPSG13_1P_256x32_c2_bm_bist.v", sram / "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
            sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]


def build(build_dir, files):
    obj = build_dir / "obj"
    obj.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / name) for name in files] + [str(BENCH)] + [str(path) for path in kit_models()]
    print(f"run_faults: building {TOP} from {len(sources)} files", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", TOP, "--Mdir", str(obj), "-o", TOP, *sources]
    log = build_dir / "build.log"
    with open(log, "w") as out:
        if subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"run_faults: the build failed, see {log}")
    return obj / TOP


def fault_text(fault, macro):
    if isinstance(fault, mbist.StuckBit):
        values = (fault.address, fault.bit, fault.value)
    elif isinstance(fault, mbist.Coupling):
        values = (fault.aggressor, fault.aggressor_bit, fault.rising, fault.victim, fault.victim_bit, fault.forced)
    else:
        values = (fault.first, fault.second)
    values = values + (0,) * (6 - len(values))
    return ",".join(str(value) for value in (KINDS[type(fault)], macro, *values))


def case_plusargs(name, expect=None):
    faults = [(macro, fault) for macro, items in mbist.FAULT_CASES[name].items() for fault in items]
    result = mbist.run(mbist.FAULT_CASES[name]) if expect is None else expect
    plusargs = [f"+case={name}"] + [f"+fault{n}={fault_text(fault, macro)}" for n, (macro, fault) in enumerate(faults)]
    return plusargs + [f"+expect_fail={result.flags:x}", f"+expect_first={result.first_register():x}"], result


def signoff_plusargs():
    return [" ".join(case_plusargs(name)[0]) for name in SIGNOFF_CASES] + ["+mode=shift"]


def check_signoff_configs():
    """The extra bench entries of the sign-off configurations must be those that the model gives."""
    wanted = signoff_plusargs()
    stale = []
    for config in SIGNOFF_CONFIGS:
        data = tomllib.loads((ROOT / config).read_text())
        benches = [bench for bench in data.get("extra_bench", []) if bench.get("top") == TOP]
        if len(benches) != 1 or benches[0].get("plusargs") != wanted:
            stale.append(config)
    return stale


def run(program, plusargs, log):
    started = time.monotonic()
    done = subprocess.run([str(program), "+verilator+seed+1", *plusargs], cwd=ROOT, capture_output=True, text=True,
                          timeout=600)
    log.write_text(done.stdout + done.stderr)
    lines = [line for line in done.stdout.splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = "BENCH PASS" in lines and not errors and done.returncode == 0
    return passed, errors, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="fault cases of model/mbist.py (default: all)")
    parser.add_argument("--build", default=str(ROOT / "build" / "mbist"), help="build folder (default build/mbist)")
    parser.add_argument("--no-build", action="store_true", help="use the bench already built")
    parser.add_argument("--design", default="design.json", help="design description whose RTL files are used")
    parser.add_argument("--rtl", help="take the RTL files from this folder instead of rtl/, such as a faulty copy")
    parser.add_argument("--plusargs", action="store_true", help="print the extra bench entries of the sign-off and stop")
    args = parser.parse_args()
    if args.plusargs:
        print(json.dumps(signoff_plusargs(), indent=2))
        return

    build_dir = Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    files = json.loads((ROOT / args.design).read_text())["files"]
    if args.rtl:
        files = [str(Path(args.rtl).resolve() / Path(name).name) for name in files]
    program = build_dir / "obj" / TOP if args.no_build else build(build_dir, files)
    names = args.cases or list(mbist.FAULT_CASES)
    passed = failed = 0

    def report(name, ok, text, seconds):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"run_faults: {name:22} {seconds:5.2f} s  {'pass' if ok else 'FAIL'}  {text}", flush=True)

    # each fault case against the model's result
    for name in names:
        plusargs, result = case_plusargs(name)
        ok, errors, seconds = run(program, plusargs, build_dir / f"run.{name}.log")
        first = f"MBIST_FAIL 0x{result.flags:03x}, MBIST_FIRST 0x{result.first_register():05x}"
        report(name, ok, first if ok else errors[0] if errors else "no verdict", seconds)

    # the shift check
    ok, errors, seconds = run(program, ["+mode=shift"], build_dir / "run.shift.log")
    report("shift", ok, "" if ok else errors[0] if errors else "no verdict", seconds)

    # The checks must fail on a bad input: a fault case run with the injection off, and a clean run that expects
    # another first address
    plusargs, _ = case_plusargs("stuck_fb")
    ok, errors, seconds = run(program, plusargs + ["+no_inject"], build_dir / "run.no_inject.log")
    caught = not ok and any("MBIST_FAIL reads" in line for line in errors)
    report("injection off", caught, f"fails as it must: {errors[0]}" if caught else "the run did not fail", seconds)
    expect = mbist.run(mbist.FAULT_CASES["coupling_fb"])
    expect.first = (expect.first[0], expect.first[1] ^ 1, expect.first[2], expect.first[3])
    plusargs, _ = case_plusargs("coupling_fb", expect)
    ok, errors, seconds = run(program, plusargs, build_dir / "run.wrong_address.log")
    caught = not ok and any("MBIST_FIRST reads" in line for line in errors)
    report("wrong first address", caught, f"fails as it must: {errors[0]}" if caught else "the run did not fail",
           seconds)

    # the sign-off runs the same cases
    stale = check_signoff_configs()
    report("sign-off entries", not stale, f"differ from the model in {', '.join(stale)}" if stale else
           f"{len(SIGNOFF_CASES)} cases and the shift run in {len(SIGNOFF_CONFIGS)} configurations", 0.0)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
