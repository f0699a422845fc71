============================================
ECO: Hold and Slew Cells on the Routed Block
============================================

The stage described here was tried in a scratch copy of the flow and is
not in ``flow/eco.tcl``, because its router never finished. The flow's
ECO stage still swaps threshold flavours and trims clock branches only.

1. Stage
========

After the clock trim and the flavour swaps, the ECO stage
(``flow/eco.tcl``) now repairs slew, capacitance and fanout with
``repair_design`` (10% margin) and hold with ``repair_timing -hold`` on
the routed database, timed on the extracted SPEF at both corners. HB1
and HB2 are freed as in the tree stage. Endpoints that the repair leaves
(RSZ-0064) get an HB1 of their own through ``insert_buffer``, or an HB2
if that is short, as long as setup slack stays positive. The legaliser
then places the new cells with every unchanged cell locked. The wires of
every net whose pins changed or whose cells moved or changed outline are
destroyed, inside a ``global_route -start_incremental`` and
``-end_incremental`` pair, and only those nets keep their guides. The
router then runs for up to 17 passes. A DRT-1231 stop destroys the wire
of the named net, restores its guides and runs the router again, up to
three times. The stage fails when the router leaves any violation, and
writes ``5_eco_insert.txt`` with its figures.

The hold margin is 9 ps over the SDC's 8 ps uncertainty. Sign-off must
keep 6 ps of hold slack. On the release build it read +1.1 ps at SS
where the ECO session read +2.3 ps, so 7.2 ps would be enough for the
wires that exist, and about 2 ps is added for the new ones.

2. Runs
=======

Both runs read a copy of the release build's routed database
``5_route.62ea2ef5f20aef1c``, with the stage's own
extraction, on four threads. The first run took a hold margin of 15 ps
so that the repair would insert many cells. The second took the flow's
9 ps. Their figures are listed in the following table.

=======================================  ==================  ==================
Figure                                   15 ps               9 ps
=======================================  ==================  ==================
Slew buffers (RSZ-0038, at 288 ps)       13                  13
Hold endpoints found (RSZ-0046)          348                 29
Hold buffers inserted (RSZ-0032)         359                 30
Endpoint hold cells (insert_buffer)      0                   0
Cells resized                            0                   0
Legaliser displacement, total and max    241.7 um, 19.2 um   87.4 um, 17.6 um
Nets rerouted                            not written         85
Hold WNS before and after, flow.sdc      +2.3 to +15.0 ps    +2.3 to +9.0 ps
Setup WNS before and after, flow.sdc     +5.1 to +5.1 ps     +5.1 to +5.1 ps
Slew violators at 320 ps                 0 to 0              0 to 0
Router pin access                        12.5 min            not run
Router first pass                        44.9 min, 990       not run
Router 1st iteration                     807 at 40% (stop)   not run
DRT-1231 stops                           none                not run
Session peak memory                      35.6 GB             not measured
=======================================  ==================  ==================

The after figures are from the ECO session, with the new nets timed
without wire (EST-0027). The count of rerouted nets in the first run was
only written after the router by that version of the stage, which now
writes it before the router starts.

3. Router
=========

The router kept the existing wires, and track assignment took 5,041
wires against 843,693 in the full route. Its first pass, however, built
a worker for every tile of the die and ended with 990 violations:

::

    [INFO DRT-0199]   Number of violations = 990.
    Short                0    134      3     80      1     48      5     11      0    122      0
    [INFO DRT-0267] cpu time = 02:51:52, elapsed time = 00:44:52, memory = 33114.11 (MB), peak = 34644.39 (MB)

Its 1st iteration again visited every tile, at about 4 minutes for each
tenth, and was stopped at 40% with 807 violations, since another full
route was due on the machine. The markers were not read, so it is not
known which nets they lie on. At this rate the 17 passes would take
about twelve hours.

The second run was stopped when the router began, since its first pass
would have needed about 35 GB alongside the other route.

4. Not run
==========

No ECO database was written in either run, so the following were not
checked: the count of nets whose wire changed against the input
database, the router's violation count, the DRT-1231 retry, the wires
and extracted timing of the new cells at any corner, the final stage
and sign-off. The endpoint ``insert_buffer`` step was not reached,
since ``repair_timing`` met both margins. The stage is not fit for the
flow as it stands: the router's passes over every tile cost about as
much time and memory as a full route, whatever the number of nets.
