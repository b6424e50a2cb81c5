# ============================================================================
# ems.py : extended min-sum messages, variable node and check node
# ============================================================================

from dataclasses import dataclass

from model import outercode
from model.rowdecoder import INVALID_COST, INVALID_ENTRY, LIST_SIZE, MAX_COST

MESSAGE_ENTRIES = 4
INTERMEDIATE_ENTRIES = 5
ECS_STEPS = 6
ECS_BUBBLES = 4


# ---------------------------------------------------------------- C2V message
@dataclass(frozen=True)
class Message:
    symbols: tuple
    relative: tuple
    kappa: int

    @property
    def empty(self):
        return self.kappa == INVALID_COST

    def entries(self):
        """Valid (symbol, relative cost) pairs in order."""
        if self.empty:
            return []
        pairs = [(self.symbols[0], 0)]
        for m in range(1, MESSAGE_ENTRIES):
            if self.relative[m - 1] != INVALID_COST:
                pairs.append((self.symbols[m], self.relative[m - 1]))
        return pairs

    def cost(self, symbol):
        """Cost of a check-domain symbol."""
        if self.empty:
            return 0
        for entry_symbol, entry_cost in self.entries():
            if entry_symbol == symbol:
                return entry_cost
        return self.kappa

    def word(self):
        value = 0
        for m in range(MESSAGE_ENTRIES):
            value |= self.symbols[m] << (10 * m)
        for m in range(3):
            value |= self.relative[m] << (40 + 6 * m)
        return value | self.kappa << 58


EMPTY_MESSAGE = Message((0, 0, 0, 0), (INVALID_COST,) * 3, INVALID_COST)


def unpack_message(word):
    symbols = tuple(word >> (10 * m) & 0x3FF for m in range(MESSAGE_ENTRIES))
    relative = tuple(word >> (40 + 6 * m) & 0x3F for m in range(3))
    return Message(symbols, relative, word >> 58 & 0x3F)


def format_message(entries, kappa_offset):
    count = sum(1 for _, cost in entries if cost != INVALID_COST)
    if count == 0:
        return EMPTY_MESSAGE
    base = entries[0][1]
    symbols = [entries[m][0] if m < count else 0 for m in range(MESSAGE_ENTRIES)]
    relative = [entries[m][1] - base if m < count else INVALID_COST
                for m in range(1, MESSAGE_ENTRIES)]
    kappa = min(MAX_COST, entries[count - 1][1] - base + kappa_offset)
    return Message(tuple(symbols), tuple(relative), kappa)


# ---------------------------------------------------------------- variable node
def variable_to_check(check, row, candidates, incoming, other_check, absent_cost):
    """V2C list of edge (check, row) from the candidate list and the other check's message."""
    listed = {symbol: cost for symbol, cost in candidates if cost != INVALID_COST}

    # merged symbol sequence
    sequence = [symbol for symbol, cost in candidates if cost != INVALID_COST]
    for symbol, _ in incoming.entries():
        variable = outercode.to_variable(other_check, row, symbol)
        if variable not in sequence:
            sequence.append(variable)

    # intrinsic plus extrinsic
    sums = []
    for symbol in sequence:
        if symbol in listed:
            intrinsic = listed[symbol]
        elif not listed:
            intrinsic = 0
        else:
            intrinsic = absent_cost
        extrinsic = incoming.cost(outercode.to_check(other_check, row, symbol))
        sums.append(intrinsic + extrinsic)

    # eight least, normalized
    order = sorted(range(len(sequence)), key=lambda index: (sums[index], index))
    order = order[:LIST_SIZE]
    entries = []
    if order:
        least = sums[order[0]]
        for index in order:
            symbol = outercode.to_check(check, row, sequence[index])
            entries.append((symbol, min(MAX_COST, sums[index] - least)))
    return entries + [INVALID_ENTRY] * (LIST_SIZE - len(entries))


# ---------------------------------------------------------------- elementary check step
def valid(entry):
    return entry[1] != INVALID_COST


def ecs_steps(first, second, limit):
    """Per-step trace and output of one elementary check step."""
    columns = [0] * ECS_BUBBLES
    output = []
    trace = []
    for _ in range(ECS_STEPS):
        chosen = None
        for i in range(ECS_BUBBLES):
            j = columns[i]
            if j >= LIST_SIZE or not valid(first[i]) or not valid(second[j]):
                continue
            total = first[i][1] + second[j][1]
            if chosen is None or total < chosen[1]:
                chosen = (i, total, first[i][0] ^ second[j][0])
        if chosen is None:
            trace.append(None)
            continue
        i, total, symbol = chosen
        appended = (len(output) < limit
                    and all(symbol != kept for kept, _ in output))
        if appended:
            output.append((symbol, min(MAX_COST, total)))
        trace.append((i, columns[i], symbol, total, appended))
        columns[i] += 1
    return output + [INVALID_ENTRY] * (LIST_SIZE - len(output)), trace


def ecs(first, second, limit):
    return ecs_steps(first, second, limit)[0]


# ---------------------------------------------------------------- check node
def check_node_lists(lists):
    """Forward, backward and output lists of one check, keyed by name."""
    forward = {1: lists[0]}
    backward = {7: lists[7]}
    for k in range(2, 8):
        limit = MESSAGE_ENTRIES if k == 7 else INTERMEDIATE_ENTRIES
        forward[k] = ecs(forward[k - 1], lists[k - 1], limit)
    for k in range(6, 0, -1):
        limit = MESSAGE_ENTRIES if k == 1 else INTERMEDIATE_ENTRIES
        backward[k] = ecs(backward[k + 1], lists[k], limit)
    outputs = {0: backward[1], 7: forward[7]}
    for k in range(1, 7):
        outputs[k] = ecs(forward[k], backward[k + 1], MESSAGE_ENTRIES)
    return forward, backward, outputs


def decision(entries, message):
    """Check-domain decision of an edge, or None."""
    best = None
    for symbol, cost in entries:
        if cost == INVALID_COST:
            continue
        total = cost + message.cost(symbol)
        if best is None or total < best[0]:
            best = (total, symbol)
    if best is not None:
        return best[1]
    if message.empty:
        return None
    return message.symbols[0]


def check_node(lists, kappa_offset):
    """Messages and decisions of the eight edges of one check."""
    _, _, outputs = check_node_lists(lists)
    messages = [format_message(outputs[k], kappa_offset) for k in range(8)]
    decisions = [decision(lists[k], messages[k]) for k in range(8)]
    return messages, decisions
