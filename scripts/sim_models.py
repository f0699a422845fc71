# ----------------------------------------------------------------------------
# sim_models.py : gate-level models and netlist helpers for own checks
# ----------------------------------------------------------------------------

import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
STDCELL = os.path.join(PLATFORM, "verilog", "stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
KIT_RAMS = [
    os.path.join(PLATFORM, "verilog", "fakeram_256x128.v"),
    os.path.join(PLATFORM, "verilog", "fakeram_256x64.v"),
]
OWN_RAMS = [
    os.path.join(ROOT, "tb", "models", "fakeram7_64x256.sv"),
    os.path.join(ROOT, "tb", "models", "fakeram7_128x64.sv"),
]


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError("missing " + path)
    return path


def run(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s, see %s" % (command[0], timeout, log))
        except FileNotFoundError:
            raise CheckError("tool not found: " + command[0])
    if result.returncode != 0:
        raise CheckError("%s exited with %d, see %s" % (command[0], result.returncode, log))


# ============================================================== cell models
# The kit ships RVT models only. LVT and SLVT twins are the same logic under
# their own names. Flop and latch outputs get 10 ps so that a zero-delay
# clock tree cannot race the data it clocks.
def build_cell_models(work):
    library = os.path.join(work, "asap7_cells.v")
    parts = []
    for name in CELL_FILES:
        with open(need(os.path.join(STDCELL, name))) as handle:
            text = handle.read()
        if "SEQ" in name:
            text, count = re.subn(r"^(\s*)buf \((Q|QN), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
            if count == 0:
                raise CheckError("no flop outputs found in " + name)
        parts.append(text)
        bare = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        for flavour in ("L", "SL"):
            parts.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, bare))
    with open(library, "w") as handle:
        handle.write("\n".join(parts))
    return [library] + build_ram_models(work) + [need(path) for path in OWN_RAMS]


# The kit's fakeram models OR each write into the old word, and Icarus cannot
# read their specify block, so both are taken out of a copy.
def build_ram_models(work):
    models = []
    for path in KIT_RAMS:
        with open(need(path)) as handle:
            text = handle.read()
        text, writes = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        text, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        if writes != 1 or blocks != 1:
            raise CheckError("unexpected write or specify block in " + path)
        model = os.path.join(work, os.path.basename(path))
        with open(model, "w") as handle:
            handle.write(text)
        models.append(model)
    return models


# ============================================================== netlists
def write_netlist(database, work):
    netlist = os.path.join(work, os.path.splitext(os.path.basename(database))[0] + ".v")
    env = dict(os.environ, NETLIST_DB=need(database), NETLIST_OUT=netlist)
    run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
         os.path.join(ROOT, "scripts", "write_netlist.tcl")],
        os.path.join(work, "write_netlist.log"), 1800, env=env)
    return need(netlist)


def strip_physical(netlist, work):
    # Tap, fill and decap instances have no function and no model.
    stripped = os.path.join(work, "logic_" + os.path.basename(netlist))
    kept = []
    removed = 0
    with open(need(netlist)) as handle:
        statement = []
        for line in handle:
            if statement or re.match(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)\s", line):
                statement.append(line)
                if ";" in line:
                    statement = []
                    removed += 1
                continue
            kept.append(line)
    with open(stripped, "w") as handle:
        handle.writelines(kept)
    return stripped, removed


def read_netlist(path, top):
    # Instances with their pin connections, and the nets that assigns join.
    # A concatenation on a bus pin becomes a list, most significant bit first.
    with open(need(path)) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\b.*?;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise CheckError("no module %s in %s" % (top, path))
    instances = {}
    aliases = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg|tri)\b", statement):
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise CheckError("unparsed statement: " + statement[:120])
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^(){}]*?)\s*\)", cell.group(3)):
            if net.startswith("{"):
                pins[pin] = [net_name(bit) for bit in re.findall(r"\\\S+|[^\s,{}]+", net)]
            else:
                pins[pin] = net_name(net)
        instances[cell.group(2).lstrip("\\")] = (cell.group(1), pins)
    return instances, aliases


def net_name(text):
    return text.strip().lstrip("\\").strip()


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def module_ports(netlist, top):
    # Port names and directions of the top module, bus or bit by bit.
    with open(need(netlist)) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise CheckError("no module %s in %s" % (top, netlist))
    ports = {}
    for statement in match.group(1).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s+(wire\s+|reg\s+)?(\[(\d+):(\d+)\]\s*)?(.*)$",
                               statement, re.S)
        if not declaration:
            continue
        direction = declaration.group(1)
        width = None
        if declaration.group(3):
            width = (int(declaration.group(4)), int(declaration.group(5)))
        for name in declaration.group(6).split(","):
            name = name.strip()
            if not name:
                continue
            bit = re.match(r"^\\(\w+)\[(\d+)\]$", name)
            if bit:
                base, index = bit.group(1), int(bit.group(2))
                entry = ports.setdefault(base, [direction, set(), True])
                entry[1].add(index)
            elif width:
                ports[name] = [direction, set(range(min(width), max(width) + 1)), False]
            else:
                ports[name] = [direction, None, False]
    if not ports:
        raise CheckError("no ports read from module %s" % top)
    return ports


def port_declarations(ports):
    # Bench declarations and named connections, inputs as regs.
    lines = []
    connections = []
    for name in sorted(ports):
        direction, bits, escaped = ports[name]
        if direction == "inout":
            raise CheckError("inout port %s is not supported" % name)
        kind = "reg" if direction == "input" else "wire"
        if bits is None:
            lines.append("  %s %s;" % (kind, name))
            connections.append(".%s(%s)" % (name, name))
        else:
            lines.append("  %s [%d:0] %s;" % (kind, max(bits), name))
            if not escaped:
                connections.append(".%s(%s)" % (name, name))
            else:
                for index in sorted(bits):
                    connections.append(".\\%s[%d] (%s[%d])" % (name, index, name, index))
    return lines, connections


# ============================================================== Verilator models
# Verilator cannot read the kit's UDP tables, so the cells are rebuilt from
# Liberty by Yosys. Liberty describes the clock gates by a statetable, which
# Yosys leaves empty, so they get a latch model of their own.
ICG_MODEL = """
module %s (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def liberty_files(process):
    lib = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        files.append(os.path.join(lib, "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (flavour, process)))
        files.append(os.path.join(lib, "asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz" % (flavour, process)))
        for group in ("SIMPLE", "AO", "OA"):
            files.append(os.path.join(lib, "asap7sc7p5t_%s_%s_%s_nldm_211120.lib.gz" % (group, flavour, process)))
    return [need(path) for path in files]


def build_verilator_models(work):
    library = os.path.join(work, "asap7_liberty_cells.v")
    script = os.path.join(work, "liberty_cells.ys")
    gates = []
    with open(script, "w") as handle:
        for path in liberty_files("TT"):
            if path.endswith(".gz"):
                plain = os.path.join(work, os.path.basename(path)[:-3])
                subprocess.run("gzip -dc %s > %s" % (path, plain), shell=True, check=True)
                path = plain
            with open(path) as liberty:
                gates += re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", liberty.read(), re.M)
            handle.write("read_liberty -ignore_miss_func -ignore_miss_dir %s\n" % path)
        handle.write("delete ICG*\nwrite_verilog -noattr %s\n" % library)
    if not gates:
        raise CheckError("no clock gate cells found in Liberty")
    run(["yosys", "-q", "-s", script], os.path.join(work, "liberty_cells.log"), 600)
    with open(library, "a") as handle:
        for name in sorted(set(gates)):
            handle.write(ICG_MODEL % name)
    return [library] + build_ram_models(work) + [need(path) for path in OWN_RAMS]


# ============================================================== bus wrapper
# OpenROAD writes every port bit as a port of its own. The bench connects
# buses, so the netlist is renamed and wrapped in a module with bus ports.
def wrap_bus_ports(netlist, top, work):
    ports = module_ports(netlist, top)
    with open(need(netlist)) as handle:
        text = handle.read()
    text, count = re.subn(r"\bmodule\s+%s\b" % re.escape(top), "module %s_flat" % top, text)
    if count != 1:
        raise CheckError("module %s found %d times in %s" % (top, count, netlist))
    declarations = []
    connections = []
    for name in sorted(ports):
        direction, bits, escaped = ports[name]
        if bits is None:
            declarations.append("  %s %s;" % (direction, name))
            connections.append(".%s(%s)" % (name, name))
            continue
        if bits != set(range(max(bits) + 1)):
            raise CheckError("port %s has bits %s" % (name, sorted(bits)))
        declarations.append("  %s [%d:0] %s;" % (direction, max(bits), name))
        for index in sorted(bits):
            if escaped:
                connections.append(".\\%s[%d] (%s[%d])" % (name, index, name, index))
            else:
                connections.append(".%s(%s)" % (name, name))
                break
    wrapped = os.path.join(work, "wrapped_" + os.path.basename(netlist))
    with open(wrapped, "w") as handle:
        handle.write(text)
        handle.write("\nmodule %s (%s);\n" % (top, ", ".join(sorted(ports))))
        handle.write("\n".join(declarations) + "\n")
        handle.write("  %s_flat flat (%s);\nendmodule\n" % (top, ", ".join(connections)))
    return wrapped
