#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : standard-cell power by group, unit and register
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

TOLERANCE_MW = 0.1
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "rd_out"}
INPUT_PINS = re.compile(r"^([ABC]\d?|D|E|CLK|SE|SI|ENA|RESETN|SETN|addr_in|wd_in|ce_in|we_in|clk)$")
FANOUT_BANDS = ((1, 4), (5, 16), (17, 64), (65, 256), (257, 10 ** 9))


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


# ============================================================== inputs
def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            power[fields[0]] = (fields[1], values[3])
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse {line!r}")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in activity:
        fail(f"{path}: no activity on the clk port")
    return activity


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for part in text.split(","):
        part = part.strip()
        if part:
            names.append(part.lstrip("\\").strip())
    return names


# Flat netlist as {instance: (cell, {pin: [nets]})}
def read_netlist(path):
    text = open(path).read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path}: expected one flat module")
    body = text.split(");", 1)[1]
    instance = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement == "endmodule":
            break
        match = instance.match(statement)
        if not match:
            fail(f"{path}: cannot parse {statement[:120]!r}")
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            if pin not in OUTPUT_PINS and not INPUT_PINS.match(pin):
                fail(f"{path}: pin {pin} of {match.group(1)} has no known direction")
            pins[pin] = net_list(nets)
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


# ============================================================== names
def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_macro(cell):
    return cell.startswith("fakeram")


def hierarchical(name):
    return not name.startswith("_") and "." in name


# A unit is the first two scopes of a name, or three under the folded lanes.
def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")[:-1]
    depth = 3 if parts[1:2] == ["lanes[*]"] else 2
    return ".".join(parts[:depth])


def register_group(name):
    name = re.sub(r"_reg$", "", re.sub(r"(\[\d+\])+_reg$", "_reg", name))
    return re.sub(r"lanes\[\d+\]", "lanes[*]", name)


BUFFER_KINDS = {"place": "placement buffers", "hold": "hold buffers", "wire": "wire buffers",
                "load_slew": "load buffers", "max_length": "length buffers", "rebuffer": "timing buffers",
                "clone": "timing buffers", "input": "port buffers", "output": "port buffers"}


def kind_of(name):
    match = re.match(r"(sram_clkbuf|clkbuf|clkpad|delaybuf)_|(place|hold|wire|load_slew|max_length|input|output"
                     r"|rebuffer|clone)\d", name)
    return (match.group(1) or match.group(2)) if match else None


# ============================================================== connectivity
def connect(instances):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return driver, loads


def output_nets(instances, name):
    return [net for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS for net in nets]


def input_nets(instances, name):
    return [net for pin, nets in instances[name][1].items() if pin not in OUTPUT_PINS for net in nets]


# Every cell that the clock passes, from the port down to the register and SRAM clock pins.
def clock_network(instances, loads, gates):
    branch = {}
    sinks = {}
    queue = [("clk", "root")]
    while queue:
        net, above = queue.pop()
        for name, pin in loads.get(net, ()):
            cell = instances[name][0]
            if is_flop(cell) or is_macro(cell) or (cell.startswith("ICG") and pin != "CLK"):
                if pin in ("CLK", "clk"):
                    sinks[name] = above
                continue
            if name in branch:
                continue
            below = re.sub(r"lanes\[\d+\]", "lanes[*]", name) if name in gates else above
            branch[name] = below
            for out in output_nets(instances, name):
                queue.append((out, below))
    return branch, sinks


# Units of anonymous cells from named nets first, then from named neighbours. Clock, scan
# and buffer nets say nothing of the logic, so they are left out.
def assign_units(instances, driver, loads, clock_sinks):
    unit = {}
    for name in instances:
        if hierarchical(name):
            unit[name] = unit_of(name)
    scopes = {name.split(".")[0] for name in unit}
    for name in instances:
        if name in unit:
            continue
        for net in output_nets(instances, name) + input_nets(instances, name):
            if hierarchical(net) and net.split(".")[0] in scopes:
                unit[name] = unit_of(net)
                break
    pending = [name for name in instances if name not in unit]
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter()
            for net in output_nets(instances, name):
                for load, _ in loads.get(net, ()):
                    if load in unit and kind_of(load) is None:
                        votes[unit[load]] += 1
            for pin, nets in instances[name][1].items():
                if pin in OUTPUT_PINS or pin in ("CLK", "SE", "SI"):
                    continue
                net = nets[0]
                if net in driver and driver[net][0] in unit and kind_of(driver[net][0]) is None:
                    votes[unit[driver[net][0]]] += 1
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        pending = [name for name in pending if name not in unit]
    for name in pending:
        gate = clock_sinks.get(name, "root")
        unit[name] = unit_of(gate) if gate != "root" else "unassigned"
    return unit


# Buffer trees of one kind by the net they repair, and the loads at their far ends.
def buffer_trees(instances, driver, loads, kind):
    trees = collections.defaultdict(list)
    for name in instances:
        if kind_of(name) != kind:
            continue
        net = input_nets(instances, name)[0]
        while net in driver and kind_of(driver[net][0]) == kind:
            net = input_nets(instances, driver[net][0])[0]
        trees[net].append(name)
    fanouts = {}
    for net, buffers in trees.items():
        fanouts[net] = sum(1 for end in [net] + [out for buffer in buffers for out in output_nets(instances, buffer)]
                           for load, _ in loads.get(end, ()) if kind_of(load) != kind)
    return trees, fanouts


# ============================================================== report
def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))))
    print(line)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) if i == 0 else str(row[i]).rjust(widths[i])
                        for i in range(len(header))))
    print(line)


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="sign-off output folder of the block")
    parser.add_argument("netlist", help="final netlist (6_final.v)")
    parser.add_argument("--registers", type=int, default=40, help="register groups to list, 0 for all")
    parser.add_argument("--sram-limit-mw", type=float, default=3.0)
    args = parser.parse_args()

    power = read_power(os.path.join(args.signoff_dir, "power/instances.tsv"))
    activity = read_activity(os.path.join(args.signoff_dir, "activity/activity.tcl"))
    figures = json.load(open(os.path.join(args.signoff_dir, "report.json")))["figures"]
    instances = read_netlist(args.netlist)
    driver, loads = connect(instances)
    gates = {name for name, (cell, _) in instances.items() if cell.startswith("ICG")}
    if not gates:
        fail("no clock gates in the netlist")
    branch, clock_sinks = clock_network(instances, loads, gates)
    unit = assign_units(instances, driver, loads, clock_sinks)
    clock_rate = activity["clk"]
    absent = sorted(gate for gate in gates if gate not in branch)
    if absent:
        fail(f"clock gates not on the clock network: {', '.join(absent)}")

    missing = [name for name, (cell, _) in power.items()
               if name not in instances and not cell.startswith(("FILLER", "TAPCELL"))]
    if missing:
        fail(f"{len(missing)} powered instances are not in the netlist, first {missing[0]}")
    unpowered = [name for name in instances if name not in power]
    if unpowered:
        fail(f"{len(unpowered)} netlist instances have no power row, first {unpowered[0]}")

    # ====================================================== groups
    groups = collections.defaultdict(lambda: [0, 0.0])
    totals = collections.Counter()
    macros = 0
    for name, (cell, total) in power.items():
        if is_macro(cell):
            totals["macro"] += total
            macros += 1
            continue
        kind = kind_of(name)
        if name in branch:
            totals["clock"] += total
            key = ("clock", "clock network, " + ("trunk and ungated" if branch[name] == "root" else branch[name]))
        elif is_flop(cell):
            totals["sequential"] += total
            key = ("sequential", "flops, " + unit[name])
        elif cell.startswith(("FILLER", "TAPCELL")):
            totals["combinational"] += total
            key = ("combinational", "fill and taps")
        elif kind in BUFFER_KINDS:
            totals["combinational"] += total
            key = ("combinational", BUFFER_KINDS[kind])
        elif cell.startswith("TIE"):
            totals["combinational"] += total
            key = ("combinational", "tie cells")
        else:
            totals["combinational"] += total
            key = ("combinational", "logic, " + unit[name])
        groups[key][0] += 1
        groups[key][1] += total

    rows = []
    for category in ("clock", "sequential", "combinational"):
        for (kind, label), (count, total) in sorted(groups.items(), key=lambda item: -item[1][1]):
            if kind == category:
                rows.append([label, f"{count:,}", mw(total)])
        rows.append([f"sum, {category}", f"{sum(groups[key][0] for key in groups if key[0] == category):,}",
                     mw(totals[category])])
    cells = sum(totals[category] for category in ("clock", "sequential", "combinational"))
    rows.append(["sum, standard cells", "", mw(cells)])
    table("Standard-cell power by group (mW)", ["Group", "Cells", "Power"], rows)

    # ====================================================== clock branches
    counts = collections.defaultdict(collections.Counter)
    branch_power = collections.Counter()
    pad_power = collections.Counter()
    flop_power = collections.Counter()
    for name, above in branch.items():
        label = re.sub(r"lanes\[\d+\]", "lanes[*]", name) if name in gates else above
        kind = kind_of(name) or "other"
        counts[label]["pads" if kind == "clkpad" else "gates" if name in gates else "buffers"] += 1
        branch_power[label] += power[name][1]
        if kind == "clkpad":
            pad_power[label] += power[name][1]
    for name, above in clock_sinks.items():
        counts[above]["SRAMs" if is_macro(instances[name][0]) else "flops"] += 1
        if is_flop(instances[name][0]):
            flop_power[above] += power[name][1]
    rows = []
    for label in sorted(counts, key=lambda label: -branch_power[label]):
        rows.append(["trunk and ungated" if label == "root" else label, counts[label]["buffers"],
                     counts[label]["pads"], counts[label]["flops"], counts[label]["SRAMs"],
                     mw(branch_power[label]), mw(pad_power[label]), mw(flop_power[label])])
    rows.append(["sum", sum(counts[label]["buffers"] for label in counts),
                 sum(counts[label]["pads"] for label in counts), sum(counts[label]["flops"] for label in counts),
                 sum(counts[label]["SRAMs"] for label in counts), mw(sum(branch_power.values())),
                 mw(sum(pad_power.values())), mw(sum(flop_power.values()))])
    table("Clock network by branch (mW, each gate in its own branch)",
          ["Branch", "Buffers", "Pads", "Flops", "SRAMs", "Clock", "Of it pads", "Flops"], rows)

    # ====================================================== placement buffers
    trees, fanouts = buffer_trees(instances, driver, loads, "place")

    def band_of(fanout):
        low, high = next(band for band in FANOUT_BANDS if band[0] <= fanout <= band[1])
        return f"{low}-{high}" if high < 10 ** 9 else f"{low} and over"

    # Hold and electrical buffers put in later sit between some drivers and their trees.
    def driver_of(net):
        while net in driver and kind_of(driver[net][0]) in ("hold", "wire", "load_slew", "max_length",
                                                            "rebuffer", "clone"):
            net = input_nets(instances, driver[net][0])[0]
        if net not in driver:
            return "port", "port"
        source = driver[net][0]
        cell = instances[source][0]
        role = "flop" if is_flop(cell) else "SRAM" if is_macro(cell) else "logic"
        return f"{unit[source]}, {role}", re.sub(r"_ASAP7_75t_", " ", cell)

    by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    by_band = collections.defaultdict(lambda: [0, 0, 0.0])
    for net, buffers in trees.items():
        total = sum(power[buffer][1] for buffer in buffers)
        for entry in (by_unit[driver_of(net)[0]], by_band[band_of(fanouts[net])]):
            entry[0] += 1
            entry[1] += len(buffers)
            entry[2] += total
    rows = [[label, f"{nets:,}", f"{count:,}", mw(total)]
            for label, (nets, count, total) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    table("Placement buffers by the unit of the driver (mW)", ["Driver", "Nets", "Buffers", "Power"], rows)
    rows = [[band_of(low), f"{by_band[band_of(low)][0]:,}", f"{by_band[band_of(low)][1]:,}",
             mw(by_band[band_of(low)][2])] for low, _ in FANOUT_BANDS if band_of(low) in by_band]
    table("Placement buffers by the fanout of the net they repair (mW)", ["Fanout", "Nets", "Buffers", "Power"], rows)
    rows = []
    for net in sorted(trees, key=lambda net: -len(trees[net]))[:15]:
        rows.append([net, driver_of(net)[1], fanouts[net], len(trees[net]),
                     mw(sum(power[buffer][1] for buffer in trees[net]))])
    table("Nets with the most placement buffers (mW)", ["Net", "Driver", "Fanout", "Buffers", "Power"], rows)

    # ====================================================== registers
    registers = collections.defaultdict(list)
    for name, (cell, total) in power.items():
        if is_flop(cell):
            registers[register_group(name) if hierarchical(name) else "anonymous, " + unit[name]].append(name)
    rows = []
    for group, names in registers.items():
        clock_share = []
        load_share = []
        for name in names:
            pins = instances[name][1]
            if f"{name}.CLK" not in activity:
                fail(f"no activity on {name}.CLK")
            clock_share.append(activity[f"{name}.CLK"] / clock_rate)
            output = "QN" if "QN" in pins else "Q"
            if f"{name}.{output}" not in activity:
                fail(f"no activity on {name}.{output}")
            load_share.append(activity[f"{name}.{output}"] / (clock_rate / 2))
        rows.append([group, len(names), sum(power[name][1] for name in names),
                     sum(clock_share) / len(names), sum(load_share) / len(names), max(load_share)])
    rows.sort(key=lambda row: -row[2])
    shown = rows if args.registers == 0 else rows[:args.registers]
    table(f"Register groups by power, {len(shown)} of {len(rows)} (mW, share of cycles)",
          ["Register group", "Flops", "Power", "Clock on", "Q mean", "Q max"],
          [[row[0], f"{row[1]:,}", mw(row[2]), f"{row[3]:.3f}", f"{row[4]:.3f}", f"{row[5]:.3f}"] for row in shown])

    # ====================================================== totals against sign-off
    expected = {"clock": figures["clock_power_mw"], "sequential": figures["sequential_power_mw"],
                "combinational": figures["combinational_power_mw"], "macro": figures["macro_power_mw"]}
    found = dict(totals)
    found["macro"] = totals["macro"] + args.sram_limit_mw * macros
    found["total"] = cells + found["macro"]
    expected["total"] = figures["power_mw"]
    rows = []
    wrong = []
    for key in ("clock", "sequential", "combinational", "macro", "total"):
        difference = found.get(key, 0.0) - expected[key]
        rows.append([key, mw(found.get(key, 0.0)), mw(expected[key]), f"{difference:+.3f}"])
        if abs(difference) > TOLERANCE_MW:
            wrong.append(key)
    table(f"Sums against sign-off (mW, {macros} SRAMs at +{args.sram_limit_mw} mW each)",
          ["Sum", "Here", "Sign-off", "Difference"], rows)
    if wrong:
        fail("sums differ from sign-off by more than %.1f mW: %s" % (TOLERANCE_MW, ", ".join(wrong)))


if __name__ == "__main__":
    try:
        main()
    except (BreakdownError, OSError, KeyError, ValueError) as error:
        print(f"Error: {error}", file=sys.stderr)
        sys.exit(1)
