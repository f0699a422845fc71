=====================================
Alcester-LDPC Release 1.1
=====================================

1. Release
==========

Release 1.1 of the alcester_ldpc macro is the commit tagged ``v1.1``.
Its figures come from one ``make signoff SIGNOFF_ARGS=--record`` run
in a fresh checkout of commit ``046d1b6`` with an empty build folder,
recorded in Release Run. The release commit adds only records,
documents and the corner loop of ``make views-check``
(flow/views.mk and flow/views_check.tcl) to that commit, none of which
is an input of a flow stage or of the views. The macro is delivered with the
views of section 2 and the integration notes of Alcester-LDPC
Integration.

A second ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder, in a fresh checkout of the release commit itself, made every
stage again with the same stamps, the same ``runs/signoff.csv`` and the
same views, recorded in Release Commit Run.

Release 1.1 replaces release 1.0 (tag ``v1.0``), whose open items are
listed in section 5.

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
sdc/MODE.sdc                           Constraints of each mode as signed off      no
=====================================  ==========================================  =========

The committed abstract and models are compared with the ones just built
by the sign-off run (check rebuilt). The models carry the sign-off
derates, and ``make views-check`` compares them with the flat block
(Alcester-LDPC Integration, section 5.3).

3. Status
=========

The macro is not signed off. Its sign-off run passed every check but
mutants, which stands in the pending list with its cause, as listed in
the following table.

==========================  ==================================  ==================
Item                        Figure                              Limit
==========================  ==================================  ==================
Mutants caught              24 of 30 (control 16 of 20)         26 of 30
==========================  ==================================  ==================

The ECO stage swaps threshold flavours and trims clock branches only,
and does not insert cells.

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

5. Changes from Release 1.0
===========================

Release 1.0 (``v1.0``) was made from ``6_final.2d5c5a8da4f93e2a`` and
had four open items and models without derates. The changes are listed
in the following table.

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
the Fixed Outline), and the model
accuracy by the derated libraries and the early model (run record
Derated Timing Models).

6. Release 1.2 in Progress
==========================

Release 1.2 is to replace release 1.1 in the same outline, with the
same pins and port budgets. Its candidate run is that of commit
``dd87a18`` (final ``6_final.72d7a655b3e0b76c``), with the views and
the sign-off run at ``d41ac9a`` (run record Release 1.2 Run). It is not
released, because the gate simulation of its final netlist fails the
testmode run (design review R19). Commit ``ff257b4`` holds the fix.
Its run (``6_final.ffd5636e3ced8d4d``) passes every gate simulation run
and own check, but three pins miss the 320 ps slew limit by up to
4.8 ps, so release 1.2 waits for a run that repairs them. The changes of the
candidate run are listed in the following table.

=================================  ===========================  ===========================
Item                               Release 1.1                  1.2 candidate run
=================================  ===========================  ===========================
Hold slack, SS, TT, FF             +1.1, +1.5, +2.3 ps          +23.4, +16.5, +8.2 ps
Standard-cell power, workload      31.6 mW                      25.5 mW
Power, workload, total             87.9 mW                      81.8 mW
Setup, func, SS                    +5.1 ps                      +5.5 ps
Outline, pins, port budgets        as listed in section 2       unchanged
Obstruction top edge               y 143.924 um                 y 143.987 um
Hand-off SDC                       copies of the mode SDCs      one per mode and corner,
                                                                reference pin resolved
Gate simulation                    24 of 24                     23 of 24
=================================  ===========================  ===========================

The hand-off SDCs of 1.2 are ``sdc/alcester_ldpc_MODE_CORNER.sdc``.
They load in plain OpenSTA without the sign-off tool's procedures, and
give the same worst setup and hold slack at all 164 ports as the mode
SDCs in every mode and corner (Alcester-LDPC Integration, section 1.2).
