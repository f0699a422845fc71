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

============================  ===========  ========  ======  ========  =======  ========  ========  ========
Run                           Stage        WNS (ps)  TNS     Hold      Overfl.  DRC       Cells     Area um2
============================  ===========  ========  ======  ========  =======  ========  ========  ========
1_synth.8764ad9a58f022fa      synthesis    n/a       n/a     n/a       n/a      n/a       67,153    8,930
3_place.f5e526f26b8d1f7c      placement    +5.3      0       not run   n/a      n/a       73,229    10,408
3_place.0d91e7199b362a50      placement    +6.3      0       not run   n/a      n/a       73,434    10,418
============================  ===========  ========  ======  ========  =======  ========  ========  ========

2. Records
==========

The runs that decided something have a record of their own:

* ``first_synthesis.rst``: cell count per unit, and the corrected
  planned size.
* ``place_0d91e71.rst``: first placement of the complete RTL at the
  specification's clock.
