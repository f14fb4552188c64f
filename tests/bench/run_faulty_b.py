#!/usr/bin/env python3
"""Run revision B's bench on its RTL and on two faulty copies of it, each of which must fail."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import run_bench  # noqa: E402

ROOT = run_bench.ROOT
DESIGN = "designs/dmx_top_eco.json"
SOURCE_PREFIX = "build/rev_b/src/"
RUNS = ["+test=commit", "+test=syncs", "+test=deferred"]

# Each variant is revision B's sources with one patch from tests/cases on top, or none.
VARIANTS = {
    "revision_b": None,
    "load_not_deferred": "tests/cases/revision_b_load_not_deferred.patch",
    "pending_never_clears": "tests/cases/revision_b_pending_never_clears.patch",
}


def apply(patch, folder):
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder),
               "-i", str(ROOT / patch)]
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode:
        sys.exit(f"run_faulty_b: {patch} does not apply:\n{done.stdout}{done.stderr}")


def sources(folder, extra):
    """Patch a copy of rtl/ and tb/ as make sources REVISION=B does, then add the variant's patch."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    shutil.copytree(ROOT / "tb", folder / "tb")
    eco = [ROOT / "eco" / "revision_b.patch"] + sorted(p for p in (ROOT / "eco").glob("*.patch")
                                                       if p.name != "revision_b.patch")
    for patch in eco:
        apply(patch.relative_to(ROOT), folder)
    if extra:
        apply(extra, folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "faulty_b"), help="build folder (default build/faulty_b)")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    design = json.loads((ROOT / DESIGN).read_text())

    failures = 0
    for name, patch in VARIANTS.items():
        folder = build / name
        print(f"run_faulty_b: {name}: sources{' with ' + patch if patch else ''}", flush=True)
        sources(folder / "src", patch)
        variant = dict(design)
        variant["files"] = [str(folder / "src" / f.removeprefix(SOURCE_PREFIX)) for f in design["files"]]
        variant["bench"] = dict(design["bench"])
        variant["bench"]["files"] = [str(folder / "src" / f.removeprefix(SOURCE_PREFIX)) for f in design["bench"]["files"]]
        run_bench.BUILD = folder
        program = run_bench.build(variant)

        failed = []
        for plusargs in RUNS:
            passed, text, seconds = run_bench.run(program, plusargs, [], folder / f"run.{plusargs[1:]}.log")
            print(f"run_faulty_b: {name:22} {plusargs:16} {seconds:6.2f} s  {'pass' if passed else 'FAIL'}  "
                  f"{'' if passed else text}", flush=True)
            if not passed:
                failed.append(plusargs)
        if patch is None and failed:
            print(f"run_faulty_b: FAIL, revision B fails {', '.join(failed)}")
            failures += 1
        elif patch is not None and not failed:
            print(f"run_faulty_b: FAIL, the bench passes the faulty copy {name}")
            failures += 1
        else:
            print(f"run_faulty_b: {name} as expected")

    print(f"{len(VARIANTS) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
