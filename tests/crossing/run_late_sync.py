#!/usr/bin/env python3
"""Run the bench with synchronizers that resolve late at random."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODEL = "tests/crossing/sync_bit_late.sv"
BUILD = ROOT / "build" / "crossing"
FLAGS_LINE = re.compile(r"capture_flags: (\d+) reads after an arming, (\d+) show both capture flags clear and (\d+) both set")
MODEL_LINE = re.compile(r"^late sync (\S+): (\d+) changes near an edge, (\d+) taken late", re.M)
WATCHED = ("u_ahb_regs.u_busy_sync", "u_ahb_regs.u_done_sync")

# A window wider than a clk period lets a change be taken before one made a cycle earlier, which no synchronizer
# does. The capture flags must then fail, which shows that the check can.
WIDE_WINDOW_NS = 15.0


def period_of(design):
    return json.loads((ROOT / design).read_text())["clocks"][0]["period_ns"]


def verdict(output, status):
    """Pass only with exit 0, BENCH PASS as the bench's last line and no BENCH FAIL."""
    bench_lines = [line for line in output.splitlines() if line.startswith(("[tb]", "ERROR", "BENCH"))]
    if status == 0 and bench_lines and bench_lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output:
        return True, "BENCH PASS"
    first = next((line for line in bench_lines if line.startswith("ERROR")), None)
    return False, first or (bench_lines[-1] if bench_lines else f"no bench output, exit {status}")


def model_counts(output):
    counts = {}
    for path, near, late in MODEL_LINE.findall(output):
        counts[path] = (int(near), int(late))
    return counts


def simulate(name, grade, plusargs, sync_model):
    """One four-state run through make, logged in build/crossing."""
    command = ["make", "--no-print-directory", "bench-sim", f"PLUSARGS={' '.join(plusargs)}"]
    if grade:
        command.append("GRADE=160")
    if sync_model:
        command.append(f"SYNC_MODEL={sync_model}")
    started = time.monotonic()
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    seconds = time.monotonic() - started
    output = done.stdout + done.stderr
    (BUILD / f"{name}.log").write_text(output)
    return output, done.returncode, seconds


def flags_run(name, grade, seed, window_ns, must_fail):
    """capture_flags with the plain synchronizer (seed None) or the late model; returns the failures."""
    period = period_of("designs/dmx_top_160.json" if grade else "design.json")
    plusargs = ["+test=capture_flags", f"+period_ns={period:g}"]
    if seed is not None:
        plusargs += [f"+late_seed={seed}", f"+late_window_ns={window_ns:g}"]
    print(f"run_late_sync: {name}: {' '.join(plusargs)}", flush=True)
    output, status, seconds = simulate(name, grade, plusargs, MODEL if seed is not None else "")
    passed, text = verdict(output, status)
    found = FLAGS_LINE.search(output)
    counts = model_counts(output)
    problems = []

    # Judge the run
    if found is not None:
        reads, clear, both = found.groups()
    else:
        reads = "?"
        clear = str(output.count("shows neither of the capture flags"))
        both = str(output.count("shows both capture flags"))
        if not must_fail:
            problems.append("the bench stopped before it counted the capture flag reads")
    if seed is None and counts:
        problems.append("the plain run picked up the late model")
    if seed is not None:
        for watched in WATCHED:
            path = next((path for path in counts if path.endswith(watched)), None)
            if path is None or counts[path][1] == 0:
                problems.append(f"the late model delayed no change of {watched}")
    if must_fail and (passed or int(clear) == 0):
        problems.append("expected reads with both capture flags clear and a failed run")
    if not must_fail and not passed:
        problems.append(text)

    late = sum(late for _, late in counts.values())
    result = "FAIL" if problems else ("fails as expected" if must_fail else "pass")
    print(f"run_late_sync: {name}: {seconds:5.1f} s, {reads} reads judged, {clear} with both flags clear, "
          f"{both} with both set, {late} changes taken late: {result}", flush=True)
    for problem in problems:
        print(f"run_late_sync: {name}: {problem}", flush=True)
    return len(problems)


def whole_bench(design_name, seed, window_ns):
    """Every entry of a design description in Verilator, as the sign-off bench check runs it, with the late model."""
    sys.path.insert(0, str(ROOT / "tests" / "bench"))
    import run_bench

    design = json.loads((ROOT / design_name).read_text())
    period = design["clocks"][0]["period_ns"]
    files = [MODEL if file.endswith("/sync_bit.sv") else file for file in design["files"]]
    if MODEL not in files:
        print(f"run_late_sync: {design_name} names no synchronizer module to replace")
        return 1
    design["files"] = files
    run_bench.BUILD = BUILD / f"bench_{Path(design_name).stem}"
    program = run_bench.build(design)

    failed = []
    for plusargs in design["bench"]["plusargs"]:
        argv = [str(program), "+verilator+seed+1", *plusargs.split(), f"+late_seed={seed}",
                f"+late_window_ns={window_ns:g}", f"+period_ns={period:g}"]
        started = time.monotonic()
        done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=600)
        seconds = time.monotonic() - started
        output = done.stdout + done.stderr
        name = plusargs.replace("+", "").replace(" ", "_")
        (run_bench.BUILD / f"run.{name}.log").write_text(output)
        passed, text = verdict(output, done.returncode)
        counts = model_counts(output)
        late = f"{sum(late for _, late in counts.values()):5}" if counts else "    ?"
        if not passed:
            failed.append(plusargs)
        print(f"run_late_sync: {design_name} {plusargs:22} {seconds:6.2f} s  {late} late  "
              f"{'pass' if passed else 'FAIL  ' + text}", flush=True)
    print(f"run_late_sync: {design_name} at {period:g} ns: {len(design['bench']['plusargs']) - len(failed)} passed, "
          f"{len(failed)} failed{': ' + ', '.join(failed) if failed else ''}", flush=True)
    return len(failed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2], help="seeds of the late model (default 1 2)")
    parser.add_argument("--window-ns", type=float, default=5.0,
                        help="a change this close before an edge may be taken one cycle late (default 5)")
    parser.add_argument("--bench", nargs="*", metavar="DESIGN",
                        help="run every entry of these design descriptions in Verilator with the late model instead")
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)

    failures = 0
    started = time.monotonic()
    if args.bench is not None:
        for design_name in args.bench or ["design.json", "designs/dmx_top_160.json"]:
            failures += whole_bench(design_name, args.seeds[0], args.window_ns)
    else:
        # Plain synchronizers, then the late model at both periods, then a window that must fail
        failures += flags_run("plain", False, None, args.window_ns, False)
        for number, seed in enumerate(args.seeds):
            grade = number % 2 == 1
            failures += flags_run(f"late_{'grade' if grade else 'base'}_seed{seed}", grade, seed, args.window_ns, False)
        failures += flags_run("wide_window", False, args.seeds[0], WIDE_WINDOW_NS, True)
    print(f"run_late_sync: {'all passed' if failures == 0 else f'{failures} failed'} in {time.monotonic() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
