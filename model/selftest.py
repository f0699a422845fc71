# ----------------------------------------------------------------------------
# selftest.py : model self-checks, exits non-zero on any failure
# ----------------------------------------------------------------------------

import collections
import copy
import os
import random
import sys
import traceback

from model import channel
from model import code_design
from model import decoder
from model import encoder
from model import gen_cases
from model import gen_tables
from model import gf8
from model import timing
from model.code_design import COLUMNS, LAYERS

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect_raise(error_type, action, text=""):
    try:
        action()
    except error_type as error:
        if text not in str(error):
            raise AssertionError("raised %r without %r" % (str(error), text))
        return str(error)
    raise AssertionError("%s not raised" % error_type.__name__)


def shared_columns(first, second):
    return [c for c in range(COLUMNS) if code_design.missing_layer(c) not in (first, second)]


# ---------------------------------------------------------------- field and code
@check
def field_arithmetic():
    assert gf8.mul(2, 4) == 3, "alpha^3 must be alpha + 1"
    for a in range(1, 8):
        assert gf8.mul(a, gf8.inv(a)) == 1
    elements = set()
    power = 1
    for _ in range(7):
        elements.add(power)
        power = gf8.mul(power, 2)
    assert elements == set(range(1, 8)), "2 must be primitive"
    return "alpha primitive, inverses hold"


@check
def matrix_structure():
    for column in range(COLUMNS):
        assert len(code_design.column_layers(column)) == 3
    for layer in range(LAYERS):
        missing = [c for c in range(COLUMNS) if code_design.missing_layer(c) == layer]
        assert len(missing) == 9 and 32 + layer in missing
    return "weight 3 columns, nine missing per layer, column 32+k misses layer k"


@check
def matrix_properties():
    results = code_design.check_design(code_design.chosen())
    assert results["rank"] == 192 and results["parity_rank"] == 192
    assert not code_design.four_cycles(code_design.chosen())
    return "rank 192, parity part 192, no 4-cycle"


@check
def planted_four_cycle_refused():
    design = copy.deepcopy(code_design.chosen())
    first, second = 0, 1
    c1, c2 = shared_columns(first, second)[:2]
    shift = design.shift
    shift[second][c2] = (shift[first][c2] - shift[first][c1] + shift[second][c1]) % 48
    return expect_raise(code_design.DesignError, lambda: code_design.check_design(design),
                        "4-cycle")


@check
def singular_parity_refused():
    design = copy.deepcopy(code_design.chosen())
    parity = list(range(32, 36))
    # A coefficient matrix that is singular over GF(8) gives a block determinant with a
    # root at X = 1, so the parity part cannot be inverted whatever the shifts.
    entries = [(l, c) for c in parity for l in code_design.column_layers(c)]
    found = False
    for layer, column in entries:
        original = design.coef[layer][column]
        for value in range(1, 8):
            design.coef[layer][column] = value
            coefficients = [[design.coef[l][c] or 0 for c in parity] for l in range(LAYERS)]
            if gf8.rank(coefficients, 4) < 4:
                found = True
                break
        if found:
            break
        design.coef[layer][column] = original
    assert found, "no singular coefficient choice found"
    assert not code_design.four_cycles(design)
    return expect_raise(code_design.DesignError, lambda: code_design.check_design(design),
                        "parity part")


def deadlocking_design():
    design = copy.deepcopy(code_design.chosen())
    layer = 1
    previous = code_design.previous_layer(layer)
    order = design.order[layer]
    column = order[9]
    order.remove(column)
    order.insert(0, column)
    # group 0 of layer 1 then reads the word that group 11 of layer 0 has just read
    design.shift[layer][column] = (design.shift[previous][column] + 11) % 48
    return design


@check
def r3_order_refused():
    design = deadlocking_design()
    first = expect_raise(code_design.DesignError, lambda: code_design.check_order(design),
                         "does not start with")
    second = expect_raise(timing.ScheduleError, lambda: timing.simulate(design, 1),
                          "front end")
    return "%s / %s" % (first, second)


# ---------------------------------------------------------------- pipeline control
@check
def pipeline_assertions():
    design = code_design.chosen()
    summary = []
    for budget in range(1, 9):
        result = timing.simulate(design, budget)
        assert result.turnaround_max <= timing.TURNAROUND_LIMIT
        assert result.vm_checked == budget * 48 * 27
        assert result.pending_stalls == 0
        assert result.slot_cycles == 256 + result.decode_cycles + 224
        summary.append("%d" % result.decode_cycles)
    return "VM ports and turnaround hold, D(1..8) = " + " ".join(summary)


@check
def pipeline_assertions_fire():
    clash = expect_raise(timing.ScheduleError,
                         lambda: timing.check_vm_ports(timing.Result(1), {5: {1}}, {5: {1}}),
                         "read and written")
    result = timing.Result(1)
    result.write_cycle = [30 + j for j in range(27)]
    late = expect_raise(timing.ScheduleError,
                        lambda: timing.check_turnaround(result, [10], [True] * 40, 1),
                        "turnaround")
    design = code_design.chosen()
    edges = [timing.Edge(index, design) for index in range(27)]
    busy = timing.Result(1)
    busy.minimum_cycle = [None] * 27
    writes = {20: edges[0]}
    double = expect_raise(timing.ScheduleError,
                          lambda: timing.minimum_update(busy, edges[26], 13, writes, edges,
                                                        collections.defaultdict(set),
                                                        collections.defaultdict(set), [None]),
                          "two posterior writes")
    slow = expect_raise(timing.ScheduleError,
                        lambda: timing.simulate(design, 1, cycle_limit=500), "does not finish")
    return "%s / %s / %s / %s" % (clash, late, double, slow)


@check
def issue_timing_without_stall():
    design = code_design.chosen()
    result = timing.simulate(design, 1)
    for edge in range(27):
        assert result.minimum_cycle[edge] == result.issue_cycle[edge] + 7
    first_write = result.write_cycle[0] - result.minimum_cycle[26]
    assert first_write == 7
    return "M = I + 7 in the first group, first write at M + 7"


# ---------------------------------------------------------------- encoder and channel
@check
def encoder_syndrome():
    coder = encoder.Encoder()
    rng = random.Random(3)
    information = [rng.randrange(8) for _ in range(encoder.INFORMATION_SYMBOLS)]
    codeword = coder.encode(information)
    assert codeword[:encoder.INFORMATION_SYMBOLS] == information
    assert not any(coder.syndrome(codeword))
    damaged = list(codeword)
    damaged[100] ^= 1
    assert any(coder.syndrome(damaged)), "a damaged word must fail"
    return "zero syndrome, damaged word detected"


@check
def stream_packing():
    rng = random.Random(4)
    patterns = [[rng.randrange(8) for _ in range(3)] for _ in range(1728)]
    beats = channel.pack_input(patterns)
    assert len(beats) == 216 and all(beat < (1 << 72) for beat in beats)
    assert channel.unpack_input(beats) == patterns
    assert beats[0] & 0x1FF == patterns[0][0] | patterns[0][1] << 3 | patterns[0][2] << 6
    word = channel.config_word(3, decoder.RESET_TABLE)
    assert channel.parse_config_word(word) == (3, decoder.RESET_TABLE)
    assert word & 0xFF == 2 and (word >> 8) & 0x1F == 0x0F
    return "input beats and configuration word round trip"


@check
def input_converter():
    assert decoder.initial_posterior([0, 0, 0]) == [0, 15, 15, 30, 15, 30, 30, 45]
    assert decoder.initial_posterior([7, 1, 3]) == [20, 5, 25, 10, 15, 0, 20, 5]
    return "reset table examples"


@check
def noiseless_decode():
    coder = encoder.Encoder()
    rng = random.Random(5)
    codeword = coder.encode([rng.randrange(8) for _ in range(encoder.INFORMATION_SYMBOLS)])
    result = decoder.Decoder().decode(channel.posteriors(channel.clean_reads(codeword)), 6)
    assert result.converged and result.iterations == 1 and result.failing == 0
    assert result.decisions == codeword
    assert result.status_word() == 0x613
    return "converged in iteration 1, status %04x" % result.status_word()


# ---------------------------------------------------------------- tie and cases
@check
def tie_case():
    case = next(case for case in gen_cases.CASES if case.tie)
    design = code_design.chosen()
    run = gen_cases.CaseRun(case, encoder.Encoder(design), decoder.Decoder(design))
    assert run.ties.hits, "no tie at a read"
    converged = 0
    for results in run.results.values():
        for result in results.values():
            if result.converged:
                converged += 1
                assert result.failing == 0 and result.decisions == run.codeword
    assert converged
    iteration, row, j, symbol, coef, sent, posterior = run.ties.hits[0]
    return ("%s: tie at row %d edge %d coefficient %d, %d converged results all on the "
            "sent codeword" % (case.name, row, j, coef, converged))


def read_hex(path, digits):
    if not os.path.exists(path):
        raise AssertionError("missing " + path)
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != digits:
                raise AssertionError("%s: bad line %r" % (path, text))
            values.append(int(text, 16))
    return values


def case_mismatches(name, expected_files, results):
    problems = []
    for (table, budget), beats in expected_files.items():
        model_beats = results[table][budget].output_beats()
        if beats != model_beats:
            problems.append("%s table %d budget %d" % (name, table, budget))
    return problems


@check
def case_files_match():
    design = code_design.chosen()
    decoding = decoder.Decoder(design)
    tables = {0: decoder.RESET_TABLE}
    tables.update(gen_cases.ALTERNATE_TABLES)
    problems = []
    checked = 0
    for case in gen_cases.CASES:
        base = os.path.join(gen_cases.CASE_DIRECTORY, case.name)
        beats = read_hex(base + ".in.hex", 18)
        assert len(beats) == 216, "%s: %d input beats" % (case.name, len(beats))
        patterns = channel.unpack_input(beats)
        results = {t: decoding.decode_budgets(channel.posteriors(patterns, table))
                   for t, table in tables.items()}
        expected = {}
        for t in tables:
            for budget in range(1, 9):
                part = "" if t == 0 else ".t%d" % t
                values = read_hex("%s%s.b%d.out.hex" % (base, part, budget), 16)
                assert len(values) == 73
                assert values[72] >> 48 == 0 and (values[72] >> 32) & 0xFF == 0
                expected[(t, budget)] = values
        problems += case_mismatches(case.name, expected, results)
        checked += len(expected)
        if case is gen_cases.CASES[0]:
            corrupted = dict(expected)
            corrupted[(0, 1)] = list(expected[(0, 1)])
            corrupted[(0, 1)][0] ^= 1
            assert case_mismatches(case.name, corrupted, results), "corruption not detected"
    assert not problems, "mismatch in " + ", ".join(problems[:5])
    return "%d output files match the model, a corrupted beat is detected" % checked


@check
def generated_files_current():
    design = code_design.chosen()
    checks = code_design.check_design(design)
    results = gen_tables.budget_results(design)
    checks["turnaround"] = max(result.turnaround_max for result in results.values())
    wanted = {
        gen_tables.PACKAGE_PATH: gen_tables.package_text(design, results),
        gen_tables.DOCUMENT_PATH: gen_tables.document_text(design, results, checks),
    }
    for path, text in wanted.items():
        with open(path) as handle:
            current = handle.read()
        assert current == text, "%s is stale, run python3 -m model.gen_tables" % path
        assert current != text + " ", "comparison must see a change"
    return "package and code tables match the model"


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            detail = function()
            print("PASS %-28s %s" % (function.__name__, detail or ""))
            passed += 1
        except Exception as error:
            print("FAIL %-28s %s: %s" % (function.__name__, type(error).__name__, error))
            traceback.print_exc(limit=2, file=sys.stdout)
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
