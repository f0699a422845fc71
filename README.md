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
`make signoff SIGNOFF_ARGS=--record` in a fresh checkout of commit
`046d1b6` with an empty build folder, which built every stage from
synthesis to the views (`6_final.6d1d0137946e9774`, route
`5_route.62ea2ef5f20aef1c`, ECO `5_eco.880581d5daa15919`, views
`7_views.380fb00fa352ca24`), recorded in `runs/signoff.csv` and
`runs/release_046d1b6.rst`. The same command in a fresh checkout of the
release commit `fc3d6d9`, also from an empty build folder, made every
stage again with the same stamps and wrote the same `runs/signoff.csv`
(`runs/release_fc3d6d9.rst`). The SRAMs have typical views only, so every
timing figure through them is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, func setup at SS | 0.888 ns, slack 0 | +5.1 ps | sign-off |
| Setup at TT and FF | slack 0 | +145.0 ps TT, +204.2 ps FF | sign-off |
| Hold, every mode and corner | slack 0 | +1.1 ps at SS, +1.5 ps at TT, +2.3 ps at FF, in func, shift and capture | sign-off |
| Shift and capture setup | 5.0 ns | +525.4 ps at SS | sign-off |
| Placed func WNS at SS | -0.044 ns or better | -4.1 ps, ideal clocks | `3_place.3e9ca048e6f2266d` |
| Throughput at budget 6 | 680 Mb/s | 680.2 Mb/s (S(6) = 8,582 cycles) | `make bench`, `+test=workload` |
| Bench | every run passes | 15 of 15 items, bit-exact against the model | sign-off |
| Gate simulation | every run passes | synthesized and final netlists, every run from every start (24 of 24) | sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (open), control 16 of 20 | sign-off |
| Skew over every sink | 80 ps | 63.3 ps at SS, 66.5 ps at FF | `make own-checks` |
| Port-register skew | 44.4 ps (5%) | 25.3 ps, worst port register at any corner | sign-off |
| Slew, capacitance, fanout | 320 ps and Liberty | no violation (19 of 19 items) | sign-off |
| SLVT share | 32% of cells | 0.36% | `make own-checks` |
| Idle over full-decode power | 15% | 4.8% (2.07 mW idle, 42.83 mW decode, standard cells) | `make own-checks` |
| Power, workload at TT | none | 87.9 mW, 56.3 mW of it in the SRAMs (estimate) | sign-off |
| IR drop | 3% per rail | 0.75% (5.3 mV) | sign-off |
| Utilization at floorplan | 53% | 53.04% at the fixed outline | `2_floorplan.bde0794adf227daa` |
| Outline | 2:1, long side east-west | 1.996:1 (core) | `2_floorplan.bde0794adf227daa` |
| Die area | at most 41,177 um2 | 41,176.6 um2 (284.526 x 144.720 um) | sign-off |
| Planned size | 80,000 cells (corrected from 50,000) | 79,729 logic cells synthesized, 92,198 placed at the end (taps and fill aside) | `6_final.6d1d0137946e9774` |
| Routing | no overflow, no violation, M1 to M7 | 0 overflow, 0 violations; sign-off routing passes | `5_route.62ea2ef5f20aef1c` |
| DRC, LVS | no marker beyond a stock block's | none; LVS passes (7 of 7) | sign-off |
| Hand-off views | committed views equal the built ones | rebuilt passes, 19 of 19 | `7_views.380fb00fa352ca24` |
| Timing models against the flat block | none | within 2.5 ps at every port, SS, TT and FF, func, shift and capture, without input drivers, except the test-mode arcs from rst_n, pessimistic by up to 18.7 ps | `make views-check` |
| Four-state reset | no control output unknown | passes | `make own-checks` |
| Scan shift | every chain | 8 chains of 1,416 flops, intact | `make own-checks` |

## Status

Release 1.1 (commit `fc3d6d9`) is the release, and every figure in the
table above is its own. Release 1.2 is in progress. Its run (commit
`dd87a18` from an empty build folder, views and `make signoff
SIGNOFF_ARGS=--record` at `d41ac9a`, `runs/release_d41ac9a.rst`) meets
both new goals and every check but one, and is not a release: the gate
simulation of its final netlist fails the testmode run, because a scan
shift inside a test-mode reset loaded the reset tree, which was on the
scan chains. Commit `ff257b4` keeps the reset tree off the chains. Its
run from placement (`6_final.ffd5636e3ced8d4d`, views committed in
`8ca567d`) passes the gate simulation of its final netlist and every
own check, with setup +0.2 ps at SS and hold +8.4 ps at FF in the flow's
reports, but leaves three pins at 321 to 325 ps of slew against 320 ps,
so 1.2 is not yet released (`runs/release_d41ac9a.rst`, section 10).

The two releases are compared in the following table. Each figure of
1.1 is from the sign-off run of commit `046d1b6` (final
`6_final.6d1d0137946e9774`), and each of 1.2 from the sign-off run of
commit `d41ac9a` (final `6_final.72d7a655b3e0b76c`), unless the last
column names an own check.

| Figure | Limit | 1.1 | 1.2 run | Run |
|---|---|---|---|---|
| Hold, worst of func, shift, capture at SS, TT, FF | at least 6 ps | +1.1, +1.5, +2.3 ps | +23.4, +16.5, +8.2 ps | sign-off |
| Standard-cell power, workload at TT | at most 26.9 mW | 31.6 mW | 25.5 mW | sign-off |
| Clock, sequential, combinational power | none | 8.66, 10.99, 11.98 mW | 5.62, 8.27, 11.62 mW | sign-off |
| Power, workload at TT | none | 87.9 mW (estimate) | 81.8 mW (estimate) | sign-off |
| Setup, func at SS | slack 0 | +5.1 ps | +5.5 ps | sign-off |
| Skew over every sink, SS and FF | 80 ps | 63.3, 66.5 ps | 57.4, 52.8 ps | `make own-checks` |
| Port-register skew | 44.4 ps | 25.3 ps | 38.4 ps | sign-off |
| Idle over full-decode power | 15% | 4.8% | 6.4% (2.19 of 34.23 mW) | `make own-checks` |
| IR drop | 3% per rail | 0.75% | 0.73% | sign-off |
| Utilization at floorplan | 53% | 53.04% | 51.94% of the same outline | `make own-checks` |
| Cells, synthesized and placed | 80,000 planned | 79,729 and 92,198 | 74,790 and 89,089 | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 24, 16 | 24, 15 | sign-off |
| Gate simulation | every run passes | 24 of 24 | 23 of 24 (testmode on the final netlist) | sign-off |
| Hand-off SDC in plain OpenSTA | same port slack as sign-off | not built | 0.0000 ps difference at 164 ports, 9 scenes | `make views` |

Hold in 1.2 keeps 6 ps over the 8 ps uncertainty in the block, since
the controller's flat timing can read hold inside it 4 to 6 ps worse.
The flow repairs hold to 15 ps at the tree and 20 ps at route, with 5 ps
more at the SRAM inputs and 15 ps more at scan_in in flow.sdc alone,
and the ECO stage trims clock branches under 8 ps
(`runs/hold_margin_fc3d6d9.rst`, `doc/floorplan.rst` section 8). The
power fell with the row-state clock gates (design review R18) and the
clock pads moved to common branch points (`runs/power_fc3d6d9.rst`).
`make eco-insert` inserts and resizes cells on a routed database and
reroutes only their nets, in windows of the die with every other wire
held. On a copy of the 1.2 run's `5_eco.a7d55977c6e6747e` at a 9 ps
margin it added 24 cells, rerouted 73 nets with no router violation
and raised hold on flow.sdc from +4.5 to +9.0 ps
(`runs/eco_insert.rst`). It is not a stage of the flow, and no final
database or sign-off was made from its output.
The outline of 1.1 is kept, so the floorplan checks hold utilization
to at most 53.5% instead of exactly 53%: the smaller netlist of 1.2
fills 51.94% of it.

The design is not signed off. The sign-off run of release 1.1 ended

    SIGNOFF OPEN alcester_ldpc (not signed off): 27 passed; open: mutants

and every own check passed. The run of 1.2 at `d41ac9a` ended

    SIGNOFF FAIL alcester_ldpc (not signed off): 26 passed; failed: gatesim; open: mutants

with every own check passing. Its gate-simulation miss stands in
`signoff/pending` with its cause and the fix of `ff257b4`, which the
next run must confirm. Release 1.1 has its reset tree on the chains as
well, and its testmode run passed only because the chain neighbours
shifted in values that kept the tree asserted. A tester of 1.1 must
give at least two capture edges with rst_n low after any shift inside
a test-mode reset (`doc/integration.rst` section 9).

The other miss in `signoff/pending` is mutants: the
benches catch 24 of 30 drawn mutants against 26 (16 of 20 in control
logic, which passes). Three attempts from the ports on each of the six
survivors, listed in the pending row, did not reach them, and the row
gives the reason for each. The command's proof, which replaces a
mutant that changes no output, stops after 20 s of CPU time and did
not decide them. Raising patience from 3 to 10 left that limit as it
was.

Closed since release 1.0, each at its cause (`runs/clock_branches.rst`,
`runs/full_ac7f3e5.rst`, `runs/views_derated.rst`): the die area, by
sizing the core from the fixed outline; setup at SS and port-register
skew, by buffering the tree's clock wires over 60 um, which had come
out late once routed, and by trimming single clock branches by
threshold flavour in the ECO stage; the hold misses that the ECO's skew
trim opened, by a hold pass on the clock side; and the timing models'
missing derates and single clock-to-output table, by derated libraries
and an early model for min paths. Hold at SS is the thinnest margin,
+1.1 ps.

There is one hierarchy level, so there is no flat timing across levels
to run.

## Release

Release 1.1 is the commit tagged `v1.1`. Its figures are those above,
from the `make signoff` of commit `046d1b6` from an empty build folder;
the release commit adds only records, documents and the corner loop of
`make views-check` to it, none of them an input of a flow stage or the
views. It is not signed off, because mutants stay open. The release
commit's own `make signoff` from an empty build folder gave the same
stamps and figures (`runs/release_fc3d6d9.rst`). It replaces release
1.0 (`v1.0`, `d3685e7`, run `6_final.2d5c5a8da4f93e2a`), which missed
setup, port-register skew and the die area. `doc/release.rst` lists the
views, the open item and the estimates, and `doc/integration.rst` gives
what the controller needs to place and time the macro.

`make views` builds the views (GDS, LEF abstract, Liberty models of
func, shift and capture at SS, TT and FF for max paths and early models
for min paths, netlists with and without physical cells, SPEF for each
corner, and the SDC of each mode) into `build/alcester_ldpc/views`, and
`make signoff` builds them before the sign-off run. The LEF and Liberty
files are also committed under `views/`, and sign-off compares them
with the ones just built.

## Use

The test command is `make ci`, which `.ci/run` calls after installing
what it needs. It runs the model's self-test, the bench with coverage
and mutants, the flow through placement, the early sign-off run on the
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
| `make views`, `make views-summary`, `make views-check` | hand-off views, their summary, and the models against the flat block |
| `make signoff` | every stage from synthesis to GDS, the views, the full sign-off run and the own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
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
| `doc/release.rst` | release 1.1: views, open item, estimates, changes from 1.0 |
| `doc/own_checks.rst` | the project's own sign-off scripts |
| `runs/` | the run table and run records |
