#!/usr/bin/env python3
"""Merge register copies into their originals"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


class MergeError(Exception):
    pass


def say(text):
    print(f"merge copies: {text}", flush=True)


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


# Read every instance with its pins and the line span it takes
def read_instances(lines):
    instances = {}
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            index += 1
            continue
        master, name = match.group(1), strip_name(match.group(2))
        pins = {}
        end = index + 1
        while end < len(lines) and lines[end].strip() != ");":
            pin = PIN.match(lines[end])
            if not pin:
                raise MergeError(f"line {end + 1}: cannot read the pin in '{lines[end].strip()}'")
            pins[pin.group(1)] = pin.group(2).strip()
            end += 1
        if end == len(lines):
            raise MergeError(f"instance {name} has no end")
        instances[name] = {"master": master, "pins": pins, "first": index, "last": end}
        index = end + 1
    return instances


def merge(lines, copy_word, original_word):
    instances = read_instances(lines)
    copies = [name for name in instances if f".{copy_word}[" in name]
    if not copies:
        raise MergeError(f"no register named *.{copy_word}[*] in the netlist")
    say(f"{len(copies)} registers named *.{copy_word}[*]")

    renames = {}
    drop = set()
    for name in sorted(copies):
        copy = instances[name]
        original_name = name.replace(f".{copy_word}[", f".{original_word}[")
        original = instances.get(original_name)
        if original is None:
            raise MergeError(f"{name} has no original {original_name}")
        # A copy may be sized apart from its original, but must be the same function
        if re.sub(r"_\d+$", "", copy["master"]) != re.sub(r"_\d+$", "", original["master"]):
            raise MergeError(f"{name} is a {copy['master']}, its original a {original['master']}")
        inputs = set(copy["pins"]) - {"Q", "Q_N"}
        if set(copy["pins"]) != set(original["pins"]):
            raise MergeError(f"{name} and {original_name} connect different pins")
        for pin in sorted(inputs):
            if copy["pins"][pin] != original["pins"][pin]:
                raise MergeError(f"{name} takes {copy['pins'][pin]} on {pin}, its original "
                                 f"{original['pins'][pin]}")
        for pin in ("Q", "Q_N"):
            if pin in copy["pins"]:
                if pin not in original["pins"]:
                    raise MergeError(f"{original_name} leaves {pin} open")
                target = original["pins"][pin]
                renames[copy["pins"][pin]] = target + " " if target.startswith("\\") else target
        drop.update(range(copy["first"], copy["last"] + 1))

    # Drop the copies and send their loads to the originals' outputs
    merged = []
    replaced = 0
    for index, line in enumerate(lines):
        if index in drop:
            continue
        pin = PIN.match(line)
        if pin and pin.group(2).strip() in renames:
            line = line.replace(f"({pin.group(2)})", f"({renames[pin.group(2).strip()]})")
            replaced += 1
        merged.append(line)
    say(f"{len(copies)} copies dropped, {replaced} loads moved to their originals")
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--copy", required=True, help="register name of the copies, such as select_first_high")
    parser.add_argument("--original", required=True, help="register name of the originals, such as select_first")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        try:
            lines = open(arguments.netlist).read().split("\n")
        except OSError as error:
            raise MergeError(f"cannot read {arguments.netlist}: {error.strerror}")
        say(f"reading {arguments.netlist}")
        merged = merge(lines, arguments.copy, arguments.original)
        open(arguments.out, "w").write("\n".join(merged))
        say(f"wrote {arguments.out}")
    except MergeError as error:
        say(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
