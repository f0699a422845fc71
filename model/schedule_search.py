# ----------------------------------------------------------------------------
# schedule_search.py : search for shifts, column order and half table
# ----------------------------------------------------------------------------

import itertools
import random
import sys

from model import code_design
from model import timing
from model.code_design import COLUMNS, LAYERS, CIRCULANT, GROUPS, ROW_EDGES

# Shared columns keep (s(l,c) - s(l-1,c)) mod 12 out of this set. Those offsets make
# group 0 or 1 of a layer read a word that one of the last two groups of the previous
# layer has not yet written back, which costs stalls or deadlocks (finding R3).
FORBIDDEN_OFFSETS = (10, 11)
WRITE_START = 8


# ---------------------------------------------------------------- steady state
class ParityClasses:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        root, parity = item, 0
        while self.parent.get(root, (root, 0))[0] != root:
            root, step = self.parent[root]
            parity ^= step
        return root, parity

    def join(self, first, second, relation):
        root_first, parity_first = self.find(first)
        root_second, parity_second = self.find(second)
        if root_first == root_second:
            return parity_first ^ parity_second == relation
        self.parent[root_first] = (root_second, parity_first ^ parity_second ^ relation)
        return True


def steady_pattern(stall_offsets, period):
    """Half pattern a(p) that holds one group period with these stalls, or None.

    Edge k reaches the minimum tracking one cycle after edge k + 6 issues, so a
    group's writes start WRITE_START cycles after position 5 of the next group issues.
    """
    stalls = set(stall_offsets)
    issue = []
    cycle = 0
    for position in range(ROW_EDGES + 1):
        while cycle in stalls:
            cycle += 1
        issue.append(cycle)
        cycle += 1
    if issue[ROW_EDGES] != period:
        return None
    write_start = issue[5] + WRITE_START
    classes = ParityClasses()
    for cycle in range(period):
        position = sum(1 for value in issue[:ROW_EDGES] if value < cycle)
        read_group = 0 if position < ROW_EDGES else 1
        write = None
        for distance in range(1, 4):
            start = -(distance - 1) * period + write_start
            if start <= cycle < start + ROW_EDGES:
                write = (-distance, cycle - start)
        stalled = cycle in stalls
        if write is None:
            if stalled:
                return None
            continue
        write_group, write_position = write
        relation = (read_group - write_group) % 2
        if not stalled:
            relation ^= 1
        if not classes.join(position % ROW_EDGES, write_position, relation):
            return None
    return [classes.find(position)[1] for position in range(ROW_EDGES)]


def steady_patterns(stalls_per_group=1):
    period = ROW_EDGES + stalls_per_group
    found = []
    for offsets in itertools.combinations(range(period), stalls_per_group):
        pattern = steady_pattern(offsets, period)
        if pattern is not None:
            found.append((offsets, pattern))
    return found


# ---------------------------------------------------------------- construction
def column_orders(rng):
    orders = []
    for layer in range(LAYERS):
        previous = code_design.previous_layer(layer)
        absent = [c for c in range(COLUMNS) if code_design.missing_layer(c) == previous]
        shared = [c for c in code_design.layer_columns(layer) if c not in absent]
        rng.shuffle(absent)
        rng.shuffle(shared)
        orders.append(absent + shared)
    return orders


def pick_shifts(rng, pattern, orders, half_flip):
    shift = [[None] * COLUMNS for _ in range(LAYERS)]
    differences = {}
    for column in range(COLUMNS):
        layers = code_design.column_layers(column)
        for attempt in range(1000):
            candidate = {}
            for layer in layers:
                parity = pattern[layer][orders[layer].index(column)] ^ half_flip[column]
                candidate[layer] = 2 * rng.randrange(CIRCULANT // 2) + parity
            if usable(candidate, layers, differences):
                break
        else:
            return None
        for first, second in itertools.combinations(layers, 2):
            differences.setdefault((first, second), set()).add(
                (candidate[first] - candidate[second]) % CIRCULANT)
        for layer in layers:
            shift[layer][column] = candidate[layer]
    return shift


def usable(candidate, layers, differences):
    for layer in layers:
        previous = code_design.previous_layer(layer)
        if previous in candidate:
            if (candidate[layer] - candidate[previous]) % GROUPS in FORBIDDEN_OFFSETS:
                return False
    for first, second in itertools.combinations(layers, 2):
        difference = (candidate[first] - candidate[second]) % CIRCULANT
        if difference in differences.get((first, second), ()):
            return False
    return True


def construct(seed, pattern):
    rng = random.Random(seed)
    while True:
        orders = column_orders(rng)
        half_flip = [rng.randrange(2) for _ in range(COLUMNS)]
        shift = pick_shifts(rng, pattern, orders, half_flip)
        if shift is None:
            continue
        coef = [[None if shift[l][c] is None else rng.randrange(1, 8) for c in range(COLUMNS)]
                for l in range(LAYERS)]
        design = code_design.Design(shift, coef, orders, half_flip)
        try:
            code_design.check_design(design)
        except code_design.DesignError:
            continue
        return design


# ---------------------------------------------------------------- search
def search(seeds=8, budget=6):
    best = None
    for offsets, pattern in steady_patterns():
        for invert in (0, 1):
            layer_pattern = [[bit ^ invert for bit in pattern]] * LAYERS
            for seed in range(seeds):
                design = construct(seed, layer_pattern)
                try:
                    result = timing.simulate(design, budget)
                except timing.ScheduleError:
                    continue
                key = (result.decode_cycles, offsets, invert, seed)
                print("offsets %-6s invert %d seed %d  D(%d) = %d  stalls %s" % (
                    offsets, invert, seed, budget, result.decode_cycles,
                    result.stalls_per_iteration), file=sys.stderr)
                if best is None or key < best[0]:
                    best = (key, design)
    return best


def literal(name, rows, per_line=12):
    lines = ["%s = [" % name]
    for row in rows:
        cells = ["%4s" % ("None" if value is None else value) for value in row]
        chunks = [", ".join(cells[i:i + per_line]) for i in range(0, len(cells), per_line)]
        lines.append("    [" + (",\n     ".join(chunks)) + "],")
    lines.append("]")
    return "\n".join(lines)


def main():
    (key, design) = search()
    print("# offsets %s, invert %d, seed %d, D(6) = %d" % (key[1], key[2], key[3], key[0]))
    print(literal("BASE_SHIFT", design.shift))
    print(literal("BASE_COEF", design.coef))
    print(literal("COLUMN_ORDER", design.order))
    flips = ", ".join("%d" % value for value in design.half_flip)
    print("HALF_FLIP = [\n    %s,\n    %s,\n]" % (flips[:52], flips[54:]))


if __name__ == "__main__":
    main()
