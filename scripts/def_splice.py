#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routes of chosen nets copied between DEF files
# ============================================================================
"""Copy the NETS entries of the named nets from one DEF into another.

    def_splice.py TARGET.def SOURCE.def NETS.txt OUT.def [BRANCHES.txt]

Every named net must be in the NETS section of both files, and the entry
taken from SOURCE must carry its pins unchanged and a route. A line
"BRANCH NET" of BRANCHES.txt adds the wiring of SOURCE's net BRANCH to
TARGET's net NET, which keeps its own.
"""

import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    order = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        entries[name] = chunk
        order.append(name)
    return start, end, entries, order


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    target_path, source_path, names_path, out_path = sys.argv[1:5]
    branches = {}
    if len(sys.argv) == 6:
        for line in open(sys.argv[5]):
            if line.split():
                branch, net = line.split()
                branches[net] = branch
    target = open(target_path).read()
    source = open(source_path).read()
    names = [line.strip() for line in open(names_path) if line.strip()]
    if not names:
        sys.exit("def_splice: no nets named")

    start, end, target_entries, order = net_entries(target)
    _, _, source_entries, _ = net_entries(source)
    for name in names:
        if name in branches:
            branch = source_entries.get(branches[name])
            if branch is None or "+ ROUTED" not in branch:
                sys.exit(f"def_splice: branch {branches[name]} of {name} has no route in {source_path}")
            wiring = branch[branch.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
            entry = target_entries[name].rstrip().rstrip(";").rstrip()
            if "+ ROUTED" in entry:
                entry += "\n      NEW" + wiring
            else:
                entry += "\n      + ROUTED" + wiring
            target_entries[name] = entry + " ;\n"
            continue
        if name not in target_entries or name not in source_entries:
            sys.exit(f"def_splice: net {name} missing")
        entry = source_entries[name]
        if pins(entry) != pins(target_entries[name]):
            sys.exit(f"def_splice: net {name} has other pins in {source_path}")
        if "+ ROUTED" not in entry:
            sys.exit(f"def_splice: net {name} has no route in {source_path}")
        target_entries[name] = entry

    header_end = target.index("\n", start + 1) + 1
    spliced = target[:header_end] + "".join(target_entries[name] for name in order) + target[end + 1:]
    open(out_path, "w").write(spliced)
    print(f"def_splice: {len(names) - len(branches)} nets copied and {len(branches)} branches added from {source_path}")


if __name__ == "__main__":
    main()
