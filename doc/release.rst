=====================================
Alcester-LDPC Release 1.2.1
=====================================

1. Release
==========

Release 1.2.1 of the alcester_ldpc macro is the commit tagged
``v1.2.1``. Its flow stages ran from an empty build folder with the
inputs of commit ``22c8d92`` (run record Release 1.2.1: Reset Entry and
scan_en, final ``6_final.bfdc96f7677096fb``, views
``7_views.6351f0de663e5859``). ``make signoff SIGNOFF_ARGS=--record`` at
commit ``d65c0be``, with the locked testbench that checks the reset
entry, found each stage up to date by its content stamp and ran the
sign-off run and the own checks (run record Sign-off of d65c0be). The
commits after ``c05659b``, which committed the views, change documents,
images, records, the testbench, the pending list and the make targets
of the bench and sign-off, none of which is an input of a flow stage or
of the views. The macro is delivered with the views of section 2 and
the integration notes of Alcester-LDPC Integration.

Release 1.2.1 replaces release 1.2 (tag ``v1.2``, commit ``833ff78``)
in the same outline, with the same pins and port budgets. It holds both
handshake ports at 0 from the fall of rst_n, and its capture mode times
scan_en. The changes are listed in section 5.

2. Views
========

``make views`` builds the hand-off views from the final database into
``build/alcester_ldpc/views``, and ``make signoff`` builds them before
the sign-off run. The views are listed in the following table.

=====================================  ==========================================  =========
View                                   Content                                     Committed
=====================================  ==========================================  =========
alcester_ldpc.gds                      Layout, SRAM cells empty (kit abstracts)    no
alcester_ldpc.lef                      Abstract: size, pins, M9 supply pins,       yes
                                       obstructions
alcester_ldpc_MODE_CORNER.lib          Timing models of func, shift and capture    yes
                                       at SS, TT and FF, for max paths
alcester_ldpc_MODE_CORNER_early.lib    The same, earliest clock-to-output, for     yes
                                       min paths
alcester_ldpc.v                        Netlist without fill and tap cells          no
alcester_ldpc_physical.v               Netlist with fill, tap and supply pins      no
spef/alcester_ldpc_CORNER.spef         Extracted parasitics, SS, TT and FF         no
sdc/alcester_ldpc_MODE_CORNER.sdc      Constraints of each mode as signed off,     no
                                       one corner, reference pin resolved
lib/asap7sc7p5t_SEQ_RVT_CORNER_*.lib   The kit's sequential library without the    no
                                       clock gate's 'when' condition
=====================================  ==========================================  =========

The committed abstract and models are compared with the ones just built
by the sign-off run (check rebuilt). The models carry the sign-off
derates, each is written in a session with its own corner alone, and
``make views-check`` compares them with the flat block (Alcester-LDPC
Integration, section 5.3). The hand-off SDCs load in plain OpenSTA
without the sign-off tool's procedures and give the same worst setup
and hold slack at all 164 ports as the mode SDCs in every mode and
corner (Alcester-LDPC Integration, section 1.2).

3. Status
=========

The macro is not signed off. Its sign-off run passed every check but
mutants, which stands in the pending list with its causes, as listed in
the following table.

==========================  ==================================  ==================
Item                        Figure                              Limit
==========================  ==================================  ==================
Mutants caught              24 of 30 (control 15 of 20)         26 of 30
==========================  ==================================  ==================

The locked testbench checks both handshake ports at 0 at E0 and E1 in
every run, with directed reset-entry cases in its reset and testmode
runs, and every bench and gate-simulation run passes on this RTL.

Setup at SS is the thinnest margin, +5.2 ps, inside the 27 ps setup
uncertainty. In functional mode the ports read 0 at E0 only when rst_n
falls within 83 ps after the edge before E0, and from E1 after a later
fall within its input budget (design review R28, Alcester-LDPC
Interface, section 5).

4. Estimates
============

The figures listed in the following table rest on a model that is not
the kit's full characterisation, and are estimates.

===================================  ==================================================
Figure                               Reason
===================================  ==================================================
Timing through every SRAM            The SRAMs have one typical Liberty view, which
                                     every corner reads, with 10% derates
Power of the SRAMs and in total      Typical view, plus the 3 mW per SRAM of the
                                     specification's limit
Static IR drop                       The SRAM currents above
Port timing of the Liberty models    The derates are carried by scaled copies of the
                                     libraries, and the clock-to-output tables are
                                     set to the block's arrivals at 10 fF; compared
                                     with the flat block in func, shift and capture
===================================  ==================================================

5. Changes from Release 1.2
===========================

The changes are listed in the following table. The figures of 1.2 are
from its release run (final ``6_final.94aeaf1e04755de1``), and those of
1.2.1 from the run of section 1.

=================================  ===========================  ===========================
Item                               Release 1.2                  Release 1.2.1
=================================  ===========================  ===========================
s_axis_tready, m_axis_tvalid 0     from the cycle after E1      from E0, in both modes
Transfers counted inside           from the units' registers    from the port values
Fall of rst_n to the two ports     not timed in func            at most 360 ps at SS,
                                                                bounded at two periods
scan_en in sign-off                held in every mode           timed in capture
Setup, func, SS, TT, FF            +0.2, +119.6, +174.3 ps      +5.2, +103.6, +150.9 ps
Hold slack, SS, TT, FF             +32.7, +19.2, +8.4 ps        +22.8, +15.7, +9.3 ps
Setup, capture, SS                 +555.6 ps                    +425.4 ps (scan_en)
Standard-cell power, workload      25.6 mW                      25.35 mW
Port-register skew                 29.5 ps                      30.0 ps
Outline, pins, port budgets        as listed in section 2       unchanged
Abstract (LEF)                     views of 1.2                 obstructions end at
                                                                143.879 um, not 143.924 um
=================================  ===========================  ===========================

The func and capture models of 1.2.1 carry arcs from rst_n to both
ports, and the capture models carry setup and hold of scan_en. A
controller that took beats at E0 or E1 of a reset from release 1.2 sees
none there now. Its timing must meet scan_en's capture budget.

6. Changes from Release 1.1
===========================

The changes are listed in the following table. The figures of 1.1 are
from the sign-off run of commit ``046d1b6`` (final
``6_final.6d1d0137946e9774``), and those of 1.2 from the run of
section 1 (final ``6_final.94aeaf1e04755de1``).

=================================  ===========================  ===========================
Item                               Release 1.1                  Release 1.2
=================================  ===========================  ===========================
Hold slack, SS, TT, FF             +1.1, +1.5, +2.3 ps          +32.7, +19.2, +8.4 ps
Standard-cell power, workload      31.6 mW                      25.6 mW
Power, workload, total             87.9 mW                      81.8 mW
Setup, func, SS                    +5.1 ps                      +0.2 ps
Port-register skew                 25.3 ps                      29.5 ps
Idle over full-decode power        4.8%                         6.7%
Outline, pins, port budgets        as listed in section 2       unchanged
Abstract (LEF)                     views of 1.1                 the same, byte for byte
clk pin capacitance, SS model      1.84 fF                      8.13 fF (two BUFx12)
Hand-off SDC                       copies of the mode SDCs      one per mode and corner,
                                                                reference pin resolved
Reset tree on the scan chains      yes (6 flops)                no
=================================  ===========================  ===========================

Hold keeps 6 ps over the 8 ps uncertainty inside the block, since the
controller's flat timing can read hold inside it 4 to 6 ps worse than
the block alone. The flow repairs hold with margins of 15 ps at the
tree and 20 ps at route, flow.sdc gives the SRAM clock pins and the
scan_in inputs more, and the ECO stage trims clock branches under 8 ps
(run record Hold Margin of the Release Commit). The standard-cell power
fell with the row-state clock gates (design review R18) and the clock
pads moved to common branch points (run record Power: Standard Cells
of the Release).

In release 1.1 the reset tree (its root and five leaves) is on the scan
chains. A shift inside a test-mode reset loads it with chain data, and
it needs two capture edges with rst_n low to be asserted again (design
review R19). A tester of 1.1 must give at least two capture edges with
rst_n low after any shift inside a reset. Release 1.2 keeps the six
flops off the chains, which leaves chains of 1,416 and 1,417 flops.

The clk pin of release 1.2 drives two BUFx12 cells, the root of the
register tree and the head of a delay string, so the models read the
outputs up to 13.8 ps early in setup at SS, and the inputs' hold up to
9.4 ps high, when the controller drives the pin from a BUFx4-class
buffer (Alcester-LDPC Integration, section 5.3). Without a driver they
agree with the flat block within 2.8 ps.

One scan flop of release 1.2 (``_080841_``) is the kit's LVT twin of
SDFHx1, which the ECO stage took to mend the slew of its output net
(324.8 ps against 320 ps with the RVT flop, 265.9 ps with the LVT one).

7. Changes from Release 1.0
===========================

Release 1.0 (``v1.0``) was made from ``6_final.2d5c5a8da4f93e2a`` and
had four open items and models without derates. The changes in release
1.1 are listed in the following table.

==========================  ==================================  ==================================
Item                        Release 1.0                         Release 1.1
==========================  ==================================  ==================================
Setup, func, SS             -8.9 ps at 1 endpoint               +5.1 ps
Port-register skew, FF      44.5 ps at 1 of 464 registers       25.3 ps, worst register
Die area                    41,216 um2                          41,176.6 um2
Mutants caught              24 of 30                            24 of 30 (open)
Model accuracy, outputs     up to 248 ps optimistic in hold     within 2.5 ps, no input drivers
==========================  ==================================  ==================================

Setup and port skew were closed by buffering clock wires over 60 um in
the tree stage and by trimming single clock branches in the ECO stage,
the die area by sizing the core from the fixed outline (run records
Clock Branches: Long Wires and Single-Branch Trims, and Full Run at
the Fixed Outline), and the model accuracy by the derated libraries and
the early model (run record Derated Timing Models).

8. Release 1.3 Candidate
========================

Release 1.3 was made as an ECO on the routed database of release 1.2
and is not released. It adds the first-iteration syndrome weight to
status bits [31:24] (Alcester-LDPC Interface, section 3) and drives
exactly one cell, a BUFx12 placed at the pin, from clk. Its scripts,
patches, configuration and views are kept under ``eco/`` and run at
commit ``558af4f`` (run records Release 1.3 ECO on the Rebuilt 1.2
Database and Mirroring Step Made Repeatable). Release 1.2.1 is a new
layout without these changes, so its patches no longer apply as they
stand, and the build and CI leave them out.
