===========================================
Release 1.3 ECO on the Rebuilt 1.2 Database
===========================================

1. Change
=========

Release 1.3 reports the first-iteration syndrome weight in status bits
[31:24] (Specification, section 3.5) and drives exactly one cell from
the clk pin. It is made as an ECO on the routed 1.2 database that make
rebuilds, with the 1.2 RTL, model, bench, cases, constraints and flow
scripts unchanged. The RTL and model change is ``eco/function.patch``
and the bench and case change ``eco/bench.patch``, which ``make
eco-tree`` applies to a copy of the tracked files. The ECO's targets
are in ``eco/eco.mk`` and its sign-off configuration is
``eco/alcester_ldpc_eco.toml``.

The patch changes 40 registers, which ``eco/registers.txt`` lists by
pattern. They are listed in the following table.

==============================================  ======  ==============================
Registers                                       Count   Change
==============================================  ======  ==============================
decoder.first_weight[7:0]                       8       new, on the decode gate's tree
output_unit.status_checks[31:24]                8       new, on the unload gate's tree
output_unit.entry[0..2][31:24]                  24      new D cone (status bits 31:24)
==============================================  ======  ==============================

2. Stage
========

The patched RTL goes through the release's own synthesis script into
``build/alcester_ldpc_eco``. ``eco/cone.py`` takes the fan-in cones of
the changed registers from that netlist, 200 gates back to 88 leaf
nets, and names every leaf as an object of the release netlist. Named
registers and macro pins keep their names. Ten leaves come from
registers that synthesis numbers, and those are matched by clock, by
the named leaves of their fan-in and by the named registers and nets of
their fan-out. Two bits of the output ring's write pointer are alike in
all three, and they are matched in the order of their numbers, which
equiv then proves.

``eco/edit.tcl`` runs inside the ECO insertion's edit session
(``make eco-insert`` with ``ECO_INSERT_EDIT``), after incremental
global routing has started. It creates the cone's cells and the 16 new
registers, seeds each new cell at the mean of the placed cells on its
nets, puts each new register on the leaf net of its clock gate's tree
whose sinks lie nearest, rewires the 24 changed D pins and removes the
48 gates that then drive nothing (24 AND3 and 24 AO21). It then puts a
BUFx12 at the clk pin, between the pin and the two BUFx12 that the pin
drove in release 1.2. The insertion's slew, setup and hold repair,
legalisation with every other cell locked, net selection and windowed
routing follow unchanged.

The first trial ran the edit before incremental global routing had
started, and 15 new nets had no guides. The edit now runs after it. In
the second trial, on a copy of the release run's ``5_eco.6549f2d``, 43
nets near the output stage fitted no routing window, since no window
reached the die's east edge, and they fell back to one net a window
until the twelfth. The window search now also starts windows on the
east and north edges, and the 43 nets then routed in one window. The
splice check also counted the 48 nets of the removed gates as changed
wires, and it now counts them apart.

3. Start
========

The start is ``5_eco.c07d1ee0a8c306cf``, made by ``make flow`` at
commit ``76cd058`` from an empty build folder, whose flow scripts are
those of 1.2 but for the joined clock-trim procedures
(``runs/repeat_833ff78.rst``). Its tree stage mirrored 30,551
instances, against 30,552 in the release run, so the rebuilt start
differs from the release database from that step on. Its flow reports
are set beside the release run's in the following table.

================================  ======================  ======================
Figure, final stage               Release run             Rebuilt start
================================  ======================  ======================
Tree stage stamp                  4_cts.36572fb9ecaf24e0  4_cts.4546d22978ecc880
Mirrored instances                30,552                  30,551
Setup WNS, func SS                +0.2 ps                 +9.1 ps
Hold WNS, func SS / FF            +32.7 / +8.4 ps         +34.0 / +8.4 ps
Skew over every sink, SS          58.1 ps                 55.5 ps
Mean clock arrival, SS            545.4 ps                543.7 ps
Hold buffers                      7,350                   7,362
================================  ======================  ======================

4. Result
=========

The ECO stage ran with ``make eco-final`` from 14:52 to 15:17 for the
edit, repair and routing (24.5 minutes on four threads) and 7 minutes
for the final stage. Its figures are listed in the following table
with those of the trial on the release run's database.

====================================  =============  ===============
Figure                                Trial          ``5_eco.d816b5fe``
====================================  =============  ===============
Start                                 5_eco.6549f2d  5_eco.c07d1ee0
Edit cells (cone, registers, entry)   217            217
Slew buffers                          5              4
Hold buffers                          12             13
Flavour swaps                         1              0
Cells removed                         48             48
Nets rerouted                         637            627
  new                                 234            234
  pins changed                        115            115
  wires over new cells                286            278
Router windows                        13             2
Router violations                     0              0
Setup WNS after, flow.sdc             +3.5 ps        +4.8 ps
Hold WNS after, flow.sdc              +8.9 ps        +9.8 ps
====================================  =============  ===============

The trial's windows are those before the window fix. The final stage
``6_final.75845754031e564d`` reports setup +4.8 ps and hold +34.4 ps at
SS and hold +10.0 ps at FF in func, and skew over every sink of 57.4 ps.
The clock entry cell sits 3.5 um above the pin, and it moved the mean
register clock arrival at SS from 543.7 to 562.7 ps. The port budgets
count from that arrival, so they moved with it.

5. Sign-off
===========

The ECO's sign-off runs in the patched tree, on eight threads, as
``make eco-signoff`` runs it (the first run through make, the later
two by the same command in the tree), with ``-D build`` at the ECO's build
folder and ``-D start`` at ``5_eco.c07d1ee0a8c306cf``. The first run
failed frozen clock_tree on the two buffers that the pin had driven::

    fail clock_tree: 2 changes: clkbuf_0_clk (was BUFx12_ASAP7_75t_R on clk
    at 139.752 40.23 MX, is BUFx12_ASAP7_75t_R on clkbuf_entry.Y ...)

They keep their places and sinks and only take the entry cell's output,
so they joined the frozen table's exceptions, and the run was stopped
and started again. The second run passed every check but mutants::

    SIGNOFF FAIL alcester_ldpc_eco (not signed off): 28 passed;
    failed: mutants; not applicable: lock, antenna, levels, faults, record

The mutants miss had no row in the pending list yet. The row was added,
with the same six survivors as release 1.2, and a third run gave the
verdict of section 5.1. The figures of the second run are listed in the
following table beside those of release 1.2's sign-off run.

=====================================  ====================  ====================
Figure                                 Release 1.2           ECO (1.3)
=====================================  ====================  ====================
Setup, func, SS / TT / FF              +0.2 / +119.6 /       +4.8 / +132.5 /
                                       +174.3 ps             +187.5 ps
Hold, func, SS / TT / FF               +32.7 / +19.2 /       +34.4 / +19.9 /
                                       +8.4 ps               +10.0 ps
Standard-cell power, workload, TT      25.6 mW               25.65 mW
Power, workload, TT (estimate)         81.8 mW               81.9 mW
Port-register skew                     29.5 ps               29.5 ps
IR drop                                0.79%                 0.79%
Cells placed (taps and fill aside)     89,021                89,216
Cells added / removed (frozen)         n/a                   234 / 48
Nets rerouted (frozen)                 n/a                   661
Mutants, all and control               24 of 30, 15 of 20    24 of 30, 15 of 20
=====================================  ====================  ====================

The ECO's goals, set from the cone before the sign-off runs, all pass:
cells_added 234 (at most 240), nets_rerouted 661 (at most 700) and
setup_slack_ns +0.0048 (at least +0.003). Frozen passes with ports,
pins, pin order, outline, placement and clock tree kept, and equiv
proves the final netlist against the patched synthesis. The mutant
survivors of release 1.2 and of the ECO are the same, as listed in the
following table, so no new survivor needs a test.

============  ================================  ================================
Class         Release 1.2 survivors             ECO survivors
============  ================================  ================================
All           3, 9, 10, 27, 28, 30              3, 9, 10, 27, 28, 30
Control       92, 94, 103, 106, 108             92, 94, 103, 106, 108
============  ================================  ================================

The own checks ran on the ECO database in the patched tree, with the
release's floorplan database for the outline, by the command that
``make eco-own-checks`` runs, given by hand so that the tree was not
remade under the sign-off run. All passed: eight chains of 1,416 and 1,417 flops shifted
intact, no control output unknown after reset, SLVT 0.28%, skew 57.4 ps
at SS and 48.3 ps at FF, idle 6.7% (2.31 of 34.37 mW), utilization
51.94% at 1.996:1 and 89,216 cells.

5.1 Verdict
-----------

The third run, with ``--record``, ended::

    SIGNOFF OPEN alcester_ldpc_eco (not signed off): 28 passed;
    open: mutants; not applicable: lock, antenna, levels, faults, record

Its figures equal the second run's (setup +0.004809 ns, hold +0.010049
ns, 25.653 mW), and they are recorded under alcester_ldpc_eco in
``runs/signoff.csv``, which ``make eco-signoff SIGNOFF_ARGS=--record``
takes from the tree. CI (``.ci/run`` in a fresh clone of ``ad65bca``
with an empty HOME) passed its six steps, the patched self-test and
bench among them, in 16.9 minutes.

5.2 Timing models with a driven clk pin
---------------------------------------

The views-check recipe of ``make eco-views-check`` compared the 1.3
models with the flat block at SS, TT and FF in func, shift and capture,
given by hand for the same reason, and ``scripts/views_agreement.py``
judged the tables against 3 ps. It failed with the drivers of func.sdc
and passed without them::

    FAIL models against the flat block (signoff): 2868 port checks,
         largest difference 5.4 ps, bound 3.0 ps, 468 beyond it
    PASS models against the flat block (ideal): 2868 port checks,
         largest difference 2.9 ps, bound 3.0 ps, 0 beyond it

The same script on release 1.2's views-check gave 13.8 ps with the
drivers and 2.8 ps without. The differences with the drivers are listed
in the following table (model slack less flat slack, in ps).

======  ==============  ==============  ==============  ==============
Corner  Inputs, setup   Inputs, hold    Outputs, setup  Outputs, hold
======  ==============  ==============  ==============  ==============
SS      -2.0 to +0.2    -0.2 to +2.1    +3.2 to +5.4    -5.0 to -3.7
TT      -1.8 to +0.2    -0.7 to +1.1    +1.4 to +3.4    -3.2 to -2.4
FF      -1.3 to 0.0     -0.7 to +0.3    +0.5 to +2.2    -2.3 to -1.4
======  ==============  ==============  ==============  ==============

The single entry cell brought the inputs within 2.1 ps and the outputs
from 13.8 to 5.4 ps, but the outputs at SS still miss 3 ps. In the flat
paths the entry cell's delay grows with the slew that the BUFx4 gives
the pin. The clock-to-output tables are set to the block's arrivals
taken without that driver and keep the tool's slope over the load only,
which would leave that growth out. That cause is read from the paths
and was not confirmed, and the fix (keeping the slope over the clk
pin's slew as well) was not tried. The miss stands in the pending list
under ``views_agreement``.

6. Not done
===========

The reset's clear of the weight cannot be seen at the ports (design
review R24). The sixteen new flops are outside the scan chains (R22).
The trial's sign-off was not run, and the full ``make signoff`` from an
empty build folder, which rebuilds 1.2 and runs both sign-offs, was not
run in one piece: the 1.2 stages here come from ``make flow`` and the
ECO's from ``make eco-final``, ``make eco-views`` and ``make
eco-signoff``.
