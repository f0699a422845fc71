#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xprop.py : four-state reset simulation of the synthesized netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_models import CheckError, build_cell_models, module_ports, need, port_declarations, run

TOP = "alcester_ldpc"
CONTROL = ["s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "scan_out"]
RESET_CYCLES = 12
AFTER_CYCLES = 400

# The handshake outputs are 0 from the cycle after the second edge with
# rst_n low, so they are checked through reset as well.
CHECK_FROM = {"s_axis_tready": 2, "m_axis_tvalid": 2}


def write_bench(work, ports):
    lines, connections = port_declarations(ports)
    held = ["    %s = '0;" % name for name in sorted(ports) if ports[name][0] == "input" and name not in ("clk", "rst_n")]
    watched = ", ".join("%s" % name for name in CONTROL)
    bench = os.path.join(work, "reset_xprop_tb.v")
    with open(bench, "w") as handle:
        handle.write("`timescale 1ns/10ps\nmodule reset_xprop_tb;\n")
        handle.write("\n".join(lines) + "\n  integer cycle;\n")
        handle.write("  %s dut (%s);\n" % (TOP, ", ".join(connections)))
        handle.write("  always #5 clk = ~clk;\n")
        handle.write("  initial begin\n    clk = 0;\n    rst_n = 0;\n")
        handle.write("\n".join(held) + "\n")
        handle.write("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin\n" % (RESET_CYCLES + AFTER_CYCLES))
        handle.write("      @(negedge clk);\n")
        handle.write("      if (cycle == %d) rst_n = 1;\n" % (RESET_CYCLES - 1))
        handle.write("      #1;\n")
        handle.write("      $display(\"OUT %%0d %%b %s\", cycle, rst_n, %s);\n" % (" ".join(["%b"] * len(CONTROL)), watched))
        handle.write("    end\n    $display(\"DONE\");\n    $finish;\n  end\nendmodule\n")
    return bench


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("netlist", nargs="?", default="build/alcester_ldpc/1_synth.v")
    parser.add_argument("--work", default="build/own_checks/reset_xprop")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    try:
        netlist = os.path.abspath(need(arguments.netlist))
        ports = module_ports(netlist, TOP)
        for name in CONTROL + ["clk", "rst_n"]:
            if name not in ports:
                raise CheckError("netlist has no port " + name)
        bench = write_bench(work, ports)
        models = build_cell_models(work)
        run(["iverilog", "-g2012", "-o", os.path.join(work, "reset_xprop.vvp"), "-s", "reset_xprop_tb", bench, netlist] + models,
            os.path.join(work, "iverilog.log"), 1800)
        log = os.path.join(work, "vvp.log")
        run(["vvp", "-n", os.path.join(work, "reset_xprop.vvp")], log, 3600)

        rows = {}
        done = False
        pattern = re.compile(r"^OUT (\d+) ([01xz]) " + " ".join([r"([01xz]+)"] * len(CONTROL)) + "$")
        with open(log) as handle:
            for line in handle:
                row = pattern.match(line.strip())
                if row:
                    rows[int(row.group(1))] = row.groups()[2:]
                elif line.strip() == "DONE":
                    done = True
        if not done or len(rows) != RESET_CYCLES + AFTER_CYCLES:
            raise CheckError("simulation ended early, %d of %d cycles, see %s" % (len(rows), RESET_CYCLES + AFTER_CYCLES, log))
    except CheckError as error:
        print("FAIL reset_xprop      %s" % error)
        return 1

    # Rows are sampled after each falling edge, and rst_n is high from cycle 11 on.
    release = RESET_CYCLES - 1
    last = RESET_CYCLES + AFTER_CYCLES - 1
    print("     %-16s %s, rst_n low in cycles 0 to %d, run to cycle %d" % ("netlist", netlist, release - 1, last))
    failures = 0
    for index, name in enumerate(CONTROL):
        first = CHECK_FROM.get(name, release)
        unknown = [cycle for cycle in range(first, last + 1) if re.search(r"[xz]", rows[cycle][index])]
        if unknown:
            failures += 1
            when = "during reset" if unknown[0] < release else "%d cycles after rst_n rose" % (unknown[0] - release)
            print("FAIL %-16s unknown in %d of cycles %d to %d, first at cycle %d, %s: %s"
                  % (name, len(unknown), first, last, unknown[0], when, rows[unknown[0]][index]))
        else:
            print("PASS %-16s known in cycles %d to %d" % (name, first, last))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
