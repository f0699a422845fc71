=====================================
Full Run to GDS and Sign-off
=====================================

1. Run
======

This is the first run of the frozen RTL (commit ``67357a8``) from
synthesis to GDS, followed by the complete sign-off run and the
project's own checks. The stages are ``1_synth.7796665466bbed58``,
``2_floorplan.25f2b955605829ce``, ``3_place.060314cf93b90c10``,
``4_cts.2d489ac737175806`` and ``5_route.19c2257cf08cbb28``. The final
stage was run by hand from the routed database after a Tcl error in
its summary (``final.tcl`` fixed in commit ``211b6d5``), and the GDS was
streamed by ``flow/def2gds.py``. The flow scripts were those of commit
``c27bcd5``. Sign-off read the SDCs of commit ``ad320ae``, whose rst_n
bound is two periods.

The verdict was SIGNOFF FAIL, with 20 checks passed, 7 failed and the
mutant score open:

::

    FAIL  slack        59 of 63 items passed, 634 s
    FAIL  clocks       14 of 15 items passed, 984 s
    FAIL  electrical   15 of 19 items passed, 628 s
    FAIL  drc          3 of 4 items passed, 966 s
    ERROR gatesim      0 of 2 items passed, 61 s
    ERROR power        0 of 1 items passed, 328 s
    ERROR ir           0 of 1 items passed, 328 s
    PASS  lvs, routing, rtl, equiv, structure, crossings, placement,
          grid, macros, parasitics, corners, sdc, constrained,
          exceptions, size, goals, bench, coverage, design, lock

2. Timing
=========

The slack in every mode and corner, from sign-off's extracted
parasitics, is listed in the following table (ns).

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     -0.018      +0.147      +0.204      +0.002      +0.001      -0.002
shift    +2.474      +2.618      +2.687      +0.002      +0.001      -0.002
capture  +2.474      +2.618      +2.687      +0.002      +0.001      -0.002
=======  ==========  ==========  ==========  ==========  ==========  ==========

The func setup misses at SS are 46 of 23,892 endpoints, 0.362 ns in
all, from ``decoder.posterior.write_half_reg``. The hold misses at FF
are 3 endpoints from scan_in[5] into scan inputs. Clock latency is
490 ps, the clock skew that sign-off reports over registers 169 ps,
and the port-register skew 79.5 ps against its 44.4 ps bound.

3. Layout
=========

The layout figures are listed in the following table.

==============================  ==============================
Figure                          Value
==============================  ==============================
Cells placed (with taps)        89,288
Logic cells                     79,395
Cell area                       11,633 um2
Utilization (cells and macros)  58.4%
Core, die                       39,341 um2, 41,177 um2
Global-route overflow           0
Router violations               0 (7 iterations, 55 min)
Wire length, vias               730,847 um, 940,838
DRC                             88 markers of M6.W.2
Clock buffers, hold buffers     1,504, 2,541 after the tree
==============================  ==============================

The DRC markers are in the power grid's M6 shapes. Gate simulation,
power and IR drop did not run, because synthesis split the bus ports
into single bits (``splitnets -ports``), which the bench cannot bind.
The flow now keeps the buses.

4. Own checks
=============

The project's own checks on the same build gave these results:

==================  ============================  =========
Check               Result                        Limit
==================  ============================  =========
Scan shift          8 chains of 1,414 or 1,415    intact
Four-state reset    every control output known    known
SLVT share          0.51%                         32%
Clock skew          158.2 ps SS, 83.3 ps FF       80 ps
Idle power ratio    4.8%                          15%
Utilization, shape  53.00%, 1.996:1               53%, 2:1
Cell count          84,678 placed                 80,000
==================  ============================  =========

5. Next
=======

The next run keeps the bus ports, narrows the grid's M6 shapes, buffers
every port, and closes the remaining setup, hold and slew misses by an
ECO on the routed database. Every miss above stands in
``signoff/pending`` with its figure.
