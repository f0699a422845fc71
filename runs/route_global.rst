==========================================
Global Route: Clock Layers and Repair
==========================================

1. Run
======

These global routes were made from the clock tree of placement
``3_place.caa79ddac0732737`` (73,453 cells before the tree) to set the
layer adjustments, the clock's layers and the repair before detailed
routing. Timing is from ``flow.sdc`` with the slow and fast corners
loaded, on global-route parasitics.

2. Congestion
=============

With 50% of M2 and 25% of M3 to M7 held back, global routing left no
overflow. M2 is the fullest layer, and M7 is almost unused.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              490305        254902           51.99%             0 /  0 /  0
    M3             1012590        337915           33.37%             0 /  0 /  0
    M4              774835        270695           34.94%             0 /  0 /  0
    M5              880065         93392           10.61%             0 /  0 /  0
    M6              731684        179932           24.59%             0 /  0 /  0
    M7              734267         10918            1.49%             0 /  0 /  0
    Total          4623746       1147733           24.82%             0 /  0 /  0

3. Clock layers
===============

With the clock free to use M2 and M3, some leaf nets were routed there
and read far slower than the tree's M5 estimate. One leaf buffer took
161.7 ps for a 5.6 fF load, and the worst path lost 168.6 ps.

::

     10   36.4   42.0   45.8  521.9 ^ clkbuf_5_27__f_decoder.check_state.decode_clk/Y (BUFx12_ASAP7_75t_R)
      6    5.6   29.7  161.7  683.6 ^ clkbuf_leaf_88_decoder.check_state.decode_clk/Y (BUFx8_ASAP7_75t_R)

The clock is now routed on M4 to M7. The two global routes are compared
in the following table.

==========================  ===============  ===============
Figure                      Clock on M2-M7   Clock on M4-M7
==========================  ===============  ===============
Setup WNS                   -168.6 ps        -113.0 ps
Setup TNS                   -14.88 ns        -13.89 ns
Hold WNS                    -33.2 ps         -29.9 ps
Hold TNS                    -2.40 ns         -0.91 ns
Overflow                    0                0
Wire length                 809,444 um       809,435 um
==========================  ===============  ===============

4. Repair
=========

Placement estimates read over 100 ps optimistic against the global
routes, so ``flow/route.tcl`` repairs slew, setup and hold on the global
routes and reroutes the changed nets incrementally before detailed
routing. On this tree, setup repair took the worst slack from -120.3 ps
to -19.0 ps, and the last failing endpoint was the reset synchronizer.

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -120.333 |    -1646.1 |    -9090.5 |    325 | _072831_/D
    final |       2 |     358 |       32 |      0 |    48 |    +0.0% |  -19.023 |      -43.8 |      -52.3 |      3 | reset_synchronizer.first_stage_reg/RESETN

5. Open points
==============

The reset bound (888 ps from rst_n with clock latency ignored) starts
from an input delay that counts from the mean register arrival, so its
slack falls as the tree's insertion delay grows. At about 550 ps of
insertion at SS it is near zero, and it cannot be repaired by sizing.
