==================================
Scan Chains Stitched at Placement
==================================

1. Run
======

Placement ``3_place.621c32a33ed79e74`` is the first of the flow to GDS.
After global placement, ``flow/scan_stitch.tcl`` orders the SDFHx1 flops
in a serpentine over the die, in 5 um bands that run east-west and
alternate direction, and cuts the order into eight chains. Chain k runs
from scan_in[k] to scan_out[k], whose buffer now takes the last flop's QN
in place of the RTL's tie. The two reset_sync flops stay off the chains, and from commit ``ff257b4`` the six reset tree flops too (design review R19).
repair_design then buffers the chain links with every other net.

2. Result
=========

The chains are listed in ``3_place_scan_chains.txt``:

::

    chain       flops  scan_in      first and last flop
    0            1414  scan_in[0]   _143038_ ... decoder.lanes\[2\].check.shadow_column\[80\]_reg
    1            1415  scan_in[1]   output_unit.half0_offset\[8\]_reg ... decoder.lanes\[1\].generator.check_state_data\[93\]_reg
    7            1415  scan_in[7]   _096431_ ... _086337_
    total       11316

The floorplan check traces each chain through buffers and inverters and
passed on this placement:

::

    ok:   8 scan chains of 1414 1415 1414 1415 1414 1415 1414 1415 flops hold all 11316 scan flops

3. Check on a bad input
=======================

A copy of an earlier stitched placement had one SDFH's SI moved onto
scan_in[0]. The check failed as expected, with exit status 1:

::

    FAIL: chain 0 forks after scan_in\[0\] into 2 flops
    FAIL: chain 0 stops at scan_in\[0\], but scan_out[0] comes from _120443_
    FAIL: chain 7 stops at _072854_, but scan_out[7] comes from _072441_
    FAIL: scan chains hold 0 1408 1408 1408 1408 1408 1408 667 flops, more than 4 apart

4. Open points
==============

Chains invert at every SDFHx1, since it has only QN. Shift has not been
simulated through the chains in this run, and the chain links' hold is
left to hold repair after the clock tree.
