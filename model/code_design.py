# ----------------------------------------------------------------------------
# code_design.py : base matrix, column order and half table
# ----------------------------------------------------------------------------

from model import gf8

LAYERS = 4
COLUMNS = 36
CIRCULANT = 48
GROUPS = 12
ROW_EDGES = 27
INFORMATION_COLUMNS = 32
ROWS = LAYERS * CIRCULANT
SYMBOLS = COLUMNS * CIRCULANT


class DesignError(Exception):
    pass


def missing_layer(column):
    if column >= INFORMATION_COLUMNS:
        return column - INFORMATION_COLUMNS
    return column % LAYERS


def layer_columns(layer):
    return [c for c in range(COLUMNS) if missing_layer(c) != layer]


def column_layers(column):
    return [l for l in range(LAYERS) if l != missing_layer(column)]


def previous_layer(layer):
    return (layer - 1) % LAYERS


class Design:
    def __init__(self, shift, coef, order, half_flip):
        self.shift = shift
        self.coef = coef
        self.order = order
        self.half_flip = half_flip

    def slot(self, layer, column):
        return column_layers(column).index(layer)

    def rows(self):
        """Check rows as lists of (symbol, coefficient)."""
        rows = []
        for layer in range(LAYERS):
            for r in range(CIRCULANT):
                row = []
                for column in layer_columns(layer):
                    symbol = column * CIRCULANT + (r + self.shift[layer][column]) % CIRCULANT
                    row.append((symbol, self.coef[layer][column]))
                rows.append(row)
        return rows

    def dense(self, first_column=0, last_column=COLUMNS):
        width = (last_column - first_column) * CIRCULANT
        matrix = []
        for row in self.rows():
            dense_row = [0] * width
            for symbol, coefficient in row:
                position = symbol - first_column * CIRCULANT
                if 0 <= position < width:
                    dense_row[position] = coefficient
            matrix.append(dense_row)
        return matrix, width


# ---------------------------------------------------------------- checks
def four_cycles(design):
    found = []
    for l1 in range(LAYERS):
        for l2 in range(l1 + 1, LAYERS):
            shared = [c for c in range(COLUMNS) if missing_layer(c) not in (l1, l2)]
            seen = {}
            for column in shared:
                difference = (design.shift[l1][column] - design.shift[l2][column]) % CIRCULANT
                if difference in seen:
                    found.append((l1, l2, seen[difference], column))
                seen[difference] = column
    return found


def check_structure(design):
    for layer in range(LAYERS):
        for column in range(COLUMNS):
            used = missing_layer(column) != layer
            shift = design.shift[layer][column]
            coefficient = design.coef[layer][column]
            if not used:
                if shift is not None or coefficient is not None:
                    raise DesignError("entry (%d, %d) must be empty" % (layer, column))
                continue
            if not 0 <= shift < CIRCULANT:
                raise DesignError("shift (%d, %d) out of range" % (layer, column))
            if not 1 <= coefficient <= 7:
                raise DesignError("coefficient (%d, %d) out of range" % (layer, column))
    for column in range(COLUMNS):
        if design.half_flip[column] not in (0, 1):
            raise DesignError("half flip of column %d" % column)


def check_order(design):
    for layer in range(LAYERS):
        order = design.order[layer]
        if sorted(order) != layer_columns(layer):
            raise DesignError("layer %d order is not a permutation of its columns" % layer)
        absent = {c for c in range(COLUMNS) if missing_layer(c) == previous_layer(layer)}
        if set(order[:9]) != absent:
            raise DesignError("layer %d does not start with the columns absent from layer %d"
                              % (layer, previous_layer(layer)))


def matrix_rank(design):
    matrix, width = design.dense()
    return gf8.rank(matrix, width)


def parity_rank(design):
    matrix, width = design.dense(INFORMATION_COLUMNS, COLUMNS)
    return gf8.rank(matrix, width)


def check_design(design):
    """Raise DesignError on any violation; return the check results."""
    check_structure(design)
    check_order(design)
    cycles = four_cycles(design)
    if cycles:
        l1, l2, c1, c2 = cycles[0]
        raise DesignError("4-cycle between layers %d, %d and columns %d, %d" % (l1, l2, c1, c2))
    parity = parity_rank(design)
    if parity != ROWS:
        raise DesignError("parity part has rank %d, not %d" % (parity, ROWS))
    full = matrix_rank(design)
    if full != ROWS:
        raise DesignError("H has rank %d, not %d" % (full, ROWS))
    return {"rank": full, "parity_rank": parity, "four_cycles": 0}


# ---------------------------------------------------------------- chosen design
# Written by model/schedule_search.py. Every layer uses one steady half pattern with a
# single half-conflict stall per row group, which is the least that any steady pattern
# allows at one edge a cycle.
BASE_SHIFT = [
    [None,    3,   34,   18, None,    7,   12,   32, None,   23,   45,   18,
     None,   21,   14,   37, None,   26,    2,    5, None,   21,   10,   24,
     None,    2,   23,   30, None,    7,    2,   11, None,    4,   32,    9],
    [  30, None,   27,   23,   11, None,    3,   16,   43, None,    0,   43,
       41, None,   41,   26,   24, None,   10,   17,   35, None,    7,   37,
        1, None,   24,   46,   32, None,   19,   41,   47, None,   28,   37],
    [  13,   42, None,   26,    3,   45, None,    6,   27,   24, None,   22,
        5,   10, None,    2,   44,   43, None,   45,   40,    1, None,   19,
        8,   17, None,   14,   46,   34, None,   37,   14,   45, None,   25],
    [  46,    1,   38, None,   32,   24,   42, None,   36,   43,   29, None,
        1,   15,   29, None,   36,   44,   29, None,    5,   13,   31, None,
        8,   10,   34, None,    4,   31,   21, None,    2,    0,   42, None],
]
BASE_COEF = [
    [None,    6,    6,    4, None,    5,    4,    6, None,    3,    7,    4,
     None,    4,    6,    6, None,    7,    2,    5, None,    5,    2,    1,
     None,    3,    6,    6, None,    3,    7,    3, None,    1,    5,    2],
    [   7, None,    3,    5,    7, None,    2,    7,    4, None,    5,    3,
        6, None,    6,    7,    4, None,    1,    7,    1, None,    5,    7,
        1, None,    1,    2,    2, None,    1,    3,    1, None,    7,    7],
    [   4,    3, None,    7,    2,    7, None,    2,    7,    6, None,    4,
        3,    5, None,    4,    5,    5, None,    1,    5,    1, None,    6,
        7,    7, None,    5,    7,    5, None,    1,    6,    4, None,    7],
    [   2,    3,    5, None,    5,    4,    7, None,    4,    7,    7, None,
        4,    5,    5, None,    2,    7,    7, None,    7,    1,    6, None,
        1,    6,    2, None,    3,    5,    5, None,    3,    3,    1, None],
]
COLUMN_ORDER = [
    [  31,   23,    7,   15,   19,   11,    3,   35,   27,    6,   29,   21,
       34,   10,    1,   14,   33,   25,   18,    2,   26,    9,    5,   17,
       13,   22,   30],
    [   0,   28,   32,   12,    4,   16,    8,   24,   20,   26,   10,    7,
       19,   31,   18,   35,   11,   15,   34,   22,   30,   14,   27,   23,
        6,    2,    3],
    [  29,    5,   21,    1,   33,   17,   25,    9,   13,   15,    0,   20,
        4,   19,   24,   12,   35,   11,   27,    3,   23,   28,   16,    8,
        7,   31,   32],
    [  14,   34,    2,   30,   10,    6,   18,   22,   26,   32,   17,    5,
       24,    8,    9,   13,   12,   25,    0,   21,    4,   20,   28,   33,
       29,   16,    1],
]
HALF_FLIP = [
    0, 1, 1, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 1, 0, 0, 1,
    0, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 0,
]


def chosen():
    design = Design(BASE_SHIFT, BASE_COEF, COLUMN_ORDER, HALF_FLIP)
    check_design(design)
    return design
