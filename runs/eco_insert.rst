=================================
ECO Insertion on the Routed Block
=================================

1. Stage
========

The ECO insertion adds and resizes cells on the routed database and
reroutes only the nets that they touch. It is the make target
``eco-insert``, and it is no input of the final stage, which keeps
reading ``5_eco.odb``. By default it reads ``5_eco.odb`` after the
flow's ECO stage. With ``ECO_INSERT_DB`` it reads any routed database
and runs no flow stage. Every session runs OpenROAD on four threads, and
the sessions are listed in the following table.

================================  ==================================  =================================
Script                            Reads                               Writes
================================  ==================================  =================================
``flow/eco_insert_extract.tcl``   input database                      its SPEF
``flow/eco_insert.tcl``           input database and its SPEF         edit database and DEF, nets to
                                                                      reroute, guides, wire prints
``flow/eco_insert_route.tcl``     DEF, nets to reroute, guides        new wires, router figures
``flow/eco_insert_splice.tcl``    edit database, new wires            ``5_eco_insert.odb``
``flow/eco_insert_extract.tcl``   ``5_eco_insert.odb``                ``5_eco_insert.spef``
``flow/eco_insert_report.tcl``    ``5_eco_insert.odb`` and its SPEF   ``reports/5_eco_insert.txt``
================================  ==================================  =================================

The procedures that the sessions share are in ``flow/eco_wires.tcl``
(wire shapes, prints, dumps and guides) and ``flow/eco_figures.tcl``
(extracted timing and figure files).

2. Edits
========

The edit session times the input database on its own extraction, at the
slow and fast corners with ``flow.sdc``, and reads the SPEF before the
SDC and again after it, as the flow's ECO stage does. Global routing is
opened in incremental mode with the routing stage's layers and
reserves, so that every net that the edits change gets guides. The
edits then run in the following order.

1. ``repair_design`` with 10% slew and capacitance margins, since the
   new nets are timed without wire until they are routed and extracted.
2. ``repair_timing -hold`` to the hold margin, with HB1 and HB2 freed as
   in the tree stage, at most 2% new buffers and 75% utilisation.
3. An HB1 from ``insert_buffer`` in front of every endpoint that the
   repair leaves under the margin (RSZ-0064), swapped for an HB2 where
   HB1 is short. A cell that takes the endpoint's setup slack below zero
   is removed again.
4. The legaliser, with every unchanged placed cell locked, so that only
   new and resized cells move. The locked cells are PLACED again after
   it.

The hold margin is 9 ps over the SDC's 8 ps hold uncertainty. The next
release must keep 6 ps at sign-off, the two-corner session reads port
paths 1.2 ps above a one-corner view (Hold Margin of the Release
Commit, section 5), and about 2 ps is left for the new nets.
``ECO_INSERT_MARGIN`` sets another margin.

3. Nets rerouted
================

A net is rerouted for one of the reasons in the following table. Its
wire is destroyed in the edit session, and every other net keeps its
wire.

===========  ===========================================================
Reason       Net
===========  ===========================================================
new          made by the edits
pins         a pin joined or left it
moved        a cell on it moved or changed outline (flavour swaps keep
             the outline and do not count)
unwired      two pins or more and no wire in the input database
crossing     a wire shape on M1 or M2, or a V1 or V2 via, over a new or
             moved cell, where it would block that cell's pins
freed        on the cell of a pin that the router found without an
             access point (DRT-1231)
===========  ===========================================================

4. Router session
=================

The router's session reads the edit session's DEF with the layout views
alone. Every net that keeps its wire is made special. Each shape of its
wire becomes a special box of shape type COREWIRE, and the wire is
destroyed, so that the router takes the net for fixed metal and does
not route it. The shapes are read from the wire's opcodes as the
database's shape iterator reads them, and each segment and via is
checked against ``dbWire getShape`` on the way. The router extends a
box of type NONE by half its width at both ends, and it refuses a box
that is odd in both directions, so such a box is laid as two boxes one
unit narrower. The edit session leaves the placement blockages out of
the DEF, since the writer gives them both SOFT and PARTIAL and the
reader refuses that.

The nets to reroute get their guides back from the edit session's
global route, and ``detailed_route`` runs with the routing stage's
layers for at most 64 iterations. When it stops with DRT-1231, the make
target adds the named pin to ``5_eco_insert_freed.txt`` and starts the
session again. Every net on that pin's cell, and every kept wire on M1
or M2 over the cell, is then rerouted as well. There are at most four
attempts.

5. Splice and checks
====================

The router's session writes each new wire as the encoder steps that
made it, with layers, vias and rules by name, and with a print of its
shapes. The splice session replays those steps into the edit database
and writes ``5_eco_insert.odb``. The wires are spliced into the
database, not into a DEF, so the database keeps all that a DEF does not
carry. A print is a checksum over a net's sorted shapes, each with its
layer and rectangle or its via and origin, patch rectangles included.
The stage fails on any of the following:

* a spliced wire whose print differs from the router's,
* a net outside the rerouted set whose print differs from the input
  database's,
* a rerouted net that had a wire, or is new, and has none after,
* any marker in the router's report, or no report,
* a router stop other than DRT-1231, or a fourth DRT-1231 stop,
* a missing figure, or a line of a hand-off file that does not parse,
* an extraction that writes no SPEF.

The report lists cells inserted and resized, nets rerouted by reason,
the count of nets whose wire changed and of nets with the input's wire,
the router's time and violations for each attempt, setup and hold WNS
and TNS and the slew, capacitance and fanout violators before the
edits, in the edit session and after the new wires are extracted, and
each session's peak memory.

Each check was seen to fail once on a bad input: a kept net's print
changed by one in the input's prints, one routed net left out of the
new wires, one point of a new wire moved by one unit, a router report
holding one marker, no router report, an edit figure left out, an
unparsed line in a figure file, and an extraction of a database without
wires. The DRT-1231 loop of the make target was run with a stand-in
router that stopped twice, and its freed list then held both pins. The
whole chain ran end to end on the tree stage's database with a test
wire on every net and a stand-in router. The splice then found 178 nets
changed and 87,606 nets with their input wire, and the report was
complete.

6. Commands
===========

The stage reads the flow's ``5_eco.odb`` at the default margin, or a
copy of a routed database at another margin, as follows::

    make eco-insert
    make eco-insert ECO_INSERT_DB=build/alcester_ldpc/5_route.odb ECO_INSERT_MARGIN=15

Its products in the build folder are listed in the following table.

=============================================  ===================================
File                                           Content
=============================================  ===================================
``5_eco_insert.odb``                           ECO database with the new wires
``5_eco_insert.spef``                          its extraction
``reports/5_eco_insert.txt``                   the stage's figures
``reports/5_eco_insert_drc.rpt``               router report of the last attempt
``reports/5_eco_insert_changed_nets.txt``      nets whose wire changed
``reports/5_eco_insert_endpoint_cells.txt``    endpoint hold cells and their pins
``logs/5_eco_insert*.log``                     one log for each session and attempt
=============================================  ===================================

7. Runs
=======

Both runs read copies of the routed database ``5_route.37579172ac0acad7``
of the run of commit ``dd87a18``, or of its ECO stage
``5_eco.a7d55977c6e6747e``, on four threads. The run on ``5_route.odb``
took a hold margin of 15 ps, so that the repair would insert many
cells. The run on ``5_eco.odb`` took the stage's 9 ps, under which the
ECO stage's database still had 13 hold endpoints. The timing columns are
the edit session's, on the input's extraction with the new nets timed
without wire. Their figures are listed in the following table.

======================================  =====================  =====================
Figure                                  5_route, 15 ps         5_eco, 9 ps
======================================  =====================  =====================
Slew buffers (RSZ-0038, at 288 ps)      12                     11
Cells resized (RSZ-0039)                1                      1
Hold endpoints found (RSZ-0046)         236                    13
Hold buffers inserted (RSZ-0032)        237                    13
Endpoint hold cells (insert_buffer)     0                      0
Legaliser displacement, total and max   284.6 um, 19.5 um      167.2 um, 14.6 um
Nets rerouted                           817                    73
  new                                   249                    24
  pins changed                          240                    23
  cell moved or resized                 1                      2
  wire over a changed cell              327                    24
Setup WNS before and in session         -18.6 to -18.6 ps      +4.8 to +4.8 ps
Setup TNS before and in session         -22.2 to -18.6 ps      0 to 0 ps
Hold WNS before and in session          -2.1 to +15.0 ps       +4.5 to +9.0 ps
Slew violators at 320 ps                0 to 0                 0 to 0
Extraction                              0.5 min                0.5 min
Edit session                            6.0 min, 5,175 MB      3.7 min, 5,170 MB
Router session to its first pass        5.5 min                not run
Router first pass                       stopped at 20%         not run
======================================  =====================  =====================

The router's session was run five times on the 817 nets of the first
run. Each took about five minutes from its start to the router's first
pass, of which pin access (4,564 pins, 358 patterns) took four, and
track assignment took 11,028 wires against 688,400 in the full route of
the same run.
The first pass found no violation while it ran, but its memory rose with
the share of the die that it had covered. The sessions are listed in
the following table.

=====  ==========================================  =================  =================  ==========================
Run    Held wires                                  At 10%             At 20%             End
=====  ==========================================  =================  =================  ==========================
1      as special nets, router layer options       not reached        not reached        DRT-0509 stop
2      89,777 as special nets, whole die           7,215 MB, 0:29     12,887 MB, 1:17    stopped over 14 GB
3      as 2, cells and shapes over 5 um from any   7,078 MB, 0:31     12,763 MB, 1:14    stopped over 14 GB
       guide removed (14,971 cells)
4      as 2, cells and shapes over 0.5 um from     5,635 MB, 0:26     10,491 MB, 1:03    432 violations at 60%,
       any guide removed (53,774 cells)                                                  15,847 MB, stopped
5      every kept shape on one special net         7,243 MB, 7:20     not reached        stopped
=====  ==========================================  =================  =================  ==========================

Run 1 passed ``-bottom_routing_layer`` and ``-top_routing_layer`` to
``detailed_route``, which the installed router refuses::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The session now sets its layers with ``set_routing_layers``. In runs 2
and 3 the pass reached 20% within 80 seconds::

    Completing 20% with 0 violations.
    elapsed time = 00:01:17, memory = 12886.52 (MB).

Removing the cells and wires away from the guides (runs 3 and 4) saved
little memory, and in run 4 violations appeared, whose markers were not
read. One special net in place of 89,777 (run 5) left memory as it was
and made the pass fifteen times slower. The pass therefore costs memory
by the area of the die that it covers, not by the nets or wires in it.
The full route of the same run held 12,480 MB at 10% of its first pass
and 32,709 MB at its peak, so a router session on the whole die needs
well over 14 GB whatever is held. The window and one-net variants are
not in the stage.

8. Not checked
==============

No ``5_eco_insert.odb`` was written from a real route, so the following
were not checked on this block: the router's violation count, the
DRT-1231 retry with the real router, the splice of real wires and the
count of nets whose wire changed against the input, the extraction and
timing of the new wires at either corner, the final stage and sign-off.
The endpoint ``insert_buffer`` step was not reached in either run, since
``repair_timing`` met the margin. It ran on the tree stage's database
with its endpoint threshold at 14 ps over a repair at 9 ps, where it
placed 243 HB1 cells and took one out again for setup. The held-special method itself was not seen to finish on
this block. It would need the router's session cut to a part of the die
small enough for 14 GB, with the die area, cell rows, tracks and GCell
grid cut to match and the wires of one part held in the next, or a
machine on which the session may take about 30 GB.

9. Earlier attempt
==================

The stage's first form edited, legalised and destroyed the touched
nets' wires as this one does, but ran ``detailed_route`` on the whole
routed database in the edit session, with every other net kept as an
ordinary routed net and guides only on the nets to reroute. It read a
copy of the release build's routed database ``5_route.62ea2ef5f20aef1c``
on four threads, with a hold margin of 15 ps. Its figures are listed in
the following table.

=======================================  =============================
Figure                                   15 ps margin
=======================================  =============================
Slew buffers (RSZ-0038, at 288 ps)       13
Hold buffers inserted (RSZ-0032)         359
Legaliser displacement, total and max    241.7 um, 19.2 um
Router pin access                        12.5 min
Router first pass                        44.9 min, 990 violations
Router 1st iteration                     807 violations at 40%, stopped
Session peak memory                      35.6 GB
=======================================  =============================

The first pass built a worker for every tile of the die and took about
as much time and memory as a full route::

    [INFO DRT-0199]   Number of violations = 990.
    [INFO DRT-0267] cpu time = 02:51:52, elapsed time = 00:44:52, memory = 33114.11 (MB), peak = 34644.39 (MB)

A second run at 9 ps, and the stage in the full run of commit
``998ae3b`` (697 violations after the first pass, 74 in the 6th
iteration after 30 minutes), were stopped in the router for the same
reason. That cost led to the present method, in which the kept wires
are special and the router routes only the listed nets.
