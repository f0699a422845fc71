=====================================
One Make Signoff of Commit 623590f
=====================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran in a worktree of commit
``623590f`` whose build folder was a new, empty folder. It rebuilt
release 1.2, ran its sign-off and own checks, applied the release 1.3
ECO, and ran the ECO's sign-off, its own checks and the comparison of
its timing models with its flat block. OpenROAD ran at the thread
counts of the flow (12 in the route stage, 8 or 4 elsewhere), and
sign-off at 8 jobs.

The first attempt, in the same folder at commit ``d51b25a``, was killed
by the kernel in the route stage's detailed routing::

    [95718.406787] Out of memory: Killed process 2062 (openroad.bin)
                   total-vm:31695992kB, anon-rss:30963540kB

The router held 31 GB of the machine's 47 GB, and a sign-off run of the
ECO in another build folder held 11 GB beside it. The second attempt
was started at ``623590f`` in the same folder, with nothing else
running during the route stage. The stages before routing do not
depend on any file that changed between the two commits, so make
started again at the route stage. Every later stage ran in this one
invocation.

2. Release 1.2 as rebuilt
=========================

Every stage stamp equals that of the rebuild at commit ``76cd058``
(run record Release 1.3 ECO on the Rebuilt 1.2 Database, section 3),
and its final DEF is equal to that run's byte for byte. The tree stage
again mirrored 30,551 instances, against 30,552 in the release run. The
sign-off ended::

    SIGNOFF FAIL alcester_ldpc (not signed off): 27 passed; failed:
    rebuilt; open: mutants; not applicable: frozen, antenna, levels,
    faults, record

rebuilt compares the committed views of release 1.2, which were written
from the release run's ``6_final.94aeaf1``, with the views that make
wrote from this database. The LEF agrees, and each of the 18 Liberty
models differs in 234 to 274 entries, by up to 31.2 ps (a check value
of s_axis_tdata[30] in capture at SS)::

    fail views/alcester_ldpc_func_SS.lib: 272 entries differ from
    build/alcester_ldpc/views/alcester_ldpc_func_SS.lib:
    alcester_ldpc/m_axis_tready/timing/rise_constraint/values
    (350.01443 against 344.97717), ...

The one instance mirrored differently changes the routed database, so
every model that follows it changes too. The committed models stay
those of the released database, and the miss is now a pending row
(``alcester_ldpc:rebuilt:views/alcester_ldpc_*.lib``). The figures that
sign-off recorded are compared with the release run's in the following
table. The other rows of ``runs/signoff.csv`` are equal.

=====================  =================  =================
Figure                 Release run        This run
=====================  =================  =================
setup_slack_ns         0.000207           0.009089
hold_slack_ns          0.008394           0.008428
standard_cell_power_mw 25.6072            25.6117
power_mw               81.8219            81.828
cell_area_um2          11495.3            11495.6
wire_length_um         715078             715146
=====================  =================  =================

The own checks all passed: eight chains of 1,416 or 1,417 flops, every
control output known after reset, SLVT 0.28%, skew 55.5 ps at SS and
49.4 ps at FF, idle ratio 6.7%, utilization 51.94% at 1.996:1 and
79,545 cells.

3. Release 1.3 ECO
==================

The cone copy found 40 registers, 200 cone cells and 88 leaves, as
before. The ECO stage took 27 minutes and wrote a final DEF that equals
the ECO's earlier one (run record Release 1.3 ECO on the Rebuilt 1.2
Database, section 4) byte for byte: 216 cells of the edit and the entry
cell, 4 slew and 13 hold repairs, 48 removed, 627 nets selected.

The ECO's sign-off, in the patched tree, ended::

    SIGNOFF OPEN alcester_ldpc_eco (not signed off): 28 passed; open:
    mutants; not applicable: lock, antenna, levels, faults, record

frozen (7 of 7), equiv (6 of 6), goals (8 of 8) and rebuilt (19 of 19,
the slew-table models committed under ``eco/views``) passed. mutants
kept the survivors of release 1.2, which stand in the pending list.
Every row of the ECO in ``runs/signoff.csv`` equals the row committed
from the ECO's earlier sign-off byte for byte (setup +4.8 ps, hold
+10.0 ps, standard-cell power 25.65 mW), and its report gives 234 cells
added, 48 removed and 661 nets rerouted, as before. So ``runs/signoff.csv`` keeps those rows, and its 1.2 rows
stay those of the release run.

The own checks passed on the ECO database, and the ECO's models agreed
with its flat block::

    PASS models against the flat block (signoff): 2868 port checks,
         largest difference 2.1 ps, bound 3.0 ps, 0 beyond it
    PASS models against the flat block (ideal): 2868 port checks,
         largest difference 2.0 ps, bound 3.0 ps, 0 beyond it

The second invocation took 4 hours 17 minutes and exited with status 2,
because the 1.2 sign-off failed rebuilt.

4. Not done
===========

The first attempt's kill left this run in two invocations of make on
one build folder, the first of which stopped in the route stage. The
release run's mirroring count (30,552) was not reached on this machine,
so release 1.2 as rebuilt here does not give the release's views.
