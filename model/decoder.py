# ============================================================================
# decoder.py : codeword decoding, framing, output and status
# ============================================================================

from dataclasses import dataclass, field as dataclass_field

import numpy as np

from model import ems, outercode, rowdecoder
from model.outercode import ROWS
from model.rowcode import BEATS_PER_ROW, ROW_BITS

BEATS_PER_CODEWORD = ROWS * BEATS_PER_ROW
WORD_BITS = 64

STATUS_UNCORRECTABLE = 0x01
STATUS_FRAMING_ERROR = 0x02
STATUS_OUTER_USED = 0x04


# ---------------------------------------------------------------- configuration
@dataclass(frozen=True)
class Config:
    max_iter: int = 8
    strong_cost: int = 8
    absent_cost: int = 24
    kappa_offset: int = 2

    def word(self):
        return (self.max_iter | self.strong_cost << 4 | self.absent_cost << 10
                | self.kappa_offset << 16)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xF, word >> 4 & 0x3F, word >> 10 & 0x3F, word >> 16 & 0x3)


# ---------------------------------------------------------------- results
@dataclass
class Result:
    data: np.ndarray
    status: int
    weak_flips: int = 0
    strong_flips: int = 0
    iterations: int = 0
    row_states: list = dataclass_field(default_factory=list)
    records: list = dataclass_field(default_factory=list)
    chosen: list = None
    redecoded: list = dataclass_field(default_factory=list)
    failed_row: int = None


# ---------------------------------------------------------------- outer decoding
def outer_decode(states, config, trace=None):
    """(iterations run, chosen symbols or None when not converged)."""
    candidates = [state.candidates for state in states]
    previous = {}
    iteration_limit = max(1, config.max_iter)
    for iteration in range(1, iteration_limit + 1):
        current = {}
        decided = {}
        for check in range(outercode.CHECKS):
            rows = [outercode.check_row(check, k) for k in range(outercode.DEGREE)]
            lists = []
            for row in rows:
                other = other_check(check, row)
                incoming = previous.get((other, row), ems.EMPTY_MESSAGE)
                lists.append(ems.variable_to_check(check, row, candidates[row], incoming,
                                                   other, config.absent_cost))
            messages, decisions = ems.check_node(lists, config.kappa_offset)
            if trace is not None:
                trace.append((iteration, check, lists, messages, decisions))
            for k, row in enumerate(rows):
                current[(check, row)] = messages[k]
                decided[(check, row)] = decisions[k]
        chosen = converged_symbols(decided)
        if chosen is not None:
            return iteration, chosen
        previous = current
    return iteration_limit, None


def other_check(check, row):
    row_check, column_check = (pair[0] for pair in outercode.row_edges(row))
    return column_check if check == row_check else row_check


def converged_symbols(decided):
    if any(symbol is None for symbol in decided.values()):
        return None
    for check in range(outercode.CHECKS):
        total = 0
        for k in range(outercode.DEGREE):
            total ^= decided[(check, outercode.check_row(check, k))]
        if total:
            return None
    chosen = []
    for row in range(ROWS):
        (row_check, _), (column_check, _) = outercode.row_edges(row)
        first = outercode.to_variable(row_check, row, decided[(row_check, row)])
        second = outercode.to_variable(column_check, row, decided[(column_check, row)])
        if first != second:
            return None
        chosen.append(first)
    return chosen


# ---------------------------------------------------------------- one codeword
def decode_codeword(hard, flags, config, trace=None):
    states = [rowdecoder.decode_row(hard[row], flags[row], config.strong_cost)
              for row in range(ROWS)]
    records = [state.record for state in states]
    firsts = [rowdecoder.first_candidate(state) for state in states]
    result = Result(data=None, status=0, row_states=states)

    clean = None not in firsts and outercode.satisfies_checks(firsts)
    if not clean:
        result.status |= STATUS_OUTER_USED
        result.iterations, result.chosen = outer_decode(states, config, trace)
        if result.chosen is None:
            result.status |= STATUS_UNCORRECTABLE
        else:
            for row in range(ROWS):
                if firsts[row] is not None and result.chosen[row] == firsts[row]:
                    continue
                record = rowdecoder.redecode_row(states[row], flags[row],
                                                 result.chosen[row], config.strong_cost)
                if record is None:
                    result.status |= STATUS_UNCORRECTABLE
                    result.failed_row = row
                    break
                records[row] = record
                result.redecoded.append(row)

    # output corrections
    data = np.array(hard, dtype=np.uint8)
    for row in range(ROWS):
        for j in records[row].flips(states[row].test_positions):
            data[row, j] ^= 1
            if flags[row, j]:
                result.weak_flips += 1
            else:
                result.strong_flips += 1
    result.status |= min(15, result.iterations) << 4
    result.data = data
    result.records = records
    return result


# ---------------------------------------------------------------- framing
@dataclass
class Received:
    marked: bool
    tag: int
    hard_words: list = dataclass_field(default_factory=list)
    flag_words: list = dataclass_field(default_factory=list)


def frame(beats):
    """Split (first, tag, hard word, flag word) beats into received codewords."""
    received = []
    current = None
    for first, tag, hard_word, flag_word in beats:
        if first or current is None or len(current.hard_words) == BEATS_PER_CODEWORD:
            current = Received(bool(first), tag)
            received.append(current)
        current.hard_words.append(hard_word)
        current.flag_words.append(flag_word)
    if current is not None and len(current.hard_words) < BEATS_PER_CODEWORD:
        raise ValueError("stream ends inside a codeword, which would never leave")
    return received


def words_to_bits(words):
    bits = np.zeros((ROWS, ROW_BITS), dtype=np.uint8)
    for index, word in enumerate(words):
        row, beat = divmod(index, BEATS_PER_ROW)
        for k in range(WORD_BITS):
            bits[row, WORD_BITS * beat + k] = word >> k & 1
    return bits


def bits_to_words(bits):
    words = []
    for row in range(ROWS):
        for beat in range(BEATS_PER_ROW):
            chunk = bits[row, WORD_BITS * beat:WORD_BITS * (beat + 1)]
            words.append(int(sum(int(bit) << k for k, bit in enumerate(chunk))))
    return words


def decode_received(received, config):
    """(output words, Result) of one received codeword."""
    complete = len(received.hard_words) == BEATS_PER_CODEWORD
    if not (received.marked and complete):
        words = received.hard_words + [0] * (BEATS_PER_CODEWORD - len(received.hard_words))
        return words, Result(data=None, status=STATUS_UNCORRECTABLE | STATUS_FRAMING_ERROR)
    hard = words_to_bits(received.hard_words)
    flags = words_to_bits(received.flag_words)
    result = decode_codeword(hard, flags, config)
    return bits_to_words(result.data), result
