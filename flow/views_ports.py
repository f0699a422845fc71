# ----------------------------------------------------------------------------
# views_ports.py : port timing by group from the macro's Liberty models
# ----------------------------------------------------------------------------

import re
import sys

load_ff = 10.0
summary_file = sys.argv[1]
models = sys.argv[2:]


def at_load(index, values):
    points = list(zip(index, values))
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= load_ff <= x1:
            return y0 + (y1 - y0) * (load_ff - x0) / (x1 - x0)
    return values[0] if load_ff < index[0] else values[-1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?", text)]


# ============================================================== models
rows = []
for model in models:
    name = re.search(r"alcester_ldpc_([a-z]+)_(SS|TT|FF)(_early)?\.lib$", model)
    if name is None:
        sys.exit(f"{model}: not a model name")
    mode, corner, early = name.groups()
    model_kind = "early" if early else "late"
    text = open(model).read()
    groups = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        group = re.sub(r"\[[0-9]+\]$", "", pin)
        entry = groups.setdefault(group, {"count": 0})
        entry["count"] += 1
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            if kind in ("setup_rising", "hold_rising"):
                value = max(numbers(" ".join(re.findall(r'values\("([^"]*)"\)', arc))))
                entry[kind] = max(entry.get(kind, value), value)
            elif kind == "rising_edge":
                tables = re.findall(r'cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', arc)
                for index, values in tables:
                    value = at_load(numbers(index), numbers(values))
                    low, high = entry.get(kind, (value, value))
                    entry[kind] = (min(low, value), max(high, value))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                entry[kind] = numbers(re.search(r'cell_rise\(scalar\) \{\s*values\("([^"]*)"\)', arc).group(1))[0]
    for group, entry in sorted(groups.items()):
        rows.append((mode, corner, model_kind, group, entry))

# ============================================================== summary
with open(summary_file, "w") as summary:
    summary.write(f"{'mode':<8} {'corner':<6} {'model':<6} {'port':<16} {'pins':>4} {'setup ps':>9} {'hold ps':>9} "
                  f"{'clk-to-out ps at 10 fF':>23}\n")
    for mode, corner, kind, group, entry in sorted(rows, key=lambda row: row[:4]):
        if kind == "early" and "rising_edge" not in entry:
            continue
        setup = f"{entry['setup_rising']:9.1f}" if "setup_rising" in entry else f"{'':>9}"
        hold = f"{entry['hold_rising']:9.1f}" if "hold_rising" in entry else f"{'':>9}"
        if "rising_edge" in entry:
            output = f"{entry['rising_edge'][0]:11.1f} to {entry['rising_edge'][1]:7.1f}"
        elif "max_clock_tree_path" in entry:
            output = f"insertion {entry['min_clock_tree_path']:.1f} to {entry['max_clock_tree_path']:.1f}"
        elif "setup_rising" in entry or "hold_rising" in entry:
            output = ""
        else:
            continue
        summary.write(f"{mode:<8} {corner:<6} {kind:<6} {group:<16} {entry['count']:4d} {setup} {hold} {output:>23}\n".rstrip() + "\n")
print(open(summary_file).read())
