=====================================
Alcester-LDPC Design Review Findings
=====================================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
readings that each worked concrete cases through it: ordinary
operation, limits, errors and mode changes, and the budgets. A second
reading of the plan added R13 and R14. Every finding below shows a
failing case. R1 to R11, R13 and R14 changed the design. R12 did not,
for the reason given. R15 to R19 were found after the RTL freeze,
each with the report that shows it, and each changed the RTL without
changing any expectation of the testbench. R20 to R24 come from two
readings of the release 1.3 change, the first-iteration syndrome weight
in status bits [31:24]: one of its RTL against the specification, and
one of the bench patch before it was committed. The RTL reading worked
through four lanes ending rows in one cycle, a budget of 1, early stops
after iterations 0, 1 and 7, a freeze in the cycle a row ends, a reset
in the first iteration and an access in the first cycle after it, a
reset in the decode-start cycle, packets between codewords and during a
decode, the status capture against the next decode start, the count of
192 and power-up values, and found no fault in function there.
R25 and R26 were reported against release 1.2 at its ports and in its
sign-off constraints. R27 to R29 come from a reading of their change
that worked pulses of one, two, three and eight edges in both modes
through the RTL, with beats offered and output beats waiting, and
recomputed each new bound.

The findings are listed in the following table. The last column names
the testbench run (``+test=NAME``), assertion or flow run that covers
each one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Reads of A, B and C issue, and the stall for D rises. The SRAM
       drives unknown data after a cycle with its enable low, so the
       capture register must take C while the frozen next stage still
       holds B, and B is lost. The lane sees A, C, C, D.
     - High
     - The bank enables drop first, and every other front-end register
       freezes one edge later. The capture register loads only after an
       issued read (specification 5.1).
     - ``stalls`` and every decode, bit-exact; Murphi pipeline model
   * - R2
     - The back end writes edge j while the front end reads edge j+14,
       so a shared coefficient and shift broadcast gives the write the
       wrong word, rotation and coefficient. Each stall changes the
       offset.
     - High
     - The back end has its own schedule pointer (specification 5.2).
     - Every decode, bit-exact; assertion that each posterior write goes
       to the word its edge was read from
   * - R3
     - A stall raised by group g+1 freezes group g's tail in the front
       end, so g's back end cannot start. A read that waits on a write
       of that group never clears. The variable-message ping-pong also
       had no spare cycle.
     - High
     - The back end starts from a token that travels with the front end.
       The model refuses column orders in which a read waits on a group
       still in the front end, and places the nine columns absent from
       the previous layer first. Each group's messages are read in the
       27 cycles after its last write.
     - Murphi pipeline model (deadlock, order); assertions on
       variable-message access and a turnaround of at most 12 cycles
   * - R4
     - At early convergence about 38 edges of the next iteration are in
       flight behind closed clock gates and reach the next codeword.
       During reset the gates stay closed, so the synchronous reset never
       reaches those registers, and an unknown write enable fills a bank
       with unknowns.
     - High
     - Every slot start clears valid bits, tokens and the scoreboard.
       While the reset tree is asserted, every clock-gate enable is
       forced on and every SRAM enable is held low.
     - ``convergence`` (early convergence, then full decodes of other
       budgets with the unload held off); ``reset`` (in a decode stopped
       early, in the first cycle after release, and in the cycle of a
       decode start that follows an early stop); ``testmode`` (a leaf
       reset of one cycle in mid-decode); four-state simulation after
       reset
   * - R5
     - tready was held low only on a last beat, so the next codeword's
       first beat overwrote input-buffer word 0 before the converter
       read it, and a configuration packet accepted then changed the
       codeword being decoded.
     - High
     - tready stays low from a last beat until the converter has read
       the buffer's last word. Budget and table are latched at each
       codeword's first beat and travel with it.
     - ``config``, ``workload``
   * - R6
     - With whole columns per half, at least 40 half-conflict stalls an
       iteration remain, and loading and unloading cost 432 cycles, so
       the 8,585-cycle slot of the throughput limit had about 110 cycles
       to spare.
     - Medium
     - The half is set per word, so consecutive row groups mirror each
       other's split, and the model computes S(B) cycle by cycle.
     - ``workload`` (``FIGURE throughput_mbps``); the model's D(B)
   * - R7
     - The last write of iteration i and the first write of iteration
       i+1 fall in consecutive cycles, before the convergence flag of
       iteration i is registered, so a converged codeword could leave
       with part of another iteration.
     - Medium
     - Each iteration's first write follows the registered flag, and the
       work in flight is discarded at convergence (specification 5.4).
     - ``convergence`` (iteration 1, and exactly at the budget)
   * - R8
     - With scan_en cased to 1 on the clock gates, the flow times no edge
       through them and repairs no chain hold, while sign-off times those
       paths. Scan ports had no functional budget, and functional ports
       none in the test modes.
     - Medium
     - The flow's SDC leaves scan_en and test_mode free. The sign-off
       SDCs set them by mode, and every port has a budget in every mode.
     - Sign-off timing in func, shift and capture; the early run in CI
   * - R9
     - With a pipelined reset tree, tready falls some edges after rst_n,
       and beats offered in between are accepted and lost. Gating tready
       from rst_n directly leaves too little time for a port-to-port path.
     - Medium
     - Reset entry and release are defined at the tree's leaf, with both
       latencies in cycles (interface section 5).
     - ``reset`` (latencies at the ports, transfer in the first cycle
       after release)
   * - R10
     - An early SRAM clock branch large enough at the slow corner leaves
       hold at the fast corner about 4 ps short, and one large enough at
       the fast corner breaks the 80 ps skew.
     - Medium
     - SRAM clock pins are on the register tree. Hold cells on SRAM
       inputs, at most two each, are counted in the size.
     - Hold at the fast corner in sign-off; the skew script over every
       sink
   * - R11
     - Upright banks leave a 48 um band beneath them, which holds about
       40% of the logic at 65% density, and the lanes are most of it.
     - Medium
     - The region beneath the banks is sized from the per-unit areas of
       the first synthesis. Banks may turn R90 in facing pairs along the
       north edge.
     - First placement's density and congestion; CI floorplan check
   * - R12
     - The locked limits carry neither the 50,000-cell estimate (the cell
       limit is 100,000) nor the 80 ps skew.
     - Low
     - Not adopted. The cell limit is a ceiling, and the estimate is
       tracked by the project's own count at each synthesis and
       placement. Skew is measured by the project's own script over every
       sink, SRAM clock pins included.
     - Cell count per unit at synthesis; skew script
   * - R13
     - A posterior ties between symbols 1 and 2. In the permuted domain
       a row with coefficient 1 takes symbol 1 and a row with
       coefficient 4 takes symbol 2, so both row syndromes can be zero
       for different values of one symbol. Convergence is declared on a
       word that is not a codeword and the remaining iterations are lost.
     - High
     - The hard decision used for the row syndrome, the change test and
       the output is taken in natural order before permutation, with ties
       to the lower symbol (specification 3.3 and 3.5).
     - ``tie``, bit-exact; the model's self-test
   * - R14
     - After a reset in mid-codeword the host sends the rest of the
       codeword with tlast. Counting beats joins them to the next
       codeword and misframes every later one. Ending at tlast decodes a
       short codeword from stale buffer contents.
     - High
     - A codeword is valid only with tlast exactly on its 216th beat.
       Other framings are discarded through the next tlast, start no
       slot and are counted in the next status beat (interface 2.1).
     - ``framing`` (too few, too many, a codeword cut by a reset, and
       discards on both sides of the cycle in which the status takes
       the count)
   * - R15
     - The complete sign-off run on ``6_final.cd07a3b439cfc2a9`` fails
       func setup at SS by 3.3 ps at 1 of 23,892 endpoints. After its
       355 ps input delay, s_axis_tuser passes nine levels of framing
       logic (transfer, beat transfer, short or missing close and the
       saturating increment) to a bit of the discarded-codeword count.
     - High
     - A discard is registered before it is counted, and the count adds
       the registered discard back in, so the status beat takes the same
       count in every cycle. The first beat, beats 214 and 215 and the
       word phase are kept as registered flags, and the next tready is
       prepared from registers for each kind of beat. The deepest path
       from an s_axis port to a register falls from 11 to 7 levels
       (``1_synth.2f336f570e5dc1ff`` to ``1_synth.266fbc6632a3894a``),
       and the worst placed slack from s_axis_tuser at SS with ideal
       clocks rises from 10.5 to 70.9 ps (``3_place.2a3dd40760756e69``
       to ``3_place.947f9759ef51c9ca``).
     - ``framing``, ``mixed``, ``reset`` and every run, bit-exact;
       assertions that the flags match the beat count; early run on
       ``3_place.947f9759ef51c9ca``. The complete sign-off run has not
       been repeated.
   * - R16
     - In the testmode gate simulation of the final netlist, scan_en
       pulses for two cycles inside reset, every chain shifts, and the
       reset-tree flops and the register behind m_axis_tvalid take chain
       bits, so m_axis_tvalid reads 1 for a cycle inside the reset window.
     - High
     - In test_mode, s_axis_tready and m_axis_tvalid are also gated by
       rst_n through reset_sync, whose flops are off the chains. Each
       gate is in the module that drives its port, so the output stays
       one cell from its register. In functional use scan_en is 0 and
       the ports still fall from the tree, because gating there from
       rst_n would drop a presented beat before E0 and leave too little
       time for the port-to-port path (R9).
     - ``testmode`` gate simulation of the placed netlist with scan
       chains, which fails on ``3_place.2a3dd40760756e69`` and passes on
       ``3_place.947f9759ef51c9ca`` from every start; ``reset`` and
       ``testmode`` on the RTL; early run
   * - R17
     - Verilator starts from random register values. Before the first
       reset, the checks in slot_controller, output_stage and
       input_converter see that random state and fail. With
       ``+verilator+rand+reset+2``, 14 of 35 seeds (6 to 40) of the
       ``tie`` run failed before the first reset.
     - Low
     - Every immediate assertion in the RTL waits for a flag that is set
       by the module's own reset, and is evaluated only once that reset
       has been released. The conditions are otherwise unchanged.
     - ``tie`` with ``+verilator+rand+reset+2``, seeds 6 to 40: no
       failure; every bench run
   * - R18
     - In the sign-off power check of the release run of ``fc3d6d9``,
       the lanes' row-state registers (shadow, current and derived sets
       in each check lane, check_state_data and the group copy in each
       message generator, 3,240 flops) are clocked on every decode cycle
       and draw 3.0 mW, while their bits change on about 1% of cycles
       (``runs/power_fc3d6d9.rst``).
     - Medium
     - Each set has a clock gate of its own on core_clk, through the
       clock_gate wrapper with scan_en as its test enable, which also
       takes the front or decode enable where the set's condition can
       hold while that gate is shut, and the enable multiplexers are
       gone (specification 7). A first form nested the gates behind the
       front and decode gates, and its tree put those registers about
       100 ps late. Readings of both forms against the specification
       found no fault in function. They changed the documents in three
       points: the smaller netlist fills 51.96% of the fixed outline
       (specification 9), the rule that every gate is forced on in
       reset now names the gates in front of control registers, and the
       derived set is stated to hold the same values, not to load on
       the same edges.
     - Every bench run, bit-exact with unchanged cycle counts; four-state
       reset check; sign-off power check
   * - R19
     - In the gate simulation of the final netlist of
       ``6_final.72d7a655b3e0b76c``, the testmode run fails from every
       start at cycle 2206 with s_axis_tready high in reset. Two shift
       cycles inside a test-mode reset loaded the reset tree, which was
       on the chains, with chain data, and the one capture edge before
       the release refilled only its root. Leaf 0 was then low and the
       shifted ready register high at the release. The synthesized
       netlist has no chains, so only the final netlist shows it.
     - High
     - The six reset tree flops stay off the chains, as the reset_sync
       flops do, so the tree follows rst_n on every edge in test mode
       (``flow/scan_swap.tcl``, floorplan check). The tree is reached
       from rst_n directly in test_mode, so its faults stay testable
       from the port.
     - Gate simulation of the placed netlist of commit ``ff257b4``, 24
       of 24 runs, of its final netlist
       ``6_final.ffd5636e3ced8d4d`` in sign-off, every run, and of the
       release 1.2 final netlist ``6_final.94aeaf1e04755de1``, 24 of 24
   * - R20
     - Specification 5 said that every slot start clears the weight.
       The RTL clears it at the decode start (``clear = rst || start``),
       so after cw03 (weight 102) decode_core still holds 102 in slot
       cycles 0 to 255 of the next slot, and a check written from the
       text fails on correct RTL. The ports do not show it, because the
       status word takes the weight two cycles before the slot ends.
     - Low
     - The text now names the decode start (slot cycle 255).
     - Document only; no port test can see it
   * - R21
     - The interface said that a packet accepted during the decode of
       codeword X applies from the next codeword's first beat. With
       back-to-back traffic the first beat of X + 1 is transferred in
       slot cycle 243 of X, before such a packet, so the packet first
       applies to X + 2, as interface 2.2 states. The model-checking
       record also left the new field out of the list of status fields
       that its model omits.
     - Low
     - The interface now says that a packet changes the weight only
       through the table of the codewords it applies to (section 2.2),
       and the model-checking record names the field.
     - ``config``: each codeword's weight against its own table, with
       packets in iteration 0 and at the status capture
   * - R22
     - The sixteen new registers are plain flops outside the chains. In
       a capture cycle that loads an output entry, entry bits 24 to 31
       take status_checks[31:24], which no pattern sets, so the entry
       captures an unknown value, and the weight's cone is not
       observable in a single-capture pattern.
     - Low
     - Not changed, because restitching the chains would move their
       hold-critical hops on the routed database. Integration section
       9 lists the flops and the bits that the tester must mask.
     - Own scan shift check on the ECO database: the eight chains stay
       intact
   * - R23
     - The bench's three packets "at the status capture" were placed
       around the discard-count capture, 220 cycles before the status
       word takes the weight. A planted fault that zeroes the weight
       when a packet is accepted in the real capture cycle passed every
       run.
     - Medium
     - The packets now fall around the status word's capture edge
       (bench function status_edge). A one-line form of the same change
       made the planted fault fail the config run.
     - ``config``
   * - R24
     - No bench run can show that the reset clears the count: the next
       codeword's decode start clears it anyway, and no status beat can
       leave in between. A planted fault that clears the count on the
       decode start only passed every run. One new check (a status beat
       of the codeword cut by the reset) cannot fail, because the reset
       moves the output pointer past it.
     - Medium
     - None in the bench, since the bench may not reach inside the
       design. An assertion in decode_core would need an RTL change to
       the patch and a new ECO run, so it is listed as a miss. The
       ports show what matters to the controller: the first codeword
       after a reset reports its own weight.
     - ``reset``, for the codeword after the reset only
   * - R25
     - rst_n low at E0 only, functional mode, output beats leaving one a
       cycle: m_axis_tvalid is 1 at E0 and E1, so the host takes two
       beats of a codeword that the reset then cuts. The same holds for
       s_axis_tready, and a beat offered at E1 is taken and dropped by
       the tree. In test_mode the ports read 0 at E0, but output_stage
       pops an entry there and stream_input counts a beat that the port
       refused.
     - High
     - The top gates both ports with reset_sync's output and the
       tree's root in every mode, and the stream units take a transfer
       and a pop from the port values (interface section 5).
     - ``reset``, ``testmode`` and ``framing`` of the locked
       testbench: both ports at 0 at E0 and E1 in every run, and
       directed cases of an output beat held and leaving at E0, a
       codeword offered from E1, beats offered at E0 and E1, and a
       one-beat frame across a one-edge test-mode reset. They fail on
       the RTL of release 1.2.
   * - R26
     - Every sign-off mode held scan_en by case analysis, so no edge of
       it was timed to the 11,330 SE pins or the 25 clock-gate test
       enables, and the models gave it no arc.
     - Medium
     - capture.sdc leaves scan_en free, so capture times it with its
       port budget (integration section 9).
     - Sign-off timing in capture, and the scan_en arcs of the capture
       models
   * - R27
     - The bound of two periods on the fall of rst_n through
       reset_sync's second stage matched no path: the timer follows a
       flop's clear arc only when asked to, so the fall to both ports
       was untimed, and the exceptions check would have failed.
     - High
     - func.sdc and flow.sdc enable the clear arcs. Only reset_sync's
       two flops have any.
     - Sign-off exceptions and timing in func
   * - R28
     - A fall of rst_n that uses its whole 355 ps input budget after
       the edge before E0 may reach the ports up to 443 ps after E0's
       clock arrival under the two-period bound, so the ports read 0
       from E1 and a beat can still be transferred at E0. One period
       would leave 61 ps from the south edge to the west and east ones.
     - Medium
     - None in the design. The interface states how early the fall
       must come for the ports to read 0 at E0, and the func models
       carry the arc from rst_n to both ports. Listed as a miss.
     - Sign-off timing of the bound. The bench checks at clock edges
       only.
   * - R29
     - flow.sdc bounded scan_en at 5.0 ns from the flow's 355 ps input
       delay, about 1.6 ns looser than capture's 2,000 ps budget, so
       repair would accept paths that sign-off fails.
     - Low
     - The flow bounds scan_en at 3,355 ps.
     - Sign-off timing in capture
