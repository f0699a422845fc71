# ----------------------------------------------------------------------------
# views_slew.py : clk and input slew axes for the macro's Liberty models
# ----------------------------------------------------------------------------

import re
import sys

late_file, early_file, slew_file, late_output, early_output = sys.argv[1:6]
MARK = "/* Tables over clk and input slew from eco/views_slew.tcl */"

number = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")


def numbers(text):
    return [float(value) for value in number.findall(text)]


def row(values):
    return ",".join(f"{value:.5f}" for value in values)


# ============================================================== measured slews
clock_slews = data_slews = output_load = None
checks = {}
arrivals = {}
for line in open(slew_file):
    fields = line.split()
    if fields[0] == "output_load" and len(fields) == 2:
        output_load = float(fields[1])
    elif fields[0] == "clock_slews":
        clock_slews = [float(value) for value in fields[1:]]
    elif fields[0] == "data_slews":
        data_slews = [float(value) for value in fields[1:]]
    elif fields[0] == "input" and len(fields) == 4 + len(clock_slews) * len(data_slews):
        values = [float(value) for value in fields[4:]]
        grid = [values[i * len(data_slews):(i + 1) * len(data_slews)] for i in range(len(clock_slews))]
        checks[tuple(fields[1:4])] = grid
    elif fields[0] == "output" and len(fields) == 4 + len(clock_slews):
        arrivals[tuple(fields[:4])] = [float(value) for value in fields[4:]]
    elif fields[0] == "insertion" and len(fields) == 3 + len(clock_slews):
        arrivals[tuple(fields[:3])] = [float(value) for value in fields[3:]]
    else:
        sys.exit(f"{slew_file}: unparsed line: {line.strip()[:80]}")
if not clock_slews or not data_slews or clock_slews[0] != 0 or data_slews[0] != 0:
    sys.exit(f"{slew_file}: the slew axes must start at 0")
if output_load is None:
    sys.exit(f"{slew_file}: no output_load line")


def arrival_shift(key):
    if key not in arrivals:
        sys.exit(f"{slew_file}: no {' '.join(key)}")
    values = arrivals[key]
    return [value - values[0] for value in values]


# Slack lost against zero slews is constraint gained, for setup and hold alike.
def check_shift(port, check, edge):
    key = (port, check, edge)
    if key not in checks:
        sys.exit(f"{slew_file}: the model has a {check} {edge} check at {port}, the block none")
    grid = checks[key]
    return [[grid[0][0] - value for value in line] for line in grid]


# ============================================================== tables
def templates(loads):
    return f"""  lu_table_template(clock_slew) {{
    variable_1 : input_net_transition;
    index_1("{row(clock_slews)}");
  }}
  lu_table_template(clock_slew_load) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("{row(clock_slews)}");
    index_2("{loads}");
  }}
  lu_table_template(clock_data_slew) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("{row(clock_slews)}");
    index_2("{row(data_slews)}");
  }}
"""

pin_group = re.compile(r'(    pin\("([^"]+)"\) \{)(.*?)(\n    \})', re.S)
arc_group = re.compile(r"(\n      timing\(\) \{)(.*?)(\n      \})", re.S)
load_table = re.compile(r'cell_(rise|fall)\(template_\d+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}')
scalar_delay = re.compile(r'cell_(rise|fall)\(scalar\) \{\s*values\("([^"]*)"\);\s*\}')
scalar_check = re.compile(r'(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]*)"\);\s*\}')
indent = "\n          "


def at_load(index, values, load):
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    sys.exit(f"{late_file}: {load} fF lies outside the load axis")


# The tables were set to the block's arrival at the port's own load, but a
# timer looks them up at that load plus the pin's capacitance, which the
# extracted wires already hold. Each table is moved back by the difference.
def clock_out(side, capacitance, match):
    edge, index, values = match.group(1), numbers(match.group(2)), numbers(match.group(3))
    if len(index) != len(values):
        sys.exit(f"{late_file}: a clock-to-output table with {len(index)} loads and {len(values)} values")
    pin_load = at_load(index, values, output_load) - at_load(index, values, output_load + capacitance)
    rows = [row(value + shift + pin_load for value in values) for shift in arrival_shift(side)]
    return (f'cell_{edge}(clock_slew_load) {{{indent}index_1("{row(clock_slews)}");{indent}index_2("{row(index)}");'
            f'{indent}values("' + f'", \\{indent}       "'.join(rows) + '");\n        }')


def convert(text, side):
    counts = {"clock-to-output": 0, "constraint": 0, "insertion": 0}

    def arc(port, match):
        body = match.group(2)
        timing_type = re.search(r"timing_type : (\w+);", body).group(1)
        related = re.search(r'related_pin : "(\w+)";', body)
        if timing_type == "rising_edge" and related and related.group(1) == "clk":
            body, count = load_table.subn(
                lambda table: clock_out(("output", port, "max" if side == "late" else "min", table.group(1)),
                                        capacitance, table), body)
            if count != 2:
                sys.exit(f"{late_file}: {port} has {count} clock-to-output tables, expected 2")
            counts["clock-to-output"] += count
        elif timing_type in ("setup_rising", "hold_rising") and related and related.group(1) == "clk":
            check = timing_type.split("_")[0]

            def constraint(table):
                edge, value = table.group(1), numbers(table.group(2))
                if len(value) != 1:
                    sys.exit(f"{late_file}: {port} {check} {edge} is not one value")
                rows = [row(value[0] + shift for shift in line) for line in check_shift(port, check, edge)]
                counts["constraint"] += 1
                return (f'{edge}_constraint(clock_data_slew) {{{indent}index_1("{row(clock_slews)}");'
                        f'{indent}index_2("{row(data_slews)}");'
                        f'{indent}values("' + f'", \\{indent}       "'.join(rows) + '");\n        }')

            body = scalar_check.sub(constraint, body)
        elif timing_type in ("min_clock_tree_path", "max_clock_tree_path") and port == "clk":
            bound = timing_type.split("_")[0]

            def insertion(table):
                edge, value = table.group(1), numbers(table.group(2))
                shifts = arrival_shift(("insertion", bound, edge))
                counts["insertion"] += 1
                return (f'cell_{edge}(clock_slew) {{{indent}index_1("{row(clock_slews)}");'
                        f'{indent}values("{row(value[0] + shift for shift in shifts)}");\n        }}')

            body, count = scalar_delay.subn(insertion, body)
            if count != 2:
                sys.exit(f"{late_file}: {timing_type} has {count} tables, expected 2")
        return match.group(1) + body + match.group(3)

    def pin(match):
        nonlocal capacitance
        port = match.group(2)
        found = re.search(r"\n      capacitance : ([0-9.]+);", match.group(3))
        if not found:
            sys.exit(f"{late_file}: no capacitance at pin {port}")
        capacitance = float(found.group(1))
        return match.group(1) + arc_group.sub(lambda timing: arc(port, timing), match.group(3)) + match.group(4)

    capacitance = None

    if MARK in text:
        sys.exit(f"{late_file}: slew tables are already in")
    text = pin_group.sub(pin, text)
    loads = re.search(r'lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);', text)
    if not loads:
        sys.exit(f"{late_file}: no load template")
    first = text.index("  lu_table_template(")
    text = text[:first] + templates(row(numbers(loads.group(1)))) + text[first:]
    lines = text.split("\n", 2)
    if not lines[1].startswith("/* Mode "):
        sys.exit(f"{late_file}: no mode line at the top")
    return lines[0] + "\n" + lines[1] + "\n" + MARK + "\n" + lines[2], counts


# ============================================================== late and early
# The late model takes the latest clock-to-output arrival and the early
# model the earliest. Both carry the same checks and insertion.
results = {}
for side, path in (("late", late_file), ("early", early_file)):
    text, counts = convert(open(path).read(), side)
    if min(counts.values()) == 0:
        sys.exit(f"{path}: nothing converted: {counts}")
    results[path] = (text, counts)
if results[late_file][1] != results[early_file][1]:
    sys.exit(f"{late_file} and {early_file} differ in their arcs")
for path, output in ((late_file, late_output), (early_file, early_output)):
    with open(output, "w") as output_file:
        output_file.write(results[path][0])
counts = results[late_file][1]
print(f"{late_output}, {early_output}: {counts['clock-to-output']} clock-to-output tables, "
      f"{counts['constraint']} constraints and {counts['insertion']} insertion tables over clk slew")
