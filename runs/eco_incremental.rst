======================================
ECO with New Cells on the Routed Block
======================================

1. Run
======

The ECO stage (``flow/eco.tcl``) was extended to repair slew, hold and
setup with new and resized cells on the routed database, to legalise
only those cells and to reroute only their nets. It was run six times
with ``make eco`` on the routed database ``5_route.d60a67dc7f3f92b2``
of the run ``6_final.cd07a3b439cfc2a9`` (``full_a37c9c3.rst``), with
the flow of the branch that carries this record. Each run stopped in
the router's first pass, so no ECO database was written. The repair,
the legalisation and the choice of nets to reroute finished in every
run, with the same result each time.

2. Repair
=========

The ECO session times the design on the SPEF of the routed wires at both
corners (``flow.sdc``). The repair steps gave the following lines:

::

    [INFO RSZ-0034] Found 31 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 29 buffers in 29 nets.
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
            0 |   0 |  0 | 0 | +0.0% | -6.380 | -14.747 | converter.half1_posterior[0]_reg/SI
        final |   0 | 20 | 0 | +0.0% |  5.223 |   0.000 | converter.half1_posterior[96]_reg/SI
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
           0* | ... |  -11.799 | -28.4 | -27.8 | 5 | decoder.posterior.write_data\[16\]_reg/D
        final | ... |    3.177 |   0.0 |   0.0 | 0 | _086681_/D
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0043] Swapped pins on 2 instances.

The slew count is taken against 288 ps, since the repair keeps 10% of
the 320 ps limit in hand for the new wires. Every repair warns
``EST-0027 no estimated parasitics``: the routed nets keep their SPEF,
and the new nets are timed without wire. The threshold-voltage swaps
that follow found no setup miss left. Of the 49 new cells (29 slew
buffers and 20 HB1 or HB2 hold buffers), the legaliser moved 51 cells,
by 182.1 um in all and 16.8 um at most, with every other cell locked.
The stage then destroyed the wires of the 56 nets whose pins changed or
whose cells moved or were resized, so 113 nets had no wire before
detailed routing (49 new, 56 rewired, 8 that the routed database left
without a wire).

The stage took about five minutes from its start to the router (half a
minute of extraction), and the router's pin access took three more on
eight threads and seven on four. Up to the router's first pass the
session held 5.3 GB.

3. Detailed routing
===================

3.1 Kept wires
--------------

The installed router (OpenROAD 26Q2) keeps existing wires by itself. A
net whose wire is ROUTED or FIXED in the database is read as routed,
and while any such net exists, the first three passes, which would rip
up every net in each window, only route the nets without a wire. The
fourth and later passes repair markers near where they lie. The 18th
pass rips up every net in its windows again unless some net's wire is
FIXED, so the stage stops the router after 17 passes. A net without a
wire is routed from its guides, so the stage leaves guides only on the
113 nets to be routed.

Two probes on the routed database showed that global routing does not
destroy wires: the database held 94,278 wires before and after a
``global_route -start_incremental`` and ``-end_incremental`` pair with
no edit, and after a full ``global_route``. The earlier ECO that redrew
every net was not reproduced. Its 1.1 million markers at 30% of the
first pass fit a first pass that found no net with a wire.

3.2 Memory
----------

The first pass builds a worker for every tile of the die, whatever the
number of nets to route, and its memory rose past 25 GB within four
minutes in every run that reached it. The runs are listed in the
following table.

=====  ================================  ========  ==========  ===========
Run    Change                            Threads   Wires kept  At 10%
=====  ================================  ========  ==========  ===========
1      every net keeps its guides        8         94,222      17,490 MB
2      guides only on the 113 nets       8         94,222      16,906 MB
3      as 2, MALLOC_ARENA_MAX=2          4         94,222      not reached
4      wires 20 um from guides detached  8         84,919      16,343 MB
5      wires 6 um from guides detached   8         51,385      14,964 MB
6      as 5                              4         51,385      13,806 MB
=====  ================================  ========  ==========  ===========

Clearing the guides cut track assignment from 418,490 and 307,036 wires
to 791 and 638. In run 3 the pin access step had not ended after 16
minutes (3 minutes on eight threads), and the run was stopped. The
others were stopped at 25 GB. Detaching the wires that lie out of every
routing window saved little, and four threads in place of eight only
slowed the growth: runs 5 and 6 reached 23,689 MB and 22,378 MB at 20%
of the pass. The first full routing of this block took 12,165 MB at 10%
of its first pass and 30,104 MB at its peak (``5_route.log``), so the
pass costs about as much memory as a full route, however few nets it
routes.

4. Results
==========

The figures before the ECO and the ECO session's own figures, before
any new wire was drawn, are compared in the following table. The
figures after routing and extraction do not exist.

==============================  ====================  ===================
Figure                          Before                ECO session
==============================  ====================  ===================
Hold, FF (sign-off)             -6.4 ps, 7 endpoints  not measured
Hold WNS, flow.sdc              -6.4 ps               +5.2 ps
Setup WNS, flow.sdc             -11.8 ps              +3.2 ps
Setup, SS (sign-off)            -3.3 ps               not measured
Slew over 320 ps, SS            15 (worst 423 ps)     not measured
Slew over 320 ps, FF            11                    not measured
Slew over 320 ps, TT            6                     not measured
Nets whose wire changed         0                     not measured
Router violations               0                     not measured
==============================  ====================  ===================

The before column is from the ECO session of ``5_eco.51760c919d2f4290``
and the sign-off run of ``6_final.cd07a3b439cfc2a9``. A session on
that final database with its extracted SPEF and ``func.sdc`` gave the
same slew counts at SS and FF.

5. Open
=======

No ECO database was written, so the new cells' wires, their extracted
timing at either corner, slew at TT, SS and FF, the count of nets whose
wire changed, the router's violation count, the final stage and
sign-off were not checked. The count of changed wires compares a
checksum of each net's points and vias, with their layers, its length
and its number of patch rectangles, before and after routing. It was
seen to fail once on a bad input: with one wire of the routed database
destroyed, it reported exactly that net. It reads the size of no patch
rectangle, so a change to a patch alone would go unseen. The stage
fails when the router writes no report of its violations, which was
seen once with the report removed.

The router's first pass on this block needs about as much memory as a
full route (30 GB), so the stage cannot run beside another flow on this
machine in its present form. Routing the new nets with the kept nets
made special, in a session of its own, would avoid the pass over every
tile, and has not been tried.

6. In the full run
==================

The stage ran once more in the full run of commit ``998ae3b``, on its
routed database ``5_route.0410fc7e027a988f``, after the clock trim,
with nothing else on the machine. Its repair found 4 slew violations
(3 buffers), no hold violation and 40 setup misses (25 resizes, 4 pin
swaps), and left 61 nets without a wire, with 63,679 wires detached.
The router's figures are listed in the following table.

=====================  ===========  ==========
Router pass            Violations   Clock time
=====================  ===========  ==========
First pass             697          08:04 to 08:16
1st iteration          107          08:16 to 08:25
6th iteration          74 at start  stopped at 08:34
=====================  ===========  ==========

The stage was stopped, since it may leave no violation and the run
could not wait for the remaining ten passes, and the flow went back to
threshold-voltage swaps after the clock trim (commit "ECO: back to
flavour swaps with the clock trim"). Inserting cells on the routed
database therefore remains open: the router's first pass over every
tile takes about as much memory and time as a full route, and the
violations that it leaves next to the detached and kept wires are not
understood.
