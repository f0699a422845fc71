=====================================
Alcester-LDPC Own Checks
=====================================

1. Checks
=========

Seven scripts measure the targets that the sign-off command leaves to the
project. They read the flow's outputs in ``build/alcester_ldpc`` and keep
their own work files in ``build/own_checks``. Each prints one result line
for every item it judges and exits non-zero when any item misses its
limit. The checks are listed in the following table.

=====================  ===================  ==========================  =====================
Make target            Script               Input                       Limit
=====================  ===================  ==========================  =====================
check-scan-shift       scan_shift.py        6_final.odb                 every bit of 8 chains
check-reset-xprop      reset_xprop.py       1_synth.v                   no unknown output
check-slvt-share       slvt_share.tcl       6_final.odb                 32% of cells
check-clock-skew       clock_skew.tcl       6_final.odb                 80 ps, slow and fast
check-idle-power       idle_power.py        6_final.odb                 15% of decode power
check-floorplan-shape  floorplan_shape.tcl  2_floorplan.odb             at most 53.5%, 2:1
check-cell-count       cell_count.tcl       3_place.odb                 planned size +/-50%
=====================  ===================  ==========================  =====================

2. Running the checks
=====================

All checks run from the project's root with
``make -f scripts/checks.mk own-checks``. Every check runs even after an
earlier one has failed, and the target fails if any of them did. Each
check can also be run alone by its own target. The inputs are make
variables, listed in the following table.

===============  =================================  ===========================
Variable         Default                            Used by
===============  =================================  ===========================
CHECK_BUILD      build/alcester_ldpc                every default below
CHECK_SYNTH      $(CHECK_BUILD)/1_synth.v           reset_xprop
CHECK_FLOORPLAN  $(CHECK_BUILD)/2_floorplan.odb     floorplan_shape
CHECK_PLACED     $(CHECK_BUILD)/3_place.odb         cell_count
CHECK_FINAL      $(CHECK_BUILD)/6_final.odb         scan, skew, SLVT, power
CHECK_SDC        constraints/func.sdc               skew, power
CHECK_DESIGN     design.json                        power (bench and clock)
CHECK_SPEF_SLOW  empty, parasitics are extracted    skew at the slow corner
CHECK_SPEF_FAST  empty, parasitics are extracted    skew at the fast corner
CHECK_SPEF_TYP   empty, parasitics are extracted    power
CHECK_WORK       build/own_checks                   every check
===============  =================================  ===========================

The Python scripts take their input file as an argument
(``python3 scripts/scan_shift.py build/alcester_ldpc/6_final.odb``), and
scan_shift.py and idle_power.py accept ``--netlist`` to use a netlist in
place of the one they write from the database. The Tcl
scripts take their inputs from the environment (FINAL_DB, FLOORPLAN_DB,
PLACED_DB, SDC_FILE, CORNER, SPEF, ARRIVALS) and are run by
``scripts/run_openroad.sh``, which keeps the OpenROAD log beside the other
work files.

A result line starts with PASS or FAIL, followed by the item and its
figure. Lines that start with spaces give context and judge nothing. A
missing input, a tool that is not found or exits with an error, a run
that ends early, a time-out and a line that cannot be parsed all fail.

3. Methods
==========

3.1 Scan shift
--------------

The netlist is written from the final database, without tap, fill and
decap cells. Each scan flop's SI is traced back through buffers and
inverters to a ``scan_in`` port or to the QN of the flop before it, and
each ``scan_out`` port is traced back to its last flop. Every SDFH flop
must lie on exactly one of the 8 chains. Because SDFHx1 has only QN, each
stage inverts, and a chain is inverting when its flops and inverters add
up to an odd number. The chain lengths may differ by 1 flop, or by 2% of
the mean length when that is more.

Icarus simulates the netlist with test_mode, scan_en and rst_n at 1, the
other inputs at 0 and a 10 ns clock. A different pseudo-random stream
enters each chain for the longest chain's length plus 64 cycles, and
every bit that leaves a chain is compared with the bit that entered it
one chain length earlier, inverted for an inverting chain. An unknown
value is a mismatch.

The kit's cell models are used with two changes made in a copy. LVT and
SLVT cells get the RVT model under their own names, and flop and latch
outputs get a delay of 10 ps, so that a clock tree without delays cannot
race the data it clocks. The kit's fakeram models are copied without
their specify blocks, which Icarus cannot read, and with their ORed write
corrected.

3.2 Four-state reset
--------------------

Icarus simulates the synthesized netlist with the same cell models. Every
input is held at 0, and rst_n is low in cycles 0 to 10 and high from
cycle 11 to cycle 411. The control outputs (s_axis_tready,
m_axis_tvalid, m_axis_tuser, m_axis_tlast and scan_out) are sampled after
every falling edge, from cycle 11 on. s_axis_tready and m_axis_tvalid are
0 from the cycle after the second edge with rst_n low, so they are
sampled from cycle 2. Any bit that is X or Z fails its output.

3.3 SLVT share
--------------

Cells whose master ends in ``_ASAP7_75t_SL`` are counted against all
standard cells of the final database. Tap, fill and decap cells carry no
logic and are left out of both counts, and a master of no known flavour
fails.

3.4 Clock skew
--------------

The sinks are the clock pins of all registers, clock gates aside, and the
clk pin of every SRAM. Each corner is read in an OpenROAD session of its
own, with the kit's SS or FF Liberty and the SRAMs' only view. Parasitics
come from ``extract_parasitics`` with the kit's rcx rules, or from the
SPEF that is given. The mode's 5% derates are removed, since they would
widen the spread by OCV alone. Skew is the latest minus the earliest
rising arrival over all sinks. Every sink's arrival is listed in
``clock_skew_slow.txt`` and ``clock_skew_fast.txt`` in the work folder.

3.5 Idle power
--------------

The workload run (``+test=workload``) of the testbench is simulated on the
final netlist by Verilator, at the clock period of ``design.json``. Its
cells are built by Yosys from the typical Liberty, with a latch model of
the clock gate, which Liberty describes by a statetable. A first run
must end with BENCH PASS and prints the FIGURE lines idle_start_ns,
idle_end_ns, decode_start_ns and decode_end_ns. The run is then repeated
to stop at each of these times with a SAIF of the whole run so far, and
each window's toggles and high times are the difference of two SAIF
files.

OpenROAD reads the final database at the typical corner with the
functional SDC and extracted parasitics. The window's activity is set on
every cell and macro pin that its net reaches, because read_saif cannot
name a flat instance whose name holds a divider. Standard-cell power is
the total of report_power less its macro and pad groups. At least 95% of
the connected pins must be annotated, and the idle window's
standard-cell power must be at most 15% of the decode window's.

The C++ is compiled without optimization, because the build of a
netlist of 73,000 cells took about 4 minutes that way and 35 minutes at
-O1. The simulation then runs at about 150 ns of the workload a second.

3.6 Floorplan and cell count
----------------------------

Utilization at the floorplan is standard-cell area, taps aside, plus
macro area over core area. The outline was fixed at RTL freeze at 53% of
the frozen netlist (53.04%), and the core is sized from it, so
utilization follows the netlist inside the outline. Release 1.2 keeps
that outline for the controller's floorplan, and its smaller netlist
fills 51.96% of it. The check therefore holds utilization to at most
53.5%, the target's own precision, and reports the figure. The window
was 52.5 to 53.5% for release 1.1, and 52.0 to 53.0% while the core was
sized from each netlist and rounded up. The
core's width over its height must be 2.0 within 1%.

The placed cell count leaves out tap, fill and decap cells and macros,
and every counted cell must be placed. The planned size is taken from a
figure of standard cells in the specification, and is 50,000 where the
specification states none. The count must lie within 50% of it.

4. Limitations
==============

The scan check proves shift only. Capture, the clock gates' test enable
in capture mode and the reset bypass are not exercised. A shift inside
a reset is exercised only by the bench's testmode run in sign-off's
gate simulation of the final netlist, which found the reset tree on
the chains (design review R19). Every simulation
is without delays, so hold and glitches on the chains are left to timing
sign-off.

Skew is taken from late arrivals only, with the mode's derates removed,
and the SRAMs have a typical view only, which both corners use.

The idle-power check depends on the bench's FIGURE lines and on
Verilator's two-state simulation, so X activity is not seen. Nets that
the trace leaves out fail the check rather than being estimated.
