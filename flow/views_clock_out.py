# ----------------------------------------------------------------------------
# views_clock_out.py : clock-to-output tables set to the block's arrivals
# ----------------------------------------------------------------------------

import re
import sys

model_file, arrival_file, load_text, early_file = sys.argv[1:5]
load_ff = float(load_text)

arrivals = {}
for line in open(arrival_file):
    port, late_rise, late_fall, early_rise, early_fall = line.split()
    arrivals[port] = {"late": {"rise": float(late_rise), "fall": float(late_fall)},
                      "early": {"rise": float(early_rise), "fall": float(early_fall)}}

text = open(model_file).read()
if 'time_unit                      : "1ps";' not in text or 'capacitive_load_unit (1,fF);' not in text:
    sys.exit(f"{model_file}: units are not ps and fF")

number = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")
pin_group = re.compile(r'(pin\("([^"]+)"\) \{)(.*?)(\n    \})', re.S)
clocked_arc = re.compile(r"(timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : rising_edge;)(.*?)(\n      \})", re.S)
delay_table = re.compile(r"(cell_(rise|fall)\(template_\d+\) \{\s*index_1\(\")([^\"]*)(\"\);\s*values\(\")([^\"]*)(\"\))")


def at_load(index, values):
    points = list(zip(index, values))
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= load_ff <= x1:
            return y0 + (y1 - y0) * (load_ff - x0) / (x1 - x0)
    sys.exit(f"{model_file}: {load_ff} fF lies outside the load axis")


def set_table(port, side, match):
    index = [float(value) for value in number.findall(match.group(3))]
    values = [float(value) for value in number.findall(match.group(5))]
    shift = arrivals[port][side][match.group(2)] - at_load(index, values)
    moved = ",".join(f"{value + shift:.5f}" for value in values)
    return match.group(1) + match.group(3) + match.group(4) + moved + match.group(6)


def set_arc(port, side, match):
    body, count = delay_table.subn(lambda table: set_table(port, side, table), match.group(2))
    if count != 2:
        sys.exit(f"{model_file}: {port} has {count} clock-to-output tables, expected 2")
    done.add(port)
    return match.group(1) + body + match.group(3)


def set_pin(side, match):
    port = match.group(2)
    if port not in arrivals:
        return match.group(0)
    body = clocked_arc.sub(lambda arc: set_arc(port, side, arc), match.group(3))
    return match.group(1) + body + match.group(4)


# ============================================================== late and early
# The tool's table is kept for its slope over the load, and moved so that
# it gives the block's own latest (late model) or earliest (early model)
# arrival at the sign-off load.
models = {}
for side in ("late", "early"):
    done = set()
    models[side] = pin_group.sub(lambda match: set_pin(side, match), text)
    missing = sorted(port for port in arrivals if port not in done)
    if missing:
        sys.exit(f"{model_file}: no clock-to-output arc for {' '.join(missing)}")

name = re.search(r"^library \((\w+)\) \{", text, re.M).group(1)
early = models["early"].replace(f"library ({name}) {{", f"library ({name}_early) {{", 1)
early = early.replace("latest clock-to-output */", "earliest clock-to-output */", 1)
with open(model_file, "w") as output_file:
    output_file.write(models["late"])
with open(early_file, "w") as output_file:
    output_file.write(early)
print(f"{model_file}, {early_file}: {len(done)} outputs set to the block's arrivals at {load_ff} fF")
