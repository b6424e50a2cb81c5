# ============================================================================
# outercode.py : outer non-binary LDPC code over the row symbols
# ============================================================================

from model import field

ROWS = 64
CHECKS = 16
DEGREE = 8


# ---------------------------------------------------------------- structure
def check_row(check, k):
    if check < 8:
        return 8 * check + k
    return 8 * k + (check - 8)


def row_edges(row):
    """The two (check, k) pairs of a row: row check first, column check second."""
    return (row // 8, row % 8), (8 + row % 8, row // 8)


def coefficient(check, row):
    if check < 8:
        return field.alpha(7 * row + 1)
    return field.alpha(13 * row * row + 5)


def to_check(check, row, symbol):
    return field.mul(coefficient(check, row), symbol)


def to_variable(check, row, symbol):
    return field.div(symbol, coefficient(check, row))


# ---------------------------------------------------------------- parity
def check_sums(symbols):
    sums = []
    for check in range(CHECKS):
        total = 0
        for k in range(DEGREE):
            row = check_row(check, k)
            total ^= to_check(check, row, symbols[row])
        sums.append(total)
    return sums


def satisfies_checks(symbols):
    return not any(check_sums(symbols))


# ---------------------------------------------------------------- encoder
def _reduced_parity_matrix():
    matrix = [[0] * ROWS for _ in range(CHECKS)]
    for check in range(CHECKS):
        for k in range(DEGREE):
            row = check_row(check, k)
            matrix[check][row] = coefficient(check, row)
    pivots = []
    rank = 0
    for column in range(ROWS - 1, -1, -1):
        pivot = next((i for i in range(rank, CHECKS) if matrix[i][column]), None)
        if pivot is None:
            continue
        matrix[rank], matrix[pivot] = matrix[pivot], matrix[rank]
        scale = field.inv(matrix[rank][column])
        matrix[rank] = [field.mul(scale, value) for value in matrix[rank]]
        for i in range(CHECKS):
            if i != rank and matrix[i][column]:
                factor = matrix[i][column]
                matrix[i] = [value ^ field.mul(factor, top)
                             for value, top in zip(matrix[i], matrix[rank])]
        pivots.append(column)
        rank += 1
    return matrix[:rank], pivots


_REDUCED, PARITY_ROWS = _reduced_parity_matrix()
RANK = len(PARITY_ROWS)


def encode_symbols(information):
    """Row symbols with the given values on the free rows and parity on the rest."""
    symbols = [0] * ROWS
    free_rows = [row for row in range(ROWS) if row not in PARITY_ROWS]
    for row, value in zip(free_rows, information):
        symbols[row] = value
    for equation, pivot in zip(_REDUCED, PARITY_ROWS):
        total = 0
        for row in free_rows:
            total ^= field.mul(equation[row], symbols[row])
        symbols[pivot] = total
    return symbols


def random_symbols(rng):
    information = [int(value) for value in rng.integers(0, 1024, ROWS - RANK)]
    return encode_symbols(information)
