==========================================
Mirroring Step Made Repeatable
==========================================

1. Cause
========

The placement and tree stages end with ``detailed_placement`` and
``optimize_mirroring`` in the session that placed, repaired and built
the tree. The installed ``optimize_mirroring`` collects each net's box
in a hash map keyed by the net's address, sorts the boxes by wire
length alone with a sort that is not stable, and then mirrors cells
greedily in that order. Boxes of equal length therefore keep the order
of their addresses in memory, which depends on where the session's
earlier steps left its allocations. The OpenROAD pull request "dpl:
make optimize_mirroring deterministic" (number 10573, May 2026) gives
this cause and breaks the ties by net number. The installed build
(26Q2) does not repeat, so it does not hold that change.

2. Stages as released
=====================

The stages of release 1.2 ran again on this machine from the same
inputs at eight threads. Address randomization was switched off with
``setarch -R`` in some runs, and some ran from another working folder
or with one more environment variable of 100 to 200 characters.

Placement, from ``2_floorplan.c2c21eb0bbee5ed7``:

=================================  ===============  ==========  ===========
Run                                Randomization    Mirrored    HPWL after
=================================  ===============  ==========  ===========
``make place``                     on               26,294      575,051.7 um
second run, other build folder     on               26,294      575,051.7 um
third run, other folder and env.   on               26,296      575,051.5 um
=================================  ===============  ==========  ===========

All three gave 581,564.8 um before mirroring. Tree stage, from the
``3_place.odb`` of ``make place`` above (``3_place.9d272a6ed3293c13``):

=================================  ===============  ==========  ===========
Run                                Randomization    Mirrored    HPWL after
=================================  ===============  ==========  ===========
A                                  on               30,553      600,315.4 um
B                                  off              30,552      600,315.4 um
B2, folder name one longer         off              30,553      600,315.4 um
C, one more variable               off              30,551      600,315.6 um
release run                        on               30,552      600,315.5 um
=================================  ===============  ==========  ===========

A copy of the tree script wrote the database just before
``optimize_mirroring`` in each of A, B, B2 and C, and the four files
are equal byte for byte. Everything up to the mirroring step repeats,
and the step alone does not, with or without address randomization.

3. Mirroring in a session of its own
====================================

``optimize_mirroring`` was then run on that saved database in a new
session that read nothing else, seven times: three with randomization,
three without, and one without and with an added variable. Each
mirrored 30,552 instances to 600,315.4 um, and the seven lists of
instance orientations are equal. A session that has just read a
database creates its nets in the order of their numbers, which is the
likely reason. The memory layout itself was not inspected.

The placement and tree stages now end by writing the database
(``3_place_placed.odb``, ``4_cts_placed.odb``) and mirror, check and
report in a second session (``flow/place_mirror.tcl``,
``flow/cts_mirror.tcl``) that reads it before any library. The tree
stage's two counts of instances before the tree and of hold buffers
pass between the sessions in ``4_cts_counts.tcl``. The results are
given in the following table.

====================================  ==============================  ========  ============
Run                                   Database                        Mirrored  HPWL after
====================================  ==============================  ========  ============
``make place``                        ``3_place.ad7cfe55a4a34883``    26,296    575,051.5 um
mirroring session, other folder       the same, byte for byte         26,296    575,051.5 um
``make cts``                          ``4_cts.0cf51263bc1cb7f5``      30,552    600,315.4 um
mirroring session, other folder       the same, byte for byte         30,552    600,315.4 um
tree mirroring on B's saved file,     equal to B's, byte for byte     30,552    600,315.4 um
three runs, other folders
====================================  ==============================  ========  ============

The runs marked other folder ran from another working folder and build
folder, with one more environment variable, and one of the three on
B's file also without address randomization.

The tree stage's reports now come from the second session, which reads
flow.sdc after the tree is final. The copy in the first session had
read it before the balance, pad and trim steps, so its port budgets
counted from an earlier mean register arrival. On B's database the
setup TNS of ``4_cts_setup.txt`` reads -181.2 ps against -178.7 ps,
and the database is the same.

4. Rebuild with the change
==========================

``make views`` then ran the changed flow at commit ``32d101c`` from the
placement above to the views (route ``5_route.05eada70b3c7eda0``, 0
violations, final ``6_final.7b553e69e937b568``, views
``7_views.a87a458567b58462``), and ``make eco-final eco-views`` the
release 1.3 ECO on it (``5_eco.11301b0a52bd7cc0``, final
``6_final.2b73ea56865dfa2b``, slew views
``7_views_slew.390489673bb142d3``). The ECO added 4 slew and 13 hold
buffers and rerouted 627 nets in two windows with no violation, as in
the run of commit ``623590f``.

Every LEF and Liberty file of the ECO equals the committed 1.3 view
byte for byte, so the 1.3 views, which were written from the rebuild of
commit ``76cd058``, are also those of the repeatable flow. The sign-off
of 1.2 as rebuilt (``signoff run --record``) recorded the figures in
the following table, which equal those of the ``623590f`` run.

=======================  =================  =================  =================
Figure                   Release run        ``623590f`` run    This run
=======================  =================  =================  =================
setup_slack_ns           0.000207           0.009089           0.009089
hold_slack_ns            0.008394           0.008428           0.008428
standard_cell_power_mw   25.6072            25.6117            25.6117
power_mw                 81.8219            81.828             81.828
cell_area_um2            11495.3            11495.6            11495.6
wire_length_um           715078             715146             715146
=======================  =================  =================  =================

Its verdict was::

    SIGNOFF OPEN alcester_ldpc (not signed off): 27 passed; open:
    mutants, rebuilt; not applicable: frozen, antenna, levels, faults,
    record

The own checks of 1.2 and of the ECO passed. The ECO's sign-off
(``make eco-signoff eco-views-check SIGNOFF_ARGS=--record``) recorded
the same rows of ``runs/signoff.csv`` as before and ended::

    SIGNOFF OPEN alcester_ldpc_eco (not signed off): 28 passed; open:
    mutants; not applicable: lock, antenna, levels, faults, record

with frozen (7 of 7), equiv, goals (8 of 8) and rebuilt (19 of 19)
passing. Its models agree with the flat block within 2.1 ps with the
BUFx4 drivers and 2.0 ps without, at 2,868 port checks. A local run of
``.ci/run`` at commit ``a1954b9`` in a new clone with an empty home
folder gave 6 passed, 0 failed in 18.1 minutes.

5. Release 1.2 as rebuilt
=========================

The committed 1.2 models come from the release run, whose tree stage
mirrored 30,552 instances to 600,315.5 um. That outcome came from the
address order of one session and cannot be asked for. Three attempts
to rebuild it were made:

==  ==========================================  ==========================================
#   Attempt                                     Result
==  ==========================================  ==========================================
1   the flow as released, on another machine    30,551 mirrored, models differ by up to
    (``runs/signoff_623590f.rst``)              31.2 ps in 234 to 274 entries
2   the tree stage without address              30,551, 30,552 and 30,553 mirrored with
    randomization (section 2)                   the folder name and environment, never
                                                600,315.5 um
3   mirroring in a session of its own           repeats, 30,552 mirrored to 600,315.4 um
    (sections 3 and 4)                          after 26,296 at placement; models differ
                                                in 234 to 274 entries, by up to 31.2 ps
==  ==========================================  ==========================================

The largest difference is a check value of s_axis_tdata[30] in capture
at SS. The LEF agrees, and the committed 1.2 models stay those of the
released database.

6. Not run
==========

Only the two mirroring steps were repeated in full within this record.
A second route stage from the new tree database, in another working
and build folder at 12 threads, wrote global-route and repair reports
equal to the first run's byte for byte, and was stopped in detailed
routing when the session's time ran out. The repeat of detailed
routing and of the stages after it rests on the equal views above. No
``make signoff`` of the changed flow from an empty build folder was
run.
