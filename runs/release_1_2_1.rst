======================================
Release 1.2.1: Reset Entry and scan_en
======================================

1. Cause
========

Release 1.2 gated s_axis_tready and m_axis_tvalid with rst_n only in
test_mode. In functional mode both fell from the reset tree's leaf,
after E1, so a host with m_axis_tready at 1 took two beats at E0 and E1
of a codeword that the reset then cut, and a beat offered at E1 was
taken and dropped. In test_mode the ports read 0 at E0, but
output_stage popped an entry there and stream_input counted a beat that
the port had refused, because both took the handshake from their own
registers. Both break the AXI4-Stream rule that TVALID is low during
reset and the requirement that no port accepts a transfer while the
logic behind it is in reset (design review R25).

The three sign-off SDCs held scan_en by case analysis, 0 in func and
capture and 1 in shift, so no edge of scan_en was timed to the 11,330
SE pins or the 25 clock-gate test enables, and the capture models gave
scan_en no arc (R26).

2. Fix
======

The top gates both ports with reset_sync's output, which falls with
rst_n because its stages clear asynchronously (and is rst_n in
test_mode), and with the tree's root, which covers E1 of a one-edge
reset, besides the leaf as before. stream_input takes a transfer and
output_stage a pop from the port values (commit ``22c8d92``).

The fall reaches the ports through reset_sync's clear arc, which the
timer follows only when asked. func.sdc and flow.sdc enable the clear
arcs, and func.sdc bounds the fall through the second stage at two
periods (1,776 ps, clock latency ignored, no hold check), since the
input budget would leave 61 ps from the south edge to the west and
east ones. capture.sdc no longer holds scan_en, and flow.sdc bounds
scan_en by capture's budget (3,355 ps) instead of the full 5.0 ns.

A reading of the change before the layout run found that the first
form of the bound matched no path, since the clear arcs were off (R27),
that the bound holds the ports at 0 from E1 for a fall at the end of
its budget but not at E0 (R28, a listed miss), and that the flow's
scan_en bound was looser than capture's (R29). The flow was stopped in
the tree stage for the last two, and run again from the floorplan with
the corrected constraints.

The locked bench expects output beats to go on at E0 and E1, so its
reset run now fails::

    fail run/test=reset: BENCH FAIL cycle 15095: codeword 3: m_axis_tvalid low before beat 30

``patches/bench.patch`` (commit ``0e60534``) checks both ports at 0 at
E0 and E1 (R0 after a one-edge pulse) and adds directed cases to the
reset and testmode runs. Applied to a copy with the RTL of ``558af4f``
it fails three runs, with lines such as::

    fail run/test=reset: BENCH FAIL cycle 3634: s_axis_tready high at E0
    fail run/test=testmode: BENCH FAIL cycle 5274: s_axis_tready high at E1

and on the new RTL all twelve runs pass. Bench, gate simulation,
coverage and mutants now run on that copy (``build/patched/tree``).

3. Run
======

The machine's build folder was empty. ``make views`` ran every stage
from synthesis with the inputs of commit ``22c8d92``, and ``make
signoff SIGNOFF_ARGS=--record`` at commit ``c05659b`` found every stage
up to date by its content stamp and ran the lock check, the sign-off
run on the patched copy and the own checks. The stages are listed in
the following table.

=============  ==================================  ========
Stage          Stamp                               Minutes
=============  ==================================  ========
Synthesis      1_synth.1b8b801a95abf17a            3
Floorplan      2_floorplan.162b78bed77cd370        1
Placement      3_place.410e66784fbca55c            6
Clock tree     4_cts.1c473eb82df1fa5a              21
Route          5_route.dffd5c51a23a4caa            82
ECO            5_eco.b482bd5cbaee2fd0              6
Final, GDS     6_final.bfdc96f7677096fb            8
Views          7_views.6351f0de663e5859            14
Sign-off run   signoff 1.6d, -j 8, --record        28
=============  ==================================  ========

Detailed routing took 54.0 minutes on 12 threads, with a peak of
32.7 GB, and ended with no violation. The ECO stage swapped 27 cells to
a faster flavour and took setup on flow.sdc from -9.0 to +5.2 ps.

4. Results
==========

The sign-off run ended::

    OPEN  mutants      1 of 2 items passed, 1380 s
    SIGNOFF OPEN alcester_ldpc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

The lock check ran on the project itself before it and passed. The
figures of release 1.2 (run record Release 1.2 Commit Run) and of this
run are compared in the following table.

========================================  ========================  ========================
Figure                                    Release 1.2               Release 1.2.1
========================================  ========================  ========================
Setup, func, SS, TT, FF                   +0.2, +119.6, +174.3 ps   +5.2, +103.6, +150.9 ps
Hold, every mode, SS, TT, FF              +32.7, +19.2, +8.4 ps     +22.8, +15.7, +9.3 ps
Setup, shift and capture, SS              +555.6 ps                 +657.4 and +425.4 ps
Timed endpoints, exceptions               72,072, 12                83,427, 13
Fall of rst_n to the ports, func, SS      not timed                 359.2 ps, bound met by
                                                                    +57.2 ps
Standard-cell power, workload at TT       25.6 mW                   25.35 mW
IR drop                                   0.79%                     0.77%
Skew over every sink, SS and FF           58.1, 48.4 ps             57.7, 42.9 ps
Port-register skew                        29.5 ps                   30.0 ps
SLVT share                                0.26%                     0.31%
Cells, synthesized and placed             74,790 and 89,021         74,832 and 88,916
Mutants, all and control                  24, 15                    24, 15, the same survivors
========================================  ========================  ========================

Capture's worst setup path now starts at scan_en and ends at the test
enable of converter.datapath_gate, +425.4 ps at SS. No scan_en path is
among the five worst hold paths of capture at any corner, whose worst
is +9.3 ps at FF. The 11,355 more timed endpoints match the 11,330 SE
pins and 25 clock-gate enables that capture now reaches from scan_en. The fall of rst_n in
func, from the sign-off report at SS::

    0.9146 v input external delay
    1.0403 ^ reset_synchronizer.second_stage_reg/QN (DFFASRHQNx1_ASAP7_75t_R)
    1.2738 v m_axis_tvalid (out)
    1.3310   data required time
    0.0572   slack (MET)

The four-state own check now finds s_axis_tready and m_axis_tvalid
known from cycle 2 of the reset.

5. Not met and not run
======================

- The ports read 0 at E0 only when rst_n falls at least 805 ps before
  E0's mean clock arrival, within 83 ps after the edge before it. A fall
  that uses its whole 355 ps budget holds them at 0 from E1 (R28).
- Mutants stay at 24 of 30 with the same six survivors.
- The locked bench's reset run fails on this RTL and stands in the
  pending list. The patched bench runs in its place.
- The release 1.3 ECO (syndrome weight and one clock entry cell) was
  made on the 1.2 database and is not part of this layout. Its scripts
  run at commit ``558af4f``.
- The checks of the bench act at clock edges, so the time of the fall
  within a cycle is covered by timing alone.

6. Continuous integration
=========================

``.ci/run`` in a fresh clone of commit ``944e835`` with an empty HOME
ended ``5 passed, 0 failed`` in 22 minutes. The first such run, of
``7da18a7``, failed its mutants step at ``make lock``, because a lock
check with nothing to compare judges nothing and fails alone. The
target now runs the design check with it.
