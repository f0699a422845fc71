=====================================
Release Run
=====================================

1. Run
======

A fresh clone of commit ``046d1b6`` with a new, empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` once, from synthesis through
the views, the sign-off run and the own checks. No stage was reused,
stopped or rerun by hand. OpenROAD ran at 8 threads in the flow stages
and 4 threads a session in the views. A clean run of the previous
commit, ``4844241``, had been stopped in detailed routing when the
views changed (run record Derated Timing Models), so that this run
would build the new views.

The stages, their stamps and their times are listed in the following
table. The tree stage and global routing shared the machine with
other work for part of the time.

=============  ==================================  ===========  ============
Stage          Stamp                               Finished     Minutes
=============  ==================================  ===========  ============
Synthesis      1_synth.266fbc6632a3894a            17:04        3
Floorplan      2_floorplan.bde0794adf227daa        17:06        2
Placement      3_place.3e9ca048e6f2266d            17:14        8
Clock tree     4_cts.85fa45eaaf64c58b              17:41        27
Route          5_route.62ea2ef5f20aef1c            19:02        81
ECO            5_eco.880581d5daa15919              19:07        5
Final, GDS     6_final.6d1d0137946e9774            19:14        7
Views          7_views.380fb00fa352ca24            19:22        9
Sign-off run   signoff 1.6d, -j 8, --record        20:03        40
Own checks     make own-checks                     20:26        23
=============  ==================================  ===========  ============

Every stamp equals that of the run record Full Run at the Fixed
Outline, whose stages came from two clones. This run made them again
from nothing, and its results are the same: the logs of the tree, ECO
and final stages match line for line apart from times and memory, and
the final netlist and the extracted SPEF are byte for byte the same,
apart from the SPEF's date line.

2. Sign-off
===========

The sign-off run ended

::

    PASS  rebuilt      19 of 19 items passed, 1 s
    PASS  slack        63 of 63 items passed, 581 s
    PASS  clocks       15 of 15 items passed, 950 s
    OPEN  mutants      1 of 2 items passed, 1514 s
            fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF OPEN alcester_ldpc (not signed off): 27 passed; open: mutants;
        not applicable: lock, frozen, antenna, levels, faults, record

Its ``runs/signoff.csv`` is byte for byte the one of the earlier run,
and every item of its report carries the same text, apart from the nine
rebuilt items of the early models, which are new. The main figures are
listed in the following table.

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup, func, SS                     +5.1 ps
Setup and output setup, TT and FF   +145.0 ps TT, +204.2 ps FF
Hold, every mode                    +1.1 ps SS, +1.5 ps TT, +2.3 ps FF
Port-register skew                  25.3 ps (SS), limit 44.4 ps
Die area                            41,176.6 um2, limit 41,177 um2
IR drop                             0.57% VDD, 0.75% VSS
Power, workload at TT               87.9 mW
Mutants                             24 of 30 (control 16 of 20)
==================================  ==================================

Every own check passed with the figures of the earlier run: the eight
scan chains of 1,416 flops shift intact, no control output is unknown
after reset, SLVT is 0.36% of cells, the skew over every sink is
63.3 ps at SS and 66.5 ps at FF, idle power is 4.8% of full-decode
power (2.066 against 42.834 mW of standard cells), utilization at the
floorplan is 53.04% with an aspect of 1.996, and 84,892 cells are
placed against a plan of 80,000.

3. Not checked
==============

The run was made once. Its figures equal those of the earlier run on
the same stamps, so the flow repeats exactly at 8 threads; other
thread counts were not tried in this run.
