=====================================
Alcester-LDPC Runs
=====================================

1. Run table
============

Each run is named by the content stamp of the last stage it reached,
so a stamp names the exact scripts and RTL that made it. Timing is
func at the SS corner with the sign-off derates and uncertainty. Runs
before the clock tree have ideal clocks. Cell counts exclude taps and
fill. The runs are listed in the following table.

==============================  ===========  =========  ==========  =========  =======  =========  ========  ========
Run                             Stage        WNS (ps)   TNS (ps)    Hold       Overfl.  DRC        Cells     Area um2
==============================  ===========  =========  ==========  =========  =======  =========  ========  ========
1_synth.8764ad9a58f022fa        synthesis    void       void        n/a        n/a      n/a        67,153    8,930
3_place.f5e526f26b8d1f7c        placement    void       void        not run    n/a      n/a        73,229    10,408
3_place.0d91e7199b362a50        placement    void       void        not run    n/a      n/a        73,434    10,418
3_place.3c80da7adda80f9a        placement    -7.6       -7.6        not run    n/a      n/a        84,552    11,030
4_cts.d3c5bf99b3d49eef          clock tree   -24.0      -78.3       -14.5 FF   n/a      n/a        93,385    n/a
5_route.bc55f5bf3f747485        det. route   stopped    stopped     +9.2       0        stopped    n/a       n/a
3_place.060314cf93b90c10        placement    +0.8       0           not run    n/a      n/a        84,678    11,034
4_cts.2d489ac737175806          clock tree   -21.2      -352.8      +0.4       n/a      n/a        93,549    n/a
5_route.19c2257cf08cbb28        route        -35.7 GR   -118.4 GR   +9.4 GR    0        0 router   89,288    11,633
sign-off of 5_route.19c2257     GDS          -17.6      n/a         -2.2 FF    0        88         89,288    11,633
3_place.e419f8873bd2277d        placement    +0.8       0           not run    n/a      n/a        84,678    11,034
==============================  ===========  =========  ==========  =========  =======  =========  ========  ========

Runs marked void were made from a netlist in which synthesis had dropped
every inversion (``synth_no_inverters.rst``). The clock-tree and routing
figures are from the flow's own sessions on estimated or global-route
(GR) parasitics, worst over both corners unless a corner is named. The
last four rows are the run of the frozen RTL (commit ``67357a8``) to
GDS, and the last row is the complete sign-off run on it, with
extracted parasitics (``full_19c2257.rst``). The sign-off figures are
also in ``signoff.csv``, written by ``signoff run --record``. The
final row is the placement after synthesis was changed to keep the bus
ports, which gate simulation, power and IR drop need; its timing,
chains and floorplan check equal those of the run above it.

2. Records
==========

The runs that decided something have a record of their own:

* ``first_synthesis.rst``: cell count per unit, and the corrected
  planned size.
* ``place_0d91e71.rst``: first placement of the complete RTL at the
  specification's clock (void, see below).
* ``synth_no_inverters.rst``: the synthesis fault that voided the first
  runs, and its fix.
* ``scan_chains.rst``: stitching of the eight chains.
* ``cts_sram_clock.rst``: how the SRAM clock pins join the register tree.
* ``route_global.rst``: clock routing layers and repair on global routes.
* ``route_bc55f5b.rst``: the first run from synthesis towards GDS.
* ``full_19c2257.rst``: the run of the frozen RTL to GDS and its
  sign-off.
