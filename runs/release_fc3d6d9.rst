=====================================
Release Commit Run
=====================================

1. Run
======

A fresh clone of the release commit ``fc3d6d9`` (tag ``v1.1``) with a
new, empty build folder ran ``make signoff SIGNOFF_ARGS=--record``
once, on a newly installed machine, from synthesis through the views,
the sign-off run and the own checks. No stage was reused, stopped or
rerun by hand. OpenROAD ran at 8 threads in the flow stages and 4
threads a session in the views. The run repeats the release run of
commit ``046d1b6`` (run record Release Run) at the commit that carries
the release's README, so that the release commit has a clean run of
its own.

The stages, their stamps and their times are listed in the following
table. Synthesis and placement ran beside a CI run, and the sign-off
run and the own checks beside the comparison of section 4.

=============  ==================================  ===========  ============
Stage          Stamp                               Finished     Minutes
=============  ==================================  ===========  ============
Synthesis      1_synth.266fbc6632a3894a            20:54        3
Floorplan      2_floorplan.bde0794adf227daa        20:55        1
Placement      3_place.3e9ca048e6f2266d            21:02        7
Clock tree     4_cts.85fa45eaaf64c58b              21:28        26
Route          5_route.62ea2ef5f20aef1c            23:24        116
ECO            5_eco.880581d5daa15919              23:33        9
Final, GDS     6_final.6d1d0137946e9774            23:47        14
Views          7_views.380fb00fa352ca24            00:04        17
Sign-off run   signoff 1.6d, -j 8, --record        00:58        54
Own checks     make own-checks                     01:43        45
=============  ==================================  ===========  ============

Every stamp equals that of the release run. Detailed routing took 116
minutes against 81 there, on a different machine, and reached 0
violations as before. The ECO stage reported the same figures::

    cells swapped to a faster flavour                  21
    setup WNS, flow.sdc, both corners, ps          -7.4 ->        5.1
    hold WNS, flow.sdc, both corners, ps           -5.5 ->        2.3

2. Sign-off
===========

The sign-off run ended

::

    PASS  rebuilt      19 of 19 items passed, 2 s
    PASS  slack        63 of 63 items passed, 1118 s
    OPEN  mutants      1 of 2 items passed, 2256 s
    PASS  rtl          7 of 7 items passed, 3207 s
    SIGNOFF OPEN alcester_ldpc (not signed off): 27 passed; open: mutants;
        not applicable: lock, frozen, antenna, levels, faults, record

The ``runs/signoff.csv`` that it wrote is byte for byte the committed
one, and the rebuilt check found the LEF abstract and the 18 Liberty
models built in this run equal to those committed from the release
run. The figures of the README therefore hold for the release commit
as they stand. The same six mutants survive (3, 9, 10, 27, 28 and 30),
and 16 of 20 control mutants are caught.

Every own check passed with the figures of the release run: the eight
scan chains of 1,416 flops shift intact, no control output is unknown
after reset, SLVT is 0.36% of cells, the skew over every sink is
63.3 ps at SS and 66.5 ps at FF, idle power is 4.8% of full-decode
power (2.066 against 42.834 mW of standard cells), utilization at the
floorplan is 53.04% with an aspect of 1.996, and 84,892 cells are
placed against a plan of 80,000. The whole target took 293 minutes.

3. Mutant proofs
================

Before the run, ``signoff run --only design,bench,mutants`` was started
in a scratch clone with patience raised from 3 to 10, to see whether
the proofs would decide the six survivors with more time. The proof
command that the run wrote kept ``prlimit --cpu=20`` as at patience 3,
so patience does not reach that limit, and the run was stopped before
its verdict. The configuration keeps patience at 3. The pending row of
mutants states the cause of each survivor, by its number in
mutants.csv.

4. Models in test modes
=======================

``make views-check`` now takes each mode as well as each corner
(flow/views_check.tcl reads MODE, and the model session sets the
mode's period, case values and port budgets). It ran on the views of
this run, one corner at a time, 36 sessions in all. The func results
are the same as in the run record Derated Timing Models. The shift and
capture models agree with the flat block at every port whose paths
start or end at a register, as the func models do. In test_mode rst_n
also reaches s_axis_tready and m_axis_tvalid through the handshake
gates, and the models are pessimistic on those combinational arcs, as
listed in the following table for the runs without input drivers.

=======  =====================  =====================  ====================
Corner   rst_n, setup           rst_n, hold            Outputs from rst_n,
                                                       setup
=======  =====================  =====================  ====================
SS       -18.7                  -1.0                   -18.7 to -12.8
TT       -12.4                  -0.7                   -12.4 to -9.1
FF       -6.9                   -0.7                   -9.0 to -6.9
=======  =====================  =====================  ====================

Differences are model slack less flat slack, in ps. With the BUFx4
drivers of the SDC, the register-bound outputs come out early in the
models by the same amounts as in func (up to 5.6 ps at SS).

5. Not checked
==============

The run was made once on this machine. The sessions of section 4 were
run by a loop over the same commands as the make target, beside the
sign-off run, and ``make views-check VIEWS_CORNERS=FF
VIEWS_MODES=capture`` then ran the target itself for one corner and
mode, with the same results. The early models are read only for min
paths, as before.
