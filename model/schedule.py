# ============================================================================
# schedule.py : cycle-exact check-node schedule and C2V writes
# ============================================================================

import argparse
import sys
from pathlib import Path

from model import ems

# One CNU starts a check every 36 cycles and overlaps consecutive checks;
# two or three CNUs share 50-cycle slots, started 16 cycles apart.
CHECK_SPACING = 36
SLOT_CYCLES = 50
UNIT_OFFSET = 16
FIRST_ROUND_CYCLE = 8
ROUND_CYCLES = 6

# ---------------------------------------------------------------- round table
# Each round lists the work of ECS units E0 to E3; ("O", k) marks a list that
# becomes the message of edge k (F7 is O7 and B1 is O0).
ROUNDS = [
    (("F", 2), ("B", 6), None, None),
    (("F", 3), ("B", 5), None, None),
    (("F", 4), ("B", 4), None, None),
    (("F", 5), ("B", 3), ("O", 3), ("O", 4)),
    (("F", 6), ("B", 2), ("O", 2), ("O", 5)),
    (("F", 7), ("B", 1), ("O", 1), ("O", 6)),
]


def message_edge(work):
    kind, index = work
    if kind == "O":
        return index
    if work == ("F", 7):
        return 7
    if work == ("B", 1):
        return 0
    return None


def round_end(number):
    return FIRST_ROUND_CYCLE + ROUND_CYCLES * (number + 1) - 1


def write_schedule():
    """(edge, write cycle) in write order, cycle 0 being the cycle of list 0."""
    schedule = []
    for number, units in enumerate(ROUNDS):
        edges = sorted(message_edge(work) for work in units
                       if work is not None and message_edge(work) is not None)
        # format one cycle, then one write a cycle
        for index, edge in enumerate(edges):
            schedule.append((edge, round_end(number) + 2 + index))
    return schedule


WRITE_SCHEDULE = write_schedule()


# ---------------------------------------------------------------- one check
def check_writes(check, lists, kappa_offset):
    """(cycle, address, message word, decision) per write, in write order."""
    messages, decisions = ems.check_node(lists, kappa_offset)
    writes = []
    for edge, cycle in WRITE_SCHEDULE:
        writes.append((cycle, 8 * check + edge, messages[edge].word(), decisions[edge]))
    return writes


# ---------------------------------------------------------------- iteration
def list_cycle(check, unit_count):
    """Cycle of the first list of a check, counted from the start of the iteration."""
    if unit_count == 1:
        return CHECK_SPACING * check
    slot, unit = divmod(check, unit_count)
    return SLOT_CYCLES * slot + UNIT_OFFSET * unit


# ---------------------------------------------------------------- list reads
def list_reads():
    """Last cycle of a check in which each list register is read."""
    last = {}
    for number, units in enumerate(ROUNDS):
        for work in units:
            if work is None:
                continue
            kind, index = work
            if kind == "F":
                used = [index - 1] if index > 2 else [0, 1]
            elif kind == "B":
                used = [index] if index < 6 else [6, 7]
            else:
                used = [0] if index == 1 else [7] if index == 6 else []
            for position in used:
                last[position] = max(last.get(position, 0), round_end(number))
    for edge, cycle in WRITE_SCHEDULE:
        last[edge] = max(last[edge], cycle - 1)
    return last


def banked_lists():
    """List positions that the next check writes before this check's last read."""
    reads = list_reads()
    return sorted(k for k in range(8) if reads[k] > CHECK_SPACING + k)


# ---------------------------------------------------------------- per-cycle trace
def operands(work, lists, forward, backward):
    kind, index = work
    if kind == "F":
        return forward[index - 1], lists[index - 1], 4 if index == 7 else 5
    if kind == "B":
        return backward[index + 1], lists[index], 4 if index == 1 else 5
    return forward[index], backward[index + 1], 4


def cycle_trace(lists):
    """(cycle, unit, work, step) for every ECS step of one check."""
    forward, backward, _ = ems.check_node_lists(lists)
    steps = []
    for number, units in enumerate(ROUNDS):
        for unit, work in enumerate(units):
            if work is None:
                continue
            _, trace = ems.ecs_steps(*operands(work, lists, forward, backward))
            for step, outcome in enumerate(trace):
                cycle = FIRST_ROUND_CYCLE + ROUND_CYCLES * number + step
                steps.append((cycle, unit, f"{work[0]}{work[1]}", outcome))
    return sorted(steps)


def parse_list(line):
    value = int(line, 16)
    return [(value >> (16 * j) & 0x3FF, value >> (16 * j + 10) & 0x3F) for j in range(8)]


def main():
    parser = argparse.ArgumentParser(description="Print the ECS steps and writes of one "
                                                 "check of the check-node case.")
    parser.add_argument("index", type=int, help="check number n in the case files")
    parser.add_argument("--case", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests/cases/cnu")
    arguments = parser.parse_args()

    header = int((arguments.case / "checks.hex").read_text().split()[arguments.index], 16)
    check, offset = header >> 8, header & 0xFF
    lines = (arguments.case / "lists.hex").read_text().split()
    lists = [parse_list(line) for line in lines[8 * arguments.index:8 * arguments.index + 8]]
    print(f"check {check}, kappa_offset {offset}")
    for k, entries in enumerate(lists):
        print(f"  cycle {k:2}  list {k}: {entries}")
    for cycle, unit, work, outcome in cycle_trace(lists):
        if outcome is None:
            print(f"  cycle {cycle:2}  E{unit} {work}: no valid bubble")
            continue
        bubble, column, symbol, total, appended = outcome
        kept = "kept" if appended else "dropped"
        print(f"  cycle {cycle:2}  E{unit} {work}: bubble {bubble} column {column} "
              f"symbol {symbol} sum {total} {kept}")
    for cycle, address, word, decision in check_writes(check, lists, offset):
        shown = "none" if decision is None else decision
        print(f"  cycle {cycle:2}  write address {address} word {word:016x}, "
              f"decision {shown} in cycle {cycle + 1}")


if __name__ == "__main__":
    sys.exit(main())
