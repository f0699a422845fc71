# Alcester-LDPC

Alcester-LDPC is a layered soft-decision decoder for a quasi-cyclic
non-binary LDPC code over GF(8), built as one flat hard macro on ASAP7
at 1.125 GHz. A 5,184-bit codeword (512 data and 64 metadata bytes)
enters as 216 beats of three soft reads per bit on a 72-bit
AXI4-Stream port and leaves as 72 beats of hard decisions and a status
beat on a 64-bit port, a fixed L(B) cycles after its last input beat.
Four check lanes apply the min-max check rule, one edge a cycle each,
over nine SRAMs. The macro is one of eight in an SSD controller.

![Final layout, SRAMs and clock nets](doc/images/alcester_ldpc_routed.png)

## Targets and results

Each figure names the run that made it: a flow stage by its content
stamp, or a make target. Sign-off and own-check figures come from one
`make signoff SIGNOFF_ARGS=--record` in a fresh worktree of the release
commit `833ff78` with an empty build folder, which built every stage
from synthesis to the views (`6_final.94aeaf1e04755de1`, route
`5_route.f34f48e9153c8acb`, ECO `5_eco.6549f2d086aa2b83`, views
`7_views.213028f590c603ea`), recorded in `runs/signoff.csv` and
`runs/release_833ff78.rst`. The SRAMs have typical views only, so every
timing and power figure through them is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, func setup at SS | 0.888 ns, slack 0 | +0.2 ps (s_axis_tvalid to the input buffer) | sign-off |
| Setup at TT and FF | slack 0 | +119.6 ps TT, +174.3 ps FF | sign-off |
| Hold, every mode and corner | at least 6 ps over the 8 ps uncertainty | +32.7 ps at SS, +19.2 ps at TT, +8.4 ps at FF, in func, shift and capture | sign-off |
| Shift and capture setup | 5.0 ns | +555.6 ps at SS | sign-off |
| Placed func WNS at SS | -0.044 ns or better | -0.1 ps, ideal clocks | `3_place.9d272a6ed3293c13` |
| Throughput at budget 6 | 680 Mb/s | 680.2 Mb/s (S(6) = 8,582 cycles) | sign-off bench, `+test=workload` |
| Bench | every run passes | 15 of 15 items, bit-exact against the model | sign-off |
| Gate simulation | every run passes | synthesized and final netlists, every run from every start (24 of 24) | sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (open), control 15 of 20 | sign-off |
| Skew over every sink | 80 ps | 58.1 ps at SS, 48.4 ps at FF | `make own-checks` |
| Port-register skew | 44.4 ps (5%) | 29.5 ps, worst port register at any corner | sign-off |
| Slew, capacitance, fanout | 320 ps and Liberty | no violation (19 of 19 items) | sign-off |
| SLVT share | 32% of cells | 0.26% | `make own-checks` |
| Idle over full-decode power | 15% | 6.7% (2.30 mW idle, 34.31 mW decode, standard cells) | `make own-checks` |
| Standard-cell power, workload at TT | at most 26.9 mW | 25.6 mW (clock 5.69, sequential 8.25, combinational 11.66 mW) | sign-off |
| Power, workload at TT | none | 81.8 mW, 56.2 mW of it in the SRAMs (estimate) | sign-off |
| IR drop | 3% per rail | 0.79% (5.6 mV, VSS) | sign-off |
| Utilization at floorplan | 53% | 51.94% of the outline kept from release 1.1 | `2_floorplan.c2c21eb0bbee5ed7` |
| Outline | 2:1, long side east-west | 1.996:1 (core) | `2_floorplan.c2c21eb0bbee5ed7` |
| Die area | at most 41,177 um2 | 41,176.6 um2 (284.526 x 144.720 um) | sign-off |
| Planned size | 80,000 cells (corrected from 50,000) | 74,790 cells synthesized, 89,021 placed at the end (taps and fill aside) | sign-off |
| Routing | no overflow, no violation, M1 to M7 | 0 overflow, 0 violations; sign-off routing passes | `5_route.f34f48e9153c8acb` |
| DRC, LVS | no marker beyond a stock block's | none; LVS passes (7 of 7) | sign-off |
| Hand-off views | committed views equal the built ones | rebuilt passes, 19 of 19 | `7_views.213028f590c603ea` |
| Hand-off SDC in plain OpenSTA | same port slack as sign-off's mode SDC | 0.0000 ps difference at 164 ports in 9 scenes | `make views` |
| Timing models against the flat block | none | within 2.8 ps at every port without input drivers, SS, TT and FF, func, shift and capture, except the test-mode arcs from rst_n, pessimistic by up to 18.8 ps; with a BUFx4 on clk the outputs read up to 13.8 ps optimistic in setup at SS (`doc/integration.rst` section 5.3) | `make views-check` |
| Four-state reset | no control output unknown | passes | `make own-checks` |
| Scan shift | every chain | 8 chains of 1,416 and 1,417 flops, intact | `make own-checks` |

## Status

Release 1.2 (commit `833ff78`, tag `v1.2`) is the release, and every
figure in the table above is its own. It replaces release 1.1 (commit
`fc3d6d9`, tag `v1.1`) in the same outline, with the same pins, port
budgets and function, and its LEF abstract is that of 1.1 byte for
byte. The commits after `833ff78` leave every stage's result as the
release run made it. They join the ECO stage's clock-trim procedures
into one file, and the tree and ECO stages run again on the release
run's inputs gave the same reports (`runs/repeat_833ff78.rst`). They
also add the ECO insertion's setup step, final stage and sign-off
target, and records and documents. The installed mirroring step breaks
ties between nets of equal length by their addresses in memory, so in
the release's scripts it did not repeat (30,551 to 30,553 instances from
one placement). Since commit `32d101c` the placement and tree stages
mirror in a session of their own, which repeats
(`runs/mirroring_repeat.rst`). No run can give the release run's
outcome again, so a rebuild differs from the release database from
placement on, and the models that it writes differ from the committed
1.2 models by up to 31.2 ps. That check, rebuilt, stays open in
`signoff/pending` after three attempts.

The two releases are compared in the following table. Each figure of
1.1 is from the sign-off run of commit `046d1b6` (final
`6_final.6d1d0137946e9774`), and each of 1.2 from the run above, unless
the last column names an own check.

| Figure | Limit | 1.1 | 1.2 | Run |
|---|---|---|---|---|
| Hold, worst of func, shift, capture at SS, TT, FF | at least 6 ps | +1.1, +1.5, +2.3 ps | +32.7, +19.2, +8.4 ps | sign-off |
| Standard-cell power, workload at TT | at most 26.9 mW | 31.6 mW | 25.6 mW | sign-off |
| Clock, sequential, combinational power | none | 8.66, 10.99, 11.98 mW | 5.69, 8.25, 11.66 mW | sign-off |
| Power, workload at TT | none | 87.9 mW (estimate) | 81.8 mW (estimate) | sign-off |
| Setup, func at SS | slack 0 | +5.1 ps | +0.2 ps | sign-off |
| Skew over every sink, SS and FF | 80 ps | 63.3, 66.5 ps | 58.1, 48.4 ps | `make own-checks` |
| Port-register skew | 44.4 ps | 25.3 ps | 29.5 ps | sign-off |
| Idle over full-decode power | 15% | 4.8% | 6.7% (2.30 of 34.31 mW) | `make own-checks` |
| IR drop | 3% per rail | 0.75% | 0.79% | sign-off |
| Utilization at floorplan | 53% | 53.04% | 51.94% of the same outline | `make own-checks` |
| Cells, synthesized and placed | 80,000 planned | 79,729 and 92,198 | 74,790 and 89,021 | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 24, 16 | 24, 15 | sign-off |
| Reset tree on the scan chains | none | yes (6 flops) | no | `make own-checks` |
| Hand-off SDC | loads without sign-off's files | copies of the mode SDCs | one per mode and corner, reference pin resolved | `make views` |

Hold in 1.2 keeps 6 ps over the 8 ps uncertainty in the block, since
the controller's flat timing can read hold inside it 4 to 6 ps worse.
The flow repairs hold to 15 ps at the tree and 20 ps at route, with 5 ps
more at the SRAM inputs and 15 ps more at scan_in in flow.sdc alone,
and the ECO stage trims clock branches under 8 ps
(`runs/hold_margin_fc3d6d9.rst`, `doc/floorplan.rst` section 8). The
power fell with the row-state clock gates (design review R18) and the
clock pads moved to common branch points (`runs/power_fc3d6d9.rst`).
The reset tree is off the scan chains (design review R19). In 1.1 a
scan shift inside a test-mode reset loads it, and a tester of 1.1 must
give at least two capture edges with rst_n low after such a shift
(`doc/integration.rst` section 9). The ECO stage mends a net over the
slew limit at its driver by flavour, and took one scan flop to LVT in
this run (`runs/release_833ff78.rst` section 2).

Setup at SS is the thinnest margin, +0.2 ps on an input path from
s_axis_tvalid, inside the 27 ps setup uncertainty. The clk pin drives
two buffers in this run, so with a BUFx4 on clk the timing models read
the outputs up to 13.8 ps early in setup at SS and the inputs' hold up
to 9.4 ps high, and the controller must take that margin from the
models' slack (`doc/integration.rst` section 5.3). `make eco-insert`
inserts and resizes cells on a routed database and reroutes only their
nets, in windows of the die with every other wire held, and `make
eco-insert-signoff` takes its output through the final stage and
sign-off. On a copy of the release run's `5_eco.6549f2d086aa2b83` it
added 9 cells, swapped one, rerouted 31 nets with no router violation,
and gave setup +6.3 ps at SS and hold +9.2 ps at FF. Sign-off passed all
25 checks that it ran there, and left out lock, coverage, mutants,
rebuilt, levels, faults and record (`runs/eco_insert.rst` section 7.3).
It is not a stage of the flow, and its database is not the release.
The outline of 1.1 is kept, so the floorplan checks hold utilization
to at most 53.5% instead of exactly 53%: the smaller netlist of 1.2
fills 51.94% of it.

The design is not signed off. The sign-off run of release 1.2 ended

    SIGNOFF OPEN alcester_ldpc (not signed off): 27 passed; open: mutants

and every own check passed. Its one miss, a row of `signoff/pending`, is
mutants: the benches catch 24 of 30 drawn mutants against 26 (15 of 20
in control logic, which passes). Three attempts from the ports on each
of the six survivors, listed in the pending row, did not reach them,
and the row gives the reason for each. The command's proof, which
replaces a mutant that changes no output, stops after 20 s of CPU time
and did not decide them. Raising patience from 3 to 10 left that limit
as it was. The bench is locked for release 1.2, so no further attempt
was made. A rebuild of 1.2 also leaves rebuilt open, as described
above.

There is one hierarchy level, so there is no flat timing across levels
to run.

## Release 1.3 ECO

Release 1.3 adds the first-iteration syndrome weight to status bits
[31:24] and drives exactly one cell, a BUFx12 at the pin, from clk. It
is an ECO on the routed 1.2 database that make rebuilds: the 1.2 RTL,
model, bench, cases and constraints stay as they are, the flow changed
only where its mirroring step moved to a session of its own
(`runs/mirroring_repeat.rst`), `eco/function.patch` and `eco/bench.patch` change a copy of them, and
`eco/eco.mk` copies the changed registers' cones into the routed
database, repairs, reroutes only the touched nets and signs the result
off with its own configuration (`eco/alcester_ldpc_eco.toml`, the same
locked limits, a frozen table and its own goals). Until 1.3 is released,
1.2 is the release.

The two are compared in the following table. The 1.2 figures are those
of its release run above. The 1.3 figures come from the ECO on
`5_eco.c07d1ee0a8c306cf`, which `make flow` rebuilt at commit `76cd058`
(final `6_final.75845754031e564d`, views `7_views.1167f4bd37ee8133`),
and from its second sign-off run (`runs/eco_release_1_3.rst`).

| Figure | Limit | 1.2 | 1.3 | Run |
|---|---|---|---|---|
| Status bits [31:24] | none | reserved, 0 | first-iteration syndrome weight, 0 to 192 | sign-off bench, 15 of 15 |
| Setup, func at SS, TT, FF | slack 0; ECO goal +3 ps at SS | +0.2, +119.6, +174.3 ps | +4.8, +132.5, +187.5 ps | sign-off |
| Hold, func at SS, TT, FF | at least 6 ps | +32.7, +19.2, +8.4 ps | +34.4, +19.9, +10.0 ps | sign-off |
| Standard-cell power, workload at TT | at most 26.9 mW | 25.6 mW | 25.65 mW | sign-off |
| Cells added, removed | ECO goal at most 240 added | n/a | 234 (217 of the edit, 4 slew, 13 hold), 48 | sign-off frozen |
| Nets rerouted | ECO goal at most 700 | n/a | 661 (627 selected by the stage) | sign-off frozen |
| Router violations, windows, minutes | none | n/a | 0, 2 windows, 24.5 min on 4 threads | `make eco-final` |
| Models with BUFx4 drivers on inputs and clk | 3 ps at every port | 13.8 ps (outputs, SS) | 2.1 ps, with tables over clk and input slew | `scripts/views_agreement.py`, slew stamp `7_views_slew.81607f6e5c57ed90` |
| Models without drivers | 3 ps | 2.8 ps | 2.0 ps | `scripts/views_agreement.py`, same stamp |
| Skew over every sink, SS and FF | 80 ps | 58.1, 48.4 ps | 57.4, 48.3 ps | own checks |
| Mutants, all and control | 26 of 30, 14 of 20 | 24, 15 | 24, 15, the same survivors | sign-off |
| Frozen, equiv, goals | pass | n/a | pass | sign-off |

The ECO's sign-off failed only mutants, which now has a pending row, and
its own checks all passed on the ECO database. The tool writes its
models over the output load alone, and the entry cell's delay grows by
6 ps at SS with the slew of a BUFx4 on clk. The 1.3 models therefore
get tables over the clk and input slews from the block's own timing
(`eco/views_slew.tcl`, `eco/views_slew.py`, run record
`runs/views_slew_1_3.rst`), and `make eco-views-check` passes. The new
registers are outside the scan chains (`doc/integration.rst` section
9). One `make signoff SIGNOFF_ARGS=--record` of commit `623590f` from an
empty build folder (`runs/signoff_623590f.rst`, started again at the
route stage after the first attempt was killed for memory) gave for the
ECO SIGNOFF OPEN with only mutants open (28 passed; frozen, equiv,
goals and rebuilt among them), the same ECO figures, passing own
checks and models within 2.1 ps. Release 1.2 as rebuilt there gave
SIGNOFF FAIL on rebuilt alone: its tree stage mirrors 30,551 instances
on this machine against the release run's 30,552, so the rebuilt
models differ from the committed release models by up to 31.2 ps. That
miss is now a pending row. The 1.2 figures of that run were setup
+9.1 ps and hold +8.4 ps. The repeatable flow of commit `32d101c`
rebuilt 1.2 (final `6_final.7b553e69e937b568`) with the same sign-off
figures and the same miss, and its ECO wrote views equal to the
committed 1.3 views byte for byte (`runs/mirroring_repeat.rst`).

## Release

Release 1.2 is the commit tagged `v1.2`. It is not signed off, because
mutants stay open. `doc/release.rst` lists the views, the open item,
the estimates and the changes from 1.1, and `doc/integration.rst` gives
what the controller needs to place and time the macro. Release 1.1
(`v1.1`, `fc3d6d9`) replaced release 1.0 (`v1.0`, `d3685e7`, run
`6_final.2d5c5a8da4f93e2a`), which missed setup, port-register skew and
the die area.

`make views` builds the views (GDS, LEF abstract, Liberty models of
func, shift and capture at SS, TT and FF for max paths and early models
for min paths, netlists with and without physical cells, SPEF for each
corner, and the SDC of each mode and corner) into
`build/alcester_ldpc/views`, and `make signoff` builds them before the
sign-off run. The LEF and Liberty files are also committed under
`views/`, and sign-off compares them with the ones just built.

## Use

The test command is `make ci`, which `.ci/run` calls after installing
what it needs. It runs the model's self-test, the bench with coverage
and mutants, the release 1.3 patch's self-test and bench, the flow
through placement, the early sign-off run on the
placed database and the floorplan check, and ends with a line
`N passed, N failed`.

Other targets:

| Target | Work |
|---|---|
| `make tables`, `make cases` | regenerate the code tables and test cases from the model |
| `make model` | the Murphi models (outside CI) |
| `make bench` | lock, design and bench checks |
| `make synth floorplan place cts route eco final flow` | flow stages, each redone when its inputs' content changes |
| `make eco-insert` | new and resized cells on the routed database, only their nets rerouted (not an input of the final stage) |
| `make eco-insert-final`, `make eco-insert-signoff` | the final stage of the ECO database in `build/alcester_ldpc_eco_insert`, and sign-off of it |
| `make views`, `make views-summary`, `make views-check` | hand-off views, their summary, and the models against the flat block |
| `make signoff` | every stage from synthesis to GDS, the views, the full sign-off run and the own checks, then the same for the release 1.3 ECO (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make eco-tree eco-synth eco-final eco-views eco-signoff eco-own-checks eco-views-check` | the release 1.3 ECO in `build/alcester_ldpc_eco`: patched tree, synthesis, edit and routing to GDS, views, sign-off, own checks and the models against the flat block |
| `make eco-bench` | the patched model's self-test and bench, as CI runs them |
| `make own-checks` | scan shift, four-state reset, SLVT share, skew, idle power, outline, cell count |

## Tools

The project needs the installed `signoff` command, whose verdict alone
signs the design off, and Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, rumur (for `make model`) and Python 3, with
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | code, algorithm, architecture, pipeline, slot, latency, size |
| `doc/interface.rst` | ports, stream formats, configuration, status, reset, shared resources |
| `doc/code_tables.rst` | generated base matrix, schedule and slot lengths |
| `doc/design_review.rst` | review findings R1 to R19 with their tests |
| `doc/model_checking.rst` | the Murphi models |
| `doc/floorplan.rst` | floorplan, macros, pins, grid, clock tree, routing and ECO |
| `doc/integration.rst` | instance, pins, clock, port timing, power, keep-outs, reset, scan, latency |
| `doc/release.rst` | release 1.2: views, open item, estimates, changes from 1.1 and 1.0 |
| `doc/own_checks.rst` | the project's own sign-off scripts |
| `runs/` | the run table and run records |
