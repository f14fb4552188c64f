#!/usr/bin/env python3
"""Bad-input cases of the floorplan check."""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings.tcl"
CASES = Path(__file__).resolve().parent / "bad_cases.json"


def pin_pattern(pin):
    return re.compile(r"(\n    - %s \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(pin), re.S)


def change_def(text, change):
    kind = change["kind"]
    if kind == "move_cell_into_keepout":
        box = re.search(r"\n    - PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
        x = (int(box.group(1)) + int(box.group(3))) // 2
        y = (int(box.group(2)) + int(box.group(4))) // 2
        return re.sub(r"(\n    - \S+ sg13g2_\w+ \+ PLACED \( )\d+ \d+( \))", r"\g<1>%d %d\g<2>" % (x, y), text, count=1)
    if kind == "drop_blockage":
        return re.sub(r"\n    - LAYER %s RECT [^;]*;" % change["layer"], "", text, count=1)
    if kind == "turn_macro":
        pattern = r"(\n    - \S+ %s \+ (?:FIXED|FIRM|PLACED) \( \d+ \d+ \) )%s ;" % (change["master"], change["from"])
        return re.sub(pattern, r"\g<1>%s ;" % change["to"], text, count=1)
    if kind == "swap_pins":
        first, second = (pin_pattern(pin).search(text) for pin in change["pins"])
        text = pin_pattern(change["pins"][0]).sub(
            lambda match: match.group(1) + f"{second.group(2)} {second.group(3)}" + match.group(4), text)
        return pin_pattern(change["pins"][1]).sub(
            lambda match: match.group(1) + f"{first.group(2)} {first.group(3)}" + match.group(4), text)
    if kind == "pin_to_south":
        return pin_pattern(change["pin"]).sub(lambda match: match.group(1) + f"{match.group(2)} 360" + match.group(4), text)
    if kind == "free_spare":
        return re.sub(r"(\n    - spare_\S+ \S+ \+ )FIXED", r"\g<1>PLACED", text, count=1)
    raise ValueError(f"unknown change {kind}")


def change_settings(text, change):
    line = re.compile(r"^set %s .*$" % re.escape(change["name"]), re.M)
    if not line.search(text):
        raise ValueError(f"no setting {change['name']}")
    return line.sub(lambda match: f"set {change['name']} {change['value']}", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", default=[str(SETTINGS)])
    arguments = parser.parse_args()

    cases = json.loads(CASES.read_text())
    placed_text = Path(arguments.placed).read_text()
    settings_text = "\n".join(Path(path).read_text() for path in arguments.settings)
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for case in cases:
            placed, settings = placed_text, settings_text
            unless = case.get("unless", [])
            unless = [unless] if isinstance(unless, str) else unless
            set_names = [name for name in unless if re.search(r"^set %s " % name, settings, re.M)]
            if set_names:
                print(f"case {case['name']}: not run, since the settings set {set_names[0]}", flush=True)
                continue
            if case.get("only") and not re.search(r"^set %s " % case["only"], settings, re.M):
                print(f"case {case['name']}: not run, since the settings do not set {case['only']}", flush=True)
                continue
            change = case.get("change")
            if change and change["kind"] == "setting":
                settings = change_settings(settings, change)
            elif change and change["kind"] == "added_setting":
                settings += f"\nset {change['name']} {change['value']}\n"
            elif change:
                placed = change_def(placed, change)
                if placed == placed_text:
                    raise SystemExit(f"case '{case['name']}' changed nothing")
            placed_path = Path(folder) / "placed.def"
            settings_path = Path(folder) / "settings.tcl"
            placed_path.write_text(placed)
            settings_path.write_text(settings)
            run = subprocess.run([sys.executable, str(CHECK), "--settings", str(settings_path),
                                  "--floorplan", arguments.floorplan, "--placed", str(placed_path),
                                  "--lef", *arguments.lef], capture_output=True, text=True)
            failures = [line[6:].split("  ")[0].strip() for line in run.stdout.splitlines() if line.startswith("FAIL")]
            if case["expect"] is None:
                good = run.returncode == 0 and not failures
            else:
                good = run.returncode == 1 and case["expect"] in failures
            verdict = "as expected" if good else "WRONG"
            print(f"case {case['name']}: exit {run.returncode}, failed {failures or 'nothing'}, {verdict}", flush=True)
            if good:
                passed += 1
            else:
                failed += 1
                print(run.stdout + run.stderr)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
