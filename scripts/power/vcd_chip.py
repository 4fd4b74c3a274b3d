#!/usr/bin/env python3
"""Copy a VCD with only the chip's signals: every variable outside the given
scope, and every real variable, is left out.

OpenSTA's read_vcd stops with "Error: stoll" on the testbench's real
variables, so the power runs read this copy."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: vcd_chip.py IN.vcd OUT.vcd SCOPE (a.b.c)")
    source, target, wanted = sys.argv[1], sys.argv[2], sys.argv[3].split(".")
    scope, codes, kept, body = [], set(), 0, False
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            if not body:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    if scope[:len(wanted)] != wanted or words[1] == "real":
                        continue
                    codes.add(words[3])
                    kept += 1
                elif words[0] == "$enddefinitions":
                    body = True
                out.write(line)
                continue
            first = line[0]
            if first in "01xzXZ":
                if line[1:].strip() in codes:
                    out.write(line)
            elif first in "bB":
                if line.split()[1] in codes:
                    out.write(line)
            elif first in "rR":
                continue
            else:
                out.write(line)
    if kept == 0:
        sys.exit(f"vcd_chip: no variable under {'.'.join(wanted)} in {source}")


if __name__ == "__main__":
    main()
