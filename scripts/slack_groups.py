#!/usr/bin/env python3
"""Sort the end points of an endpoint_slack report into the block's path groups.

Usage: slack_groups.py LOG [--worst N]

LOG holds the "endpoint_slack SLACK START END" lines of
scripts/endpoint_slack.tcl. Prints, for each group, the number of end points
below 0 ps, their total negative slack and the worst slack with its path,
then the worst N paths (default 10) with their groups. A line that does not
parse, or a log without the closing count line, stops the script with an
error.
"""
import re
import sys

# Ordered: the first group whose test matches a path names it.
GROUPS = [
    ("ECS loops", lambda s, e: _ecs_unit(s) is not None and _ecs_unit(s) == _ecs_unit(e)),
    ("ECS first step", lambda s, e: _ecs_unit(e) is not None),
    ("decision lookup and selection", lambda s, e: ".u_decision." in e or ".u_decision." in s),
    ("C2V write stage", lambda s, e: re.search(r"gen_cnu\[\d+\]\.u_cnu\.message", e) is not None),
    ("re-decode address into the codeword buffer", lambda s, e: s.startswith("u_redecode.") and e.startswith("u_cwbuf.")),
    ("register block", lambda s, e: s.startswith("u_csr.") or e.startswith("u_csr.")),
    ("ports", lambda s, e: "/" not in s or "/" not in e),
    ("variable-node unit", lambda s, e: s.startswith("u_vnu.") or e.startswith("u_vnu.")),
    ("row decoder", lambda s, e: s.startswith("u_row_decoder.") or e.startswith("u_row_decoder.")),
    ("codeword buffer writes and reads", lambda s, e: e.startswith("u_cwbuf.") or s.startswith("u_cwbuf.")),
    ("other", lambda s, e: True),
]


def _ecs_unit(name):
    m = re.match(r"(gen_cnu\[\d+\]\.u_cnu\.u_ecs_\w+)\.", name)
    return m.group(1) if m else None


def group_of(start, end):
    for label, test in GROUPS:
        if test(start, end):
            return label
    raise AssertionError("no group")


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    worst_n = 10
    if "--worst" in args:
        i = args.index("--worst")
        worst_n = int(args[i + 1])
        del args[i:i + 2]
    paths = []
    closed = False
    for line in open(args[0]):
        if line.startswith("endpoint_slack_count "):
            closed = True
            continue
        if not line.startswith("endpoint_slack "):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"slack_groups: unparsed line: {line.strip()}")
        try:
            slack = float(fields[1])
        except ValueError:
            sys.exit(f"slack_groups: unparsed slack: {line.strip()}")
        paths.append((slack, fields[2], fields[3]))
    if not closed:
        sys.exit("slack_groups: the report has no endpoint_slack_count line (cut short?)")
    stats = {}
    for slack, start, end in paths:
        label = group_of(start, end)
        entry = stats.setdefault(label, [0, 0.0, None])
        if slack < 0:
            entry[0] += 1
            entry[1] += slack
        if entry[2] is None or slack < entry[2][0]:
            entry[2] = (slack, start, end)
    print(f"{'group':44s} {'failing':>7s} {'TNS ps':>9s} {'worst ps':>9s}  worst path")
    for label, _ in GROUPS:
        if label not in stats:
            continue
        count, tns, worst = stats[label]
        print(f"{label:44s} {count:7d} {tns:9.1f} {worst[0]:9.1f}  {worst[1]} -> {worst[2]}")
    print(f"\nworst {worst_n} end points")
    for slack, start, end in sorted(paths)[:worst_n]:
        print(f"{slack:8.1f}  {group_of(start, end):44s} {start} -> {end}")


if __name__ == "__main__":
    main()
