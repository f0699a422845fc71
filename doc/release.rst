=====================================
Alcester-LDPC Release 1.0
=====================================

1. Release
==========

Release 1.0 of the alcester_ldpc macro is the commit tagged ``v1.0``.
Its figures come from the full run recorded in Full Run with the
Changed RTL, made in a fresh checkout with an empty build folder on the
flow of commit ``d85c7da``, whose final database is
``6_final.2d5c5a8da4f93e2a``. The release commit adds only records,
documents, the pending list and the rebuilt views to that flow, none of
which is an input of a flow stage. The
macro is delivered with the views of section 2 and the integration
notes of Alcester-LDPC Integration.

2. Views
========

``make views`` builds the hand-off views from the final database into
``build/alcester_ldpc/views``, and ``make signoff`` builds them before
the sign-off run. The views are listed in the following table.

=================================  ==========================================  =========
View                               Content                                     Committed
=================================  ==========================================  =========
alcester_ldpc.gds                  Layout, SRAM cells empty (kit abstracts)    no
alcester_ldpc.lef                  Abstract: size, pins, M9 supply pins,       yes
                                   obstructions
alcester_ldpc_MODE_CORNER.lib      Timing models of func, shift and capture    yes
                                   at SS, TT and FF
alcester_ldpc.v                    Netlist without fill and tap cells          no
alcester_ldpc_physical.v           Netlist with fill, tap and supply pins      no
spef/alcester_ldpc_CORNER.spef     Extracted parasitics, SS, TT and FF         no
sdc/MODE.sdc                       Constraints of each mode as signed off      no
=================================  ==========================================  =========

The committed abstract and models are compared with the ones just built
by the sign-off run (check rebuilt).

3. Status
=========

The macro is not signed off. Its complete sign-off run passed every
check but the four listed in the following table, which stand in the
pending list with their causes.

==========================  ==================================  ==================
Item                        Figure                              Limit
==========================  ==================================  ==================
Setup, func, SS             -8.9 ps at 1 of 23,916 endpoints    0
Port-register skew, FF      44.5 ps at 1 of 464 registers       44.4 ps
Die area                    41,216 um2                          41,177 um2
Mutants caught              24 of 30                            26 of 30
==========================  ==================================  ==================

The Liberty models leave out the sign-off derates and keep one
clock-to-output table per output, so they are optimistic against the
flat block (Alcester-LDPC Integration, section 5.3). The ECO stage
swaps threshold flavours only.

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
Port timing of the Liberty models    write_timing_model leaves out the 5% derates and
                                     keeps one clock-to-output table per output, the
                                     latest (Alcester-LDPC Integration, section 5.3)
===================================  ==================================================

5. After Release 1.0
====================

The run at the fixed outline (run record Full Run at the Fixed Outline,
final database ``6_final.6d1d0137946e9774``) closes three of the four
open items of release 1.0, as listed in the following table. Its views
replace those of release 1.0 under ``views/``. It is not a release,
because its first stages were reused from another clone rather than
built by one ``make signoff`` from a clean checkout of its own commit.

==========================  ==================================  ==================================
Item                        Release 1.0                         Run at the fixed outline
==========================  ==================================  ==================================
Setup, func, SS             -8.9 ps at 1 endpoint               +5.1 ps
Port-register skew, FF      44.5 ps at 1 of 464 registers       25.3 ps, worst register
Die area                    41,216 um2                          41,176.6 um2
Mutants caught              24 of 30                            24 of 30 (open)
==========================  ==================================  ==================================

The estimates of section 4 and the derates left out of the Liberty
models apply to these views too.
