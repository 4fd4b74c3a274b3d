#!/usr/bin/env python3
"""Copy a pad Liberty with only one supply's power: the internal and
leakage groups of every other supply are left out, and those supplies are
mapped to 0 V so that no switching power is charged to them.

OpenSTA adds up every power group of a cell whatever its related_pg_pin, so
the pads' share of one rail is read from a session with this copy.
Exit status 3 means that some power group names no supply, and the rails
cannot be told apart."""
import re
import sys

GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\(\s*\)\s*\{")
SUPPLY = re.compile(r"related_pg_pin\s*:\s*\"?(\w+)\"?\s*;")
VOLTAGE = re.compile(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)\s*;")


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("pad_rail_lib: unbalanced braces")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pad_rail_lib.py IN.lib OUT.lib SUPPLY")
    source, target, keep = sys.argv[1:]
    text = open(source).read()
    voltages = dict(VOLTAGE.findall(text))
    if keep not in voltages:
        sys.exit(f"pad_rail_lib: {source} has no voltage_map for {keep}")
    powers = [name for name, volts in voltages.items() if float(volts) > 0.0]

    pieces, position, kept, dropped, unnamed = [], 0, 0, 0, 0
    for match in GROUP.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        supply = SUPPLY.search(text, match.end(), end)
        if supply is None:
            unnamed += 1
            continue
        pieces.append(text[position:match.start()])
        if supply.group(1) == keep:
            pieces.append(text[match.start():end])
            kept += 1
        else:
            dropped += 1
        position = end
    pieces.append(text[position:])
    if unnamed:
        print(f"pad_rail_lib: {unnamed} power groups in {source} name no supply")
        sys.exit(3)
    if kept == 0:
        print(f"pad_rail_lib: no power group of {source} is on {keep}")
        sys.exit(3)

    result = "".join(pieces)
    for name in powers:
        if name != keep:
            result = re.sub(rf"voltage_map\s*\(\s*{name}\s*,\s*[-0-9.eE+]+\s*\)\s*;", f"voltage_map ({name}, 0);", result)
    with open(target, "w") as out:
        out.write(result)
    print(f"pad_rail_lib: {kept} power groups on {keep} kept, {dropped} on {', '.join(sorted(set(powers) - {keep}))} left out")


if __name__ == "__main__":
    main()
