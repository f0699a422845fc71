#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_models import (CheckError, build_cell_models, module_ports, port_declarations, read_netlist, resolve, run,
                        strip_physical, write_netlist)

TOP = "alcester_ldpc"
CHAINS = 8
EXTRA_CYCLES = 64
SPREAD_PCT = 2.0
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


# ============================================================== chain tracing
def trace_chains(instances, aliases):
    # Every scan flop's SI is traced back through buffers and inverters to
    # a scan_in port or to the QN of the flop before it.
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and isinstance(net, str):
                drivers.setdefault(resolve(net, aliases), []).append((name, cell, pin))

    def source(net):
        inversions = 0
        net = resolve(net, aliases)
        for _ in range(64):
            port = re.match(r"^scan_in\[(\d+)\]$", net)
            if port:
                return ("port", int(port.group(1))), inversions
            if net not in drivers:
                raise CheckError("scan path net %s has no driver" % net)
            if len(drivers[net]) > 1:
                raise CheckError("scan path net %s has %d drivers" % (net, len(drivers[net])))
            name, cell, pin = drivers[net][0]
            if re.match(r"^SDFH", cell) and pin == "QN":
                return ("flop", name), inversions
            if re.match(r"^(BUF|HB)\w*_ASAP7_75t_", cell):
                net = resolve(instances[name][1]["A"], aliases)
            elif re.match(r"^INV\w*_ASAP7_75t_", cell):
                inversions += 1
                net = resolve(instances[name][1]["A"], aliases)
            else:
                raise CheckError("scan path net %s is driven by %s (%s)" % (net, name, cell))
        raise CheckError("scan path through more than 64 buffers")

    flops = sorted(name for name, (cell, _) in instances.items() if cell.startswith("SDFH"))
    if not flops:
        raise CheckError("no SDFH scan flops in the netlist")
    heads = {}
    successor = {}
    inverting = {}
    for flop in flops:
        pins = instances[flop][1]
        if "SI" not in pins or "SE" not in pins:
            raise CheckError("%s has SI or SE open" % flop)
        try:
            origin, inversions = source(pins["SI"])
        except CheckError as error:
            raise CheckError("SI of %s: %s" % (flop, error))
        inverting[flop] = inversions
        if origin[0] == "port":
            if origin[1] in heads:
                raise CheckError("scan_in[%d] feeds %s and %s" % (origin[1], heads[origin[1]], flop))
            heads[origin[1]] = flop
        else:
            if origin[1] in successor:
                raise CheckError("%s feeds both %s and %s" % (origin[1], successor[origin[1]], flop))
            successor[origin[1]] = flop

    chains = []
    visited = set()
    for index in range(CHAINS):
        if index not in heads:
            raise CheckError("scan_in[%d] feeds no scan flop" % index)
        out_net = "scan_out[%d]" % index
        end, out_inversions = source_of_output(out_net, aliases, source)
        members = []
        inversions = 0
        flop = heads[index]
        while flop is not None:
            if flop in visited:
                raise CheckError("chain %d loops at %s" % (index, flop))
            visited.add(flop)
            members.append(flop)
            inversions += 1 + inverting[flop]
            if flop == end:
                break
            flop = successor.get(flop)
        if not members or members[-1] != end:
            raise CheckError("chain %d from scan_in does not reach scan_out (ends at %s)" % (index, members[-1]))
        chains.append((members, (inversions + out_inversions) % 2))
    stray = [flop for flop in flops if flop not in visited]
    if stray:
        raise CheckError("%d scan flops on no chain, first %s" % (len(stray), stray[0]))
    return chains


def source_of_output(net, aliases, source):
    origin, inversions = source(net)
    if origin[0] != "flop":
        raise CheckError("%s is not driven by a scan flop" % net)
    return origin[1], inversions


# ============================================================== bench
def pattern_bit(chain, cycle):
    value = (cycle * 0x9E3779B1 + chain * 0x85EBCA77 + 0x1234567) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    return (value >> 7) & 1


def write_bench(work, ports, cycles):
    lines, connections = port_declarations(ports)
    stimulus = os.path.join(work, "scan_in.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern_bit(chain, cycle)) for chain in reversed(range(CHAINS))) + "\n")
    held = []
    for name in sorted(ports):
        if ports[name][0] != "input" or name in ("clk", "scan_in"):
            continue
        value = "1" if name in ("test_mode", "scan_en", "rst_n") else "0"
        held.append("    %s = '%s;" % (name, value) if value == "0" else "    %s = 1'b1;" % name)
    bench = os.path.join(work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write("`timescale 1ns/10ps\nmodule scan_shift_tb;\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("  reg [%d:0] stream [0:%d];\n  integer cycle;\n" % (CHAINS - 1, cycles - 1))
        handle.write("  %s dut (%s);\n" % (TOP, ", ".join(connections)))
        handle.write("  always #5 clk = ~clk;\n")
        handle.write("  initial begin\n    $readmemb(\"%s\", stream);\n    clk = 0;\n" % stimulus)
        handle.write("\n".join(held) + "\n")
        handle.write("    scan_in = stream[0];\n")
        handle.write("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin\n" % cycles)
        handle.write("      @(negedge clk);\n      #1;\n      $display(\"OUT %0d %b\", cycle, scan_out);\n")
        handle.write("      if (cycle + 1 < %d) scan_in = stream[cycle + 1];\n    end\n" % cycles)
        handle.write("    $display(\"DONE\");\n    $finish;\n  end\nendmodule\n")
    return bench


# ============================================================== main
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("database", nargs="?", default="build/alcester_ldpc/6_final.odb")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--work", default="build/own_checks/scan_shift")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    try:
        netlist = arguments.netlist or write_netlist(arguments.database, work)
        netlist, removed = strip_physical(netlist, work)
        instances, aliases = read_netlist(netlist, TOP)
        chains = trace_chains(instances, aliases)
        lengths = [len(members) for members, _ in chains]
        ports = module_ports(netlist, TOP)
        for name in ("clk", "scan_in", "scan_out", "scan_en", "test_mode", "rst_n"):
            if name not in ports:
                raise CheckError("netlist has no port " + name)

        # Shift the longest chain's length plus a tail, clocked at 10 ns.
        cycles = max(lengths) + EXTRA_CYCLES
        bench = write_bench(work, ports, cycles)
        models = build_cell_models(work)
        run(["iverilog", "-g2012", "-o", os.path.join(work, "scan_shift.vvp"), "-s", "scan_shift_tb", bench, netlist] + models,
            os.path.join(work, "iverilog.log"), 1800)
        log = os.path.join(work, "vvp.log")
        run(["vvp", "-n", os.path.join(work, "scan_shift.vvp")], log, 3600)

        observed = {}
        with open(log) as handle:
            done = False
            for line in handle:
                output = re.match(r"^OUT (\d+) ([01xzXZ]{%d})$" % CHAINS, line.strip())
                if output:
                    observed[int(output.group(1))] = output.group(2)
                elif line.strip() == "DONE":
                    done = True
        if not done or len(observed) != cycles:
            raise CheckError("simulation ended early, %d of %d cycles, see %s" % (len(observed), cycles, log))
    except CheckError as error:
        print("FAIL scan_shift       %s" % error)
        return 1

    failures = 0
    print("     %-16s %s, %d physical cells left out" % ("netlist", netlist, removed))
    spread = max(lengths) - min(lengths)
    allowed = max(1, int(SPREAD_PCT / 100.0 * sum(lengths) / len(lengths) + 0.999))
    for index, (members, parity) in enumerate(chains):
        length = len(members)
        mismatches = 0
        first = None
        # stream[n] is taken at rising edge n + 1 and reaches scan_out after
        # the edge n + length, which is printed as cycle n + length - 1.
        for cycle in range(length - 1, cycles):
            expected = pattern_bit(index, cycle - length + 1) ^ parity
            actual = observed[cycle][CHAINS - 1 - index]
            if actual != str(expected):
                mismatches += 1
                if first is None:
                    first = (cycle, actual, expected)
        checked = cycles - length + 1
        if mismatches:
            failures += 1
            print("FAIL chain_%d          %5d flops, %s, %d of %d bits wrong, first at cycle %d: %s for %d"
                  % (index, length, "inverting" if parity else "non-inverting", mismatches, checked, *first))
        else:
            print("PASS chain_%d          %5d flops, %s, %d bits shifted out intact"
                  % (index, length, "inverting" if parity else "non-inverting", checked))
    if spread > allowed:
        failures += 1
        print("FAIL chain_balance     %d to %d flops, spread %d, limit %d" % (min(lengths), max(lengths), spread, allowed))
    else:
        print("PASS chain_balance     %d to %d flops, spread %d, limit %d" % (min(lengths), max(lengths), spread, allowed))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
