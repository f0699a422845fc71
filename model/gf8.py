# ----------------------------------------------------------------------------
# gf8.py : GF(8) arithmetic, polynomial x^3+x+1
# ----------------------------------------------------------------------------

POLYNOMIAL = 0b1011


def multiply_slow(a, b):
    product = 0
    for i in range(3):
        if (b >> i) & 1:
            product ^= a << i
    for bit in (4, 3):
        if (product >> bit) & 1:
            product ^= POLYNOMIAL << (bit - 3)
    return product


MUL = [[multiply_slow(a, b) for b in range(8)] for a in range(8)]
INV = [0] + [next(b for b in range(1, 8) if MUL[a][b] == 1) for a in range(1, 8)]


def mul(a, b):
    return MUL[a][b]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(8) inverse of 0")
    return INV[a]


def div(a, b):
    return MUL[a][inv(b)]


# ---------------------------------------------------------------- linear algebra
def rank(rows, width):
    """Rank of a matrix over GF(8); rows are lists of symbols, not modified."""
    import numpy

    mul_table = numpy.array(MUL, dtype=numpy.uint8)
    inv_table = numpy.array(INV, dtype=numpy.uint8)
    matrix = numpy.array(rows, dtype=numpy.uint8).reshape(-1, width)
    row_count = matrix.shape[0]
    pivot_row = 0
    for column in range(width):
        if pivot_row == row_count:
            break
        candidates = numpy.nonzero(matrix[pivot_row:, column])[0]
        if candidates.size == 0:
            continue
        chosen = pivot_row + candidates[0]
        if chosen != pivot_row:
            matrix[[pivot_row, chosen]] = matrix[[chosen, pivot_row]]
        scale = inv_table[matrix[pivot_row, column]]
        matrix[pivot_row] = mul_table[scale][matrix[pivot_row]]
        factors = matrix[:, column].copy()
        factors[pivot_row] = 0
        targets = numpy.nonzero(factors)[0]
        if targets.size:
            matrix[targets] ^= mul_table[factors[targets]][:, matrix[pivot_row]]
        pivot_row += 1
    return pivot_row


def eliminate(matrix_rows, right_columns):
    """Reduce [A | B] for square invertible A over GF(8); returns A^-1 B."""
    import numpy

    mul_table = numpy.array(MUL, dtype=numpy.uint8)
    inv_table = numpy.array(INV, dtype=numpy.uint8)
    size = len(matrix_rows)
    augmented = numpy.concatenate(
        [numpy.array(matrix_rows, dtype=numpy.uint8).reshape(size, size),
         numpy.array(right_columns, dtype=numpy.uint8).reshape(size, -1)], axis=1)
    for column in range(size):
        candidates = numpy.nonzero(augmented[column:, column])[0]
        if candidates.size == 0:
            raise ValueError("singular matrix over GF(8)")
        chosen = column + candidates[0]
        if chosen != column:
            augmented[[column, chosen]] = augmented[[chosen, column]]
        scale = inv_table[augmented[column, column]]
        augmented[column] = mul_table[scale][augmented[column]]
        factors = augmented[:, column].copy()
        factors[column] = 0
        targets = numpy.nonzero(factors)[0]
        if targets.size:
            augmented[targets] ^= mul_table[factors[targets]][:, augmented[column]]
    return augmented[:, size:]


def solve(matrix_rows, right_side):
    """Solve A x = b over GF(8); raises if A is singular."""
    result = eliminate(matrix_rows, [[value] for value in right_side])
    return [int(value) for value in result[:, 0]]


def inverse(matrix_rows):
    """Inverse of a square matrix over GF(8); raises if singular."""
    size = len(matrix_rows)
    identity = [[int(i == j) for j in range(size)] for i in range(size)]
    return eliminate(matrix_rows, identity).tolist()
