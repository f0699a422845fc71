=======================================================
Sign-off of d65c0be: Locked Testbench on the Project
=======================================================

1. Change
=========

The locked testbench now checks both handshake ports, s_axis_tready
and m_axis_tvalid, at 0 at E0 and E1 (R0 after a one-edge pulse) in
every run, and its reset and testmode runs carry the directed
reset-entry cases. Commit ``d65c0be`` copies it into ``tb/``. Its text
equals the previous testbench with the testbench part of
``patches/bench.patch`` applied, which was checked by applying the
patch to the previous file and comparing the two.

With it, the patched copy of the project (``patches/bench.patch``,
``patches/patches.mk``, ``build/patched/tree``) has no use and is gone.
``make bench``, ``make mutants``, ``make coverage``, ``make signoff``
and ``make eco-insert-signoff`` run on the project itself, and the
pending row ``alcester_ldpc:bench:run/test=reset`` is removed, since
nothing fails under it. No RTL, constraint, flow script or view changed.

2. Runs
=======

All runs were given at commit ``d65c0be`` on this machine, with the
build folder of release 1.2.1's stages (run record Release 1.2.1: Reset
Entry and scan_en).

- ``signoff lock``: LOCK PASS, 0 of 458 locked files missing or
  changed.
- ``make bench CORES=6``: lock 3 of 3, design 14 of 14, bench 15 of 15.
  Throughput 680.2 Mb/s.
- ``make mutants CORES=4``: lock, design, coverage and bench pass;
  mutants open, 24 of 30 caught (one set aside), control 15 of 20
  passes. The survivors are 3, 9, 10, 27, 28 and 30, and in control 92,
  94, 103, 106 and 108, as in release 1.2.1's run.
- ``make coverage CORES=4``: 100% of 1,403 lines, 99.54% of 433
  branches (431; the two else branches at decode_core.sv lines 526 and
  552 are not reached).
- ``make signoff SIGNOFF_ARGS=--record CORES=8``: make found every
  stage up to date by its content stamp (``6_final.bfdc96f7677096fb``,
  ``7_views.6351f0de663e5859``) and ran the sign-off run and the own
  checks.

3. Sign-off
===========

The sign-off run ended::

    SIGNOFF OPEN alcester_ldpc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The lock check now runs inside the sign-off run, which is why 28 checks
passed where release 1.2.1's run on the patched copy had 27 and listed
lock as not applicable. Bench 15 of 15 and gate simulation 24 of 24
passed with the locked testbench. The 20 recorded figures equal those
of release 1.2.1's run, so ``runs/signoff.csv`` did not change: setup
+5.176 ps and hold +9.278 ps, 83,427 timed endpoints, 13 exceptions,
standard-cell power 25.346 mW, 74,832 synthesized cells.

Every own check passed with the figures of release 1.2.1's run: eight
chains of 1,416 and 1,417 flops intact, both handshake ports known from
cycle 2, SLVT 0.31%, skew 57.7 ps at SS and 42.9 ps at FF, idle 2.206
mW against 33.971 mW in decode (6.5%), utilization 51.94%, aspect
1.996.

4. Bad input
============

The locked testbench was run (``signoff run --only design,bench``, three
threads) on a copy of this commit with the RTL of ``558af4f``, which is
release 1.2's. Three runs failed, one for each case below::

    fail run/test=framing: BENCH FAIL cycle 7288: s_axis_tready high at E0
    fail run/test=reset: BENCH FAIL cycle 3634: s_axis_tready high at E0
    fail run/test=testmode: BENCH FAIL cycle 5274: s_axis_tready high at E1

5. Continuous integration
=========================

``.ci/run`` in a fresh clone of commit ``d65c0be`` with an empty HOME
ended ``5 passed, 0 failed`` in 17 minutes; its mutants step runs the
locked testbench on the project itself.

6. Not met and not run
======================

- Mutants stay at 24 of 30 with the same six survivors (pending row).
- The ports read 0 at E0 only when rst_n falls at least 805 ps before
  E0's mean clock arrival (design review R28).
- The flow stages were not run again, since none of their inputs
  changed.
