# ----------------------------------------------------------------------------
# decoder.py : bit-exact layered min-max decoder
# ----------------------------------------------------------------------------

from model import code_design
from model import gf8
from model.code_design import CIRCULANT, INFORMATION_COLUMNS, LAYERS, ROWS, SYMBOLS

POSTERIOR_MAX = 63
RELIABILITY_MAX = 31
NO_EDGE = 31
DEVIATIONS = range(1, 8)
RESET_TABLE = [0x0F, 0x05, 0x05, 0x15, 0x05, 0x15, 0x15, 0x1F]
RESET_BUDGET = 6
INFORMATION_SYMBOLS = INFORMATION_COLUMNS * CIRCULANT
OUTPUT_BEATS = 72

PAIRS = {e: [(d1, d1 ^ e) for d1 in DEVIATIONS if d1 < (d1 ^ e)] for e in DEVIATIONS}


def hard_decision(values):
    smallest = min(values)
    return values.index(smallest)


# ---------------------------------------------------------------- input converter
def initial_posterior(patterns, table=RESET_TABLE):
    """patterns[i] is r0 + 2 r1 + 4 r2 of bit i."""
    posterior = []
    for value in range(8):
        total = 0
        for bit in range(3):
            entry = table[patterns[bit]]
            if (value >> bit) & 1 != (entry >> 4) & 1:
                total += entry & 0xF
        posterior.append(total)
    return posterior


# ---------------------------------------------------------------- row state
class RowState:
    __slots__ = ("min1", "min2", "index", "beta")

    def __init__(self):
        self.min1 = [RELIABILITY_MAX] * 8
        self.min2 = [RELIABILITY_MAX] * 8
        self.index = [0] * 8
        self.beta = 0

    def track(self, deviation, j):
        for d in DEVIATIONS:
            value = deviation[d]
            if value < self.min1[d]:
                self.min2[d] = self.min1[d]
                self.min1[d] = value
                self.index[d] = j
            elif value < self.min2[d]:
                self.min2[d] = value


class MessageGenerator:
    def __init__(self, state):
        self.state = state
        self.two = [RELIABILITY_MAX] * 8
        self.first = [NO_EDGE] * 8
        self.second = [NO_EDGE] * 8
        for e in DEVIATIONS:
            for d1, d2 in PAIRS[e]:
                if state.index[d1] == state.index[d2]:
                    continue
                value = max(state.min1[d1], state.min1[d2])
                if self.first[e] == NO_EDGE or value < self.two[e]:
                    self.two[e] = value
                    self.first[e] = state.index[d1]
                    self.second[e] = state.index[d2]

    def message(self, j):
        state = self.state
        result = [0] * 8
        for e in DEVIATIONS:
            single = state.min2[e] if j == state.index[e] else state.min1[e]
            double = RELIABILITY_MAX if j in (self.first[e], self.second[e]) else self.two[e]
            result[e] = min(single, double)
        return result


def centered(message, center):
    return [0 if x == center else message[x ^ center] for x in range(8)]


# ---------------------------------------------------------------- check lane
def front_end(posterior, coef, old_message, old_center, state, j):
    c_read = hard_decision(posterior)
    inverse = gf8.inv(coef)
    permuted = [posterior[gf8.mul(inverse, x)] for x in range(8)]
    if old_message is None:
        old = [0] * 8
    else:
        old = centered(old_message, old_center)
    difference = [permuted[x] - old[x] for x in range(8)]
    mu = min(difference)
    z = difference.index(mu)
    v2 = [min(POSTERIOR_MAX, value - mu) for value in difference]
    deviation = [0] + [min(RELIABILITY_MAX, v2[z ^ d]) for d in DEVIATIONS]
    state.track(deviation, j)
    return c_read, v2, z


def back_end(v2, message, center, coef):
    incoming = centered(message, center)
    total = [v2[x] + incoming[x] for x in range(8)]
    smallest = min(total)
    normalized = [min(POSTERIOR_MAX, value - smallest) for value in total]
    return [normalized[gf8.mul(coef, a)] for a in range(8)]


# ---------------------------------------------------------------- decoder
class Decoder:
    def __init__(self, design=None):
        self.design = design or code_design.chosen()
        self.rows = []
        for layer in range(LAYERS):
            for r in range(CIRCULANT):
                edges = []
                for column in self.design.order[layer]:
                    shift = self.design.shift[layer][column]
                    symbol = column * CIRCULANT + (r + shift) % CIRCULANT
                    edges.append((symbol, self.design.coef[layer][column],
                                  self.design.slot(layer, column)))
                self.rows.append(edges)
        self.check_rows = self.design.rows()

    def syndrome_failures(self, decisions):
        failing = 0
        for row in self.check_rows:
            total = 0
            for symbol, coef in row:
                total ^= gf8.mul(coef, decisions[symbol])
            failing += total != 0
        return failing

    def iterate(self, posterior, slots, states, iteration, observer=None):
        """One iteration in place; returns (syndromes zero, no decision changed)."""
        first = iteration == 0
        syndrome_clear = True
        unchanged = True
        for row_number, edges in enumerate(self.rows):
            old_state = states[row_number]
            old_generator = None if first else MessageGenerator(old_state)
            state = RowState()
            lane = []
            syndrome = 0
            for j, (symbol, coef, slot) in enumerate(edges):
                if first:
                    old_message, old_center = None, 0
                else:
                    old_message = old_generator.message(j)
                    old_center = old_state.beta ^ slots[symbol][slot]
                if observer is not None:
                    observer(iteration, row_number, j, symbol, coef, posterior[symbol])
                c_read, v2, z = front_end(posterior[symbol], coef, old_message, old_center,
                                          state, j)
                state.beta ^= z
                syndrome ^= gf8.mul(coef, c_read)
                lane.append((c_read, v2, z))
            generator = MessageGenerator(state)
            for j, (symbol, coef, slot) in enumerate(edges):
                c_read, v2, z = lane[j]
                new = back_end(v2, generator.message(j), state.beta ^ z, coef)
                posterior[symbol] = new
                slots[symbol][slot] = z
                if hard_decision(new) != c_read:
                    unchanged = False
            states[row_number] = state
            if syndrome:
                syndrome_clear = False
        return syndrome_clear, unchanged

    def decode_budgets(self, posterior_in, budgets=range(1, 9), observer=None):
        """Results for every budget from one run to the largest budget."""
        posterior = [list(values) for values in posterior_in]
        slots = [[0, 0, 0] for _ in range(SYMBOLS)]
        states = [RowState() for _ in range(ROWS)]
        snapshots = []
        converged_at = None
        for iteration in range(max(budgets)):
            syndrome_clear, unchanged = self.iterate(posterior, slots, states, iteration,
                                                     observer)
            decisions = [hard_decision(values) for values in posterior]
            converged = syndrome_clear and unchanged
            snapshots.append((decisions, converged))
            if converged:
                converged_at = iteration
                break
        results = {}
        for budget in budgets:
            performed = min(budget, len(snapshots))
            decisions, converged = snapshots[performed - 1]
            failing = self.syndrome_failures(decisions)
            results[budget] = DecodeResult(decisions, converged, performed, budget, failing)
        return results

    def decode(self, posterior_in, budget=RESET_BUDGET):
        return self.decode_budgets(posterior_in, [budget])[budget]


class DecodeResult:
    def __init__(self, decisions, converged, iterations, budget, failing):
        self.decisions = decisions
        self.converged = converged
        self.iterations = iterations
        self.budget = budget
        self.failing = failing

    def status_word(self):
        word = int(self.converged)
        word |= int(self.failing == 0) << 1
        word |= self.iterations << 4
        word |= self.budget << 8
        word |= self.failing << 16
        return word

    def output_beats(self):
        payload = 0
        for n in range(INFORMATION_SYMBOLS):
            payload |= self.decisions[n] << (3 * n)
        beats = [(payload >> (64 * q)) & ((1 << 64) - 1) for q in range(OUTPUT_BEATS)]
        return beats + [self.status_word()]
