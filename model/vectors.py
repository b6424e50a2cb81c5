# ============================================================================
# vectors.py : hex vector lines read by the testbenches
# ============================================================================

# ---------------------------------------------------------------- top-level lines
def beat_line(first, tag, hard_word, flag_word):
    return f"{int(first) << 136 | tag << 128 | hard_word << 64 | flag_word:035x}"


def expect_line(status, tag, data_word):
    return f"{status << 72 | tag << 64 | data_word:020x}"


def codeword_line(ctrl, status, tag, weak_flips, strong_flips, beats):
    value = (ctrl << 64 | status << 56 | tag << 48 | weak_flips << 32
             | strong_flips << 16 | beats)
    return f"{value:024x}"


# ---------------------------------------------------------------- check-node lines
def check_line(check, kappa_offset):
    return f"{check << 8 | kappa_offset:04x}"


def list_line(entries):
    value = 0
    for j, (symbol, cost) in enumerate(entries):
        value |= (symbol | cost << 10) << (16 * j)
    return f"{value:032x}"


def write_line(cycle, address, word, decision):
    present = 0 if decision is None else 1
    symbol = 0 if decision is None else decision
    return f"{cycle << 88 | address << 80 | word << 16 | present << 12 | symbol:024x}"


def sequence_line(check, gap):
    return f"{gap << 16 | check:08x}"
