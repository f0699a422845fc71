# ----------------------------------------------------------------------------
# views_sdc_compare.py : hand-off SDC port slack against the flow session
# ----------------------------------------------------------------------------

import os
import re
import sys

flow_file, sta_file, sdc_file, summary_file = sys.argv[1:5]
tolerance_ps = 0.01
problems = []

ROW = re.compile(r"^(?:#.*"
                 r"|(?P<key>mode|corner|sdc|parasitics|reference|liberty)\s+(?P<value>\S+)"
                 r"|port\s+(?P<port>\S+)\s+(?P<kind>input|output|clock|constant)"
                 r"\s+(?P<setup>none|-?[0-9]+\.[0-9]{4})\s+(?P<hold>none|-?[0-9]+\.[0-9]{4})"
                 r"|(?P<end>end))$")


def read_table(path):
    table = {"liberty": [], "ports": {}, "end": False}
    if not os.path.isfile(path):
        problems.append(f"{path}: no table")
        return table
    for number, line in enumerate(open(path).read().splitlines(), 1):
        match = ROW.match(line)
        if match is None or table["end"]:
            problems.append(f"{path}:{number}: unparsed line: {line}")
        elif match["key"] == "liberty":
            table["liberty"].append(match["value"])
        elif match["key"]:
            table[match["key"]] = match["value"]
        elif match["port"]:
            if match["port"] in table["ports"]:
                problems.append(f"{path}:{number}: port {match['port']} twice")
            table["ports"][match["port"]] = (match["kind"], match["setup"], match["hold"])
        elif match["end"]:
            table["end"] = True
    if not table["end"]:
        problems.append(f"{path}: no end line, the session stopped early")
    if not table["ports"]:
        problems.append(f"{path}: no port")
    return table


flow = read_table(flow_file)
handoff = read_table(sta_file)

# ============================================================== session
for key in ("mode", "corner", "parasitics", "liberty"):
    if flow.get(key) != handoff.get(key):
        problems.append(f"{key} differs: {flow.get(key)} in the flow session, {handoff.get(key)} in sta")
if handoff.get("sdc") != sdc_file:
    problems.append(f"sta read {handoff.get('sdc')}, not {sdc_file}")

# ============================================================== SDC text
if not os.path.isfile(sdc_file):
    problems.append(f"{sdc_file}: no hand-off SDC")
    text = ""
else:
    text = open(sdc_file).read()
for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival::"):
    if word in text:
        problems.append(f"{sdc_file}: still uses {word}")
references = re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)
if references != [flow.get("reference")]:
    problems.append(f"{sdc_file}: reference pins {references}, the flow session chose {flow.get('reference')}")
if not re.search(r"^set_propagated_clock \[get_clocks \S+\]$", text, re.M):
    problems.append(f"{sdc_file}: no set_propagated_clock")

# ============================================================== port slack
largest = (0.0, "")
worst = {"setup": None, "hold": None}
for port in sorted(set(flow["ports"]) | set(handoff["ports"])):
    if port not in handoff["ports"]:
        problems.append(f"port {port}: missing in sta")
        continue
    if port not in flow["ports"]:
        problems.append(f"port {port}: missing in the flow session")
        continue
    flow_row, handoff_row = flow["ports"][port], handoff["ports"][port]
    if flow_row[0] != handoff_row[0]:
        problems.append(f"port {port}: {flow_row[0]} in the flow session, {handoff_row[0]} in sta")
    for side, flow_value, handoff_value in zip(("setup", "hold"), flow_row[1:], handoff_row[1:]):
        if "none" in (flow_value, handoff_value):
            if flow_value != handoff_value:
                problems.append(f"port {port}: {side} slack {flow_value} in the flow session, {handoff_value} in sta")
            continue
        difference = abs(float(handoff_value) - float(flow_value))
        if difference > largest[0]:
            largest = (difference, port)
        if difference > tolerance_ps:
            problems.append(f"port {port}: {side} slack {flow_value} ps in the flow session, {handoff_value} ps in sta")
        if handoff_row[0] in ("input", "output") and (worst[side] is None or float(handoff_value) < worst[side][0]):
            worst[side] = (float(handoff_value), port)

# ============================================================== summary
if os.path.exists(summary_file):
    os.remove(summary_file)
if problems:
    for problem in problems:
        print(f"FAIL: {problem}")
    sys.exit(1)

label = f"{handoff['mode']:<8} {handoff['corner']:<4}"
lines = [f"{label} {'reference pin':<28} {flow['reference']}",
         f"{label} {'parasitics':<28} {handoff['parasitics']}",
         f"{label} {'ports compared':<28} {len(handoff['ports']):8d}",
         f"{label} {'largest slack difference':<28} {largest[0]:8.4f} ps  {largest[1]}".rstrip()]
for side in ("setup", "hold"):
    if worst[side] is None:
        lines.append(f"{label} {'worst port ' + side + ' slack':<28} {'none':>8}")
    else:
        lines.append(f"{label} {'worst port ' + side + ' slack':<28} {worst[side][0]:8.1f} ps  {worst[side][1]}")
with open(summary_file, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
