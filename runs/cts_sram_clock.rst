==============================================
Clock Tree: SRAM Clock Pins and Delay String
==============================================

1. Run
======

These sessions built the clock tree on placement ``3_place.caa79ddac0732737``
(the first with stitched chains) to choose how the nine SRAM clock pins
join the register tree. Arrivals are at the SS corner from the placement
estimate, with propagated clocks and without derates.

2. Cause
========

The tree builder splits the clock net into a macro tree and a register
tree. With the SRAMs connected, the macro tree held the five clock gates
and the nine SRAMs, and latency balancing then delayed every register to
match it.

::

    [INFO CTS-0011]  Clock net "clk" for macros has 5 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 444 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 18 delay buffers

Hanging the SRAM pins straight on the nearest leaf net put four banks on
one leaf buffer, 100 um apart. Hold at their write-data inputs read
-251.5 ps, and the run was stopped before hold repair.

3. Fix
======

The SRAM clock pins are taken off the net before the tree is built. Each
SRAM then gets its own BUFx4 at its clock pin, and the buffer's input is
tried on the nearest tree net at every depth. The depth whose SRAM arrival
lies nearest the median register arrival is kept (``flow/sram_clock.tcl``).

The variants are compared in the following table.

===============================  ========================  =================
Variant                          Registers, min/med/max    SRAM clock pins
===============================  ========================  =================
Pins kept on the clock net       577 / 649 / 715 ps        606 to 704 ps
Own buffer, fixed tap depth      474 / 528 / 631 ps        616 to 631 ps
Own buffer, depth by arrival     474 / 528 / 619 ps        504 to 547 ps
===============================  ========================  =================

Taking the SRAMs off the macro tree saved about 120 ps of insertion delay
on every register, and the depth search puts each SRAM within 25 ps of
the register median.

4. Delay string
===============

The register tree's ungated branch (444 flops) still came out late,
because latency balancing placed seven BUFx12 delay buffers ahead of it.
The arrivals of each branch are listed in the following table.

==============================  =====  ===========  ===========
Branch                          Flops  Min to max   Mean
==============================  =====  ===========  ===========
Ungated (port)                    444  555 to 621   574
decoder.front_gate              4,558  508 to 548   527
decoder.decode_gate             3,492  462 to 552   510
output_unit.unload_gate         1,346  515 to 553   535
converter.datapath_gate         1,232  487 to 556   511
output_unit.send_gate             195  551 to 554   553
==============================  =====  ===========  ===========

``flow/clock_balance.tcl`` measures one delay buffer (36 ps with the
SDC's derates) and removes as many as bring the latest ungated register
nearest the latest gated one. On this placement it removed one with a
rounded-down count, which moved the ungated branch to 527 to 593 ps. The
flow now rounds to the nearest count, which removes two here.

5. Open points
==============

The decode branch keeps an early tail (462 ps against a 495 ps fifth
percentile), so skew over every sink stays above the 80 ps target at the
slow corner. Clock-gate enables see the gate's clock 350 ps ahead of the
launching flops, which repair closes by resizing the enable logic.
