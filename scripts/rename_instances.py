#!/usr/bin/env python3
# ============================================================================
# rename_instances.py : instances of a netlist renamed by a map
# ============================================================================
"""Rename instances of a flat Verilog netlist in place.

    rename_instances.py MAP.txt NETLIST.v

Each line of MAP.txt is "OLD NEW". Every OLD must name exactly one instance,
and no NEW may name one already.
"""

import re
import sys


def verilog(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    pairs = [line.split() for line in open(sys.argv[1]) if line.split()]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(f"rename_instances: {sys.argv[1]} holds no pairs of names")
    text = open(sys.argv[2]).read()
    for old, new in pairs:
        pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(verilog(old).rstrip()) + r"(\s*\()", re.M)
        if len(pattern.findall(text)) != 1:
            sys.exit(f"rename_instances: {old} names {len(pattern.findall(text))} instances")
        if re.search(r"^\s*\S+\s+" + re.escape(verilog(new).rstrip()) + r"\s*\(", text, re.M):
            sys.exit(f"rename_instances: {new} is taken already")
        text = pattern.sub(lambda found: found.group(1) + verilog(new) + found.group(2).lstrip(), text)
        print(f"rename_instances: {old} as {new}")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
