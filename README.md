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
stamp, or a make target. The flow stages of release 1.2.1 ran from an
empty build folder with the inputs of commit `22c8d92` (final
`6_final.bfdc96f7677096fb`, route `5_route.dffd5c51a23a4caa`, ECO
`5_eco.b482bd5cbaee2fd0`, views `7_views.6351f0de663e5859`). Sign-off
and own-check figures come from one `make signoff SIGNOFF_ARGS=--record`
at commit `d65c0be`, which found each of those stages up to date by its
content stamp and ran the locked testbench on the project itself,
recorded in `runs/signoff.csv` and `runs/signoff_d65c0be.rst`. The
stages' own run is recorded in `runs/release_1_2_1.rst`. The SRAMs have
typical views only, so every timing and power figure through them is an
estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, func setup at SS | 0.888 ns, slack 0 | +5.2 ps (register to register) | sign-off |
| Setup at TT and FF | slack 0 | +103.6 ps TT, +150.9 ps FF | sign-off |
| Hold, every mode and corner | at least 6 ps over the 8 ps uncertainty | +22.8 ps at SS, +15.7 ps at TT, +9.3 ps at FF, in func, shift and capture | sign-off |
| Shift and capture setup | 5.0 ns | +657.4 ps shift, +425.4 ps capture (scan_en to a clock-gate enable), at SS | sign-off |
| scan_en to every SE pin and clock-gate enable | timed in a mode | timed in capture, 11,355 more endpoints than release 1.2 | sign-off |
| Handshake ports in reset | 0 from E0 to the release | 0 at E0 and E1 in every bench run, both modes; fall of rst_n to the ports 359.2 ps at SS, two-period bound met by +57.2 ps | sign-off bench, timing |
| Placed func WNS at SS | -0.044 ns or better | +0.7 ps, ideal clocks | `3_place.410e66784fbca55c` |
| Throughput at budget 6 | 680 Mb/s | 680.2 Mb/s (S(6) = 8,582 cycles) | sign-off bench, `+test=workload` |
| Bench | every run passes | 15 of 15 items, bit-exact against the model | sign-off |
| Gate simulation | every run passes | synthesized and final netlists, every run from every start (24 of 24) | sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (open), control 15 of 20 | sign-off |
| Skew over every sink | 80 ps | 57.7 ps at SS, 42.9 ps at FF | `make own-checks` |
| Port-register skew | 44.4 ps (5%) | 30.0 ps, worst port register at any corner | sign-off |
| Slew, capacitance, fanout | 320 ps and Liberty | no violation (19 of 19 items) | sign-off |
| SLVT share | 32% of cells | 0.31% | `make own-checks` |
| Idle over full-decode power | 15% | 6.5% (2.21 mW idle, 33.97 mW decode, standard cells) | `make own-checks` |
| Standard-cell power, workload at TT | at most 26.9 mW | 25.35 mW (clock 5.68, sequential 8.27, combinational 11.39 mW) | sign-off |
| Power, workload at TT | none | 81.6 mW, 56.2 mW of it in the SRAMs (estimate) | sign-off |
| IR drop | 3% per rail | 0.77% (5.4 mV) | sign-off |
| Utilization at floorplan | 53% | 51.94% of the outline kept from release 1.1 | `2_floorplan.162b78bed77cd370` |
| Outline | 2:1, long side east-west | 1.996:1 (core) | `2_floorplan.162b78bed77cd370` |
| Die area | at most 41,177 um2 | 41,176.6 um2 (284.526 x 144.720 um) | sign-off |
| Planned size | 80,000 cells (corrected from 50,000) | 74,832 cells synthesized, 88,916 placed at the end (taps and fill aside) | sign-off |
| Routing | no overflow, no violation, M1 to M7 | 0 overflow, 0 violations; sign-off routing passes | `5_route.dffd5c51a23a4caa` |
| DRC, LVS | no marker beyond a stock block's | none; LVS passes (7 of 7) | sign-off |
| Hand-off views | committed views equal the built ones | rebuilt passes, 19 of 19 | `7_views.6351f0de663e5859` |
| Hand-off SDC in plain OpenSTA | same port slack as sign-off's mode SDC | 0.0000 ps difference at 164 ports in 9 scenes | `make views` |
| Timing models against the flat block | none | without input drivers, within 3.2 ps at every port in func, SS, TT and FF (the setup of s_axis_tready at SS, whose worst path is the fall of rst_n, not split by path); the test-mode arcs from rst_n pessimistic by up to 7.9 ps and scan_en in capture by up to 13.9 ps; rst_n in func does not compare, since the check's model session adds the reference register's arrival to its bound; with a BUFx4 on clk the outputs read up to 14.3 ps optimistic in setup and the inputs' hold up to 12.4 ps high at SS (`doc/integration.rst` section 5.3) | `make views-check` |
| Four-state reset | no control output unknown | passes; both handshake ports known from cycle 2 | `make own-checks` |
| Scan shift | every chain | 8 chains of 1,416 and 1,417 flops, intact | `make own-checks` |

## Status

Release 1.2.1 (tag `v1.2.1`) is the release, and every figure in the
table above is its own. It replaces release 1.2 (commit `833ff78`, tag
`v1.2`) in the same outline, with the same pins and port budgets, as a
new layout of changed RTL and constraints:

- Both handshake ports, s_axis_tready and m_axis_tvalid, read 0 from
  the fall of rst_n (E0) to the release in both modes, E1 of a one-edge
  reset included. In release 1.2 they fell from the reset tree after E1
  in functional mode, so a host could transfer beats at E0 and E1 that
  the reset then cut. The units count a transfer from the port values,
  so a beat that the port refused is no longer counted inside
  (`doc/interface.rst` section 5, design review R25).
- The capture mode no longer holds scan_en, so sign-off times it to
  every SE pin and clock-gate test enable, and the capture models carry
  its arcs (`doc/integration.rst` section 9, design review R26).
- The fall of rst_n reaches the ports through reset_sync's clear, whose
  arc func.sdc and flow.sdc enable, under a bound of two periods. A fall
  within the 355 ps input budget holds the ports at 0 from E1, and at
  E0 only when it comes within 83 ps after the edge before E0. One
  period would leave 61 ps for the way across the die, so this stays a
  listed miss (design review R28).

The figures of the two releases are compared in the following table.
Those of 1.2 come from its release run at `833ff78` (final
`6_final.94aeaf1e04755de1`, `runs/release_833ff78.rst`).

| Figure | Limit | 1.2 | 1.2.1 | Run |
|---|---|---|---|---|
| Setup, func at SS, TT, FF | slack 0 | +0.2, +119.6, +174.3 ps | +5.2, +103.6, +150.9 ps | sign-off |
| Hold, worst of func, shift, capture at SS, TT, FF | at least 6 ps | +32.7, +19.2, +8.4 ps | +22.8, +15.7, +9.3 ps | sign-off |
| Setup, capture at SS | slack 0 | +555.6 ps, scan_en not timed | +425.4 ps, on scan_en | sign-off |
| Handshake ports at E0 and E1 | 0 | 1 while beats wait (functional mode) | 0 | sign-off bench |
| Standard-cell power, workload at TT | at most 26.9 mW | 25.6 mW | 25.35 mW | sign-off |
| Skew over every sink, SS and FF | 80 ps | 58.1, 48.4 ps | 57.7, 42.9 ps | `make own-checks` |
| Port-register skew | 44.4 ps | 29.5 ps | 30.0 ps | sign-off |
| Idle over full-decode power | 15% | 6.7% | 6.5% | `make own-checks` |
| Cells, synthesized and placed | 80,000 planned | 74,790 and 89,021 | 74,832 and 88,916 | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 24, 15 | 24, 15, the same survivors | sign-off |

The design is not signed off. The sign-off run of release 1.2.1 ended

    SIGNOFF OPEN alcester_ldpc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

and every own check passed. Its one miss, a row of `signoff/pending`,
is mutants: the benches catch 24 of 30 drawn mutants against 26 (15 of
20 in control logic, which passes). Three attempts from the ports on
each of the six survivors, listed in the pending row, did not reach
them, and the row gives the reason for each. The command's proof stops
after 20 s of CPU time and did not decide them.

The locked testbench checks both handshake ports at 0 at E0 and E1 (R0
after a one-edge pulse) in every run, and its reset and testmode runs
carry directed reset-entry cases. On the RTL of `558af4f` it fails the
framing, reset and testmode runs, and on this RTL every run passes.

Setup at SS is the thinnest margin, +5.2 ps, inside the 27 ps setup
uncertainty. Hold keeps 6 ps over the 8 ps uncertainty in the block,
since the controller's flat timing can read hold inside it 4 to 6 ps
worse (`runs/hold_margin_fc3d6d9.rst`, `doc/floorplan.rst` section 8).
The placement and tree stages mirror cells in a session of their own,
because the installed mirroring step breaks ties by memory address and
did not repeat in one session (`runs/mirroring_repeat.rst`). The
outline of 1.1 is kept, so the floorplan checks hold utilization to at
most 53.5% instead of exactly 53%.

There is one hierarchy level, so there is no flat timing across levels
to run.

## Release 1.3 ECO

Release 1.3 adds the first-iteration syndrome weight to status bits
[31:24] and drives exactly one cell, a BUFx12 at the pin, from clk. It
was built as an ECO on the routed 1.2 database, with `eco/function.patch`
and `eco/bench.patch` applied to a copy and its own sign-off
configuration (`eco/alcester_ldpc_eco.toml`), and its sign-off was open
on mutants only (`runs/eco_release_1_3.rst`, `runs/mirroring_repeat.rst`).
It is not released. Release 1.2.1 is a new layout without it, so the
ECO's scripts, patches and views stay under `eco/`, outside the build
and CI, and run at commit `558af4f`.

`make eco-insert` inserts and resizes cells on a routed database and
reroutes only their nets, in windows of the die with every other wire
held, and `make eco-insert-signoff` takes its output through the final
stage and sign-off (`runs/eco_insert.rst`). It is not a stage of the
flow.

## Release

Release 1.2.1 is the commit tagged `v1.2.1`. It is not signed off,
because mutants stay open. `doc/release.rst` lists the views, the open
items, the estimates and the changes from 1.2, 1.1 and 1.0, and
`doc/integration.rst` gives what the controller needs to place and time
the macro. Release 1.2 (`v1.2`, `833ff78`) replaced release 1.1 (`v1.1`,
`fc3d6d9`), which replaced release 1.0 (`v1.0`, `d3685e7`).

`make views` builds the views (GDS, LEF abstract, Liberty models of
func, shift and capture at SS, TT and FF for max paths and early models
for min paths, netlists with and without physical cells, SPEF for each
corner, and the SDC of each mode and corner) into
`build/alcester_ldpc/views`, and `make signoff` builds them before the
sign-off run. The LEF and Liberty files are also committed under
`views/`, and sign-off compares them with the ones just built.

## Use

The test command is `make ci`, which `.ci/run` calls after installing
what it needs. It runs the model's self-test, the lock check, the
bench with coverage and mutants, the flow through placement,
the early sign-off run on the placed database and the floorplan check,
and ends with a line `N passed, N failed`.

Other targets:

| Target | Work |
|---|---|
| `make tables`, `make cases` | regenerate the code tables and test cases from the model |
| `make model` | the Murphi models (outside CI) |
| `make lock` | the lock check on the project itself |
| `make bench`, `make mutants` | the lock check, design and bench, and for mutants also coverage and the mutants |
| `make coverage` | line and branch coverage of the bench |
| `make synth floorplan place cts route eco final flow` | flow stages, each redone when its inputs' content changes |
| `make eco-insert` | new and resized cells on the routed database, only their nets rerouted (not an input of the final stage) |
| `make eco-insert-final`, `make eco-insert-signoff` | the final stage of the ECO database in `build/alcester_ldpc_eco_insert`, and sign-off of it |
| `make views`, `make views-summary`, `make views-check` | hand-off views, their summary, and the models against the flat block |
| `make signoff` | every stage from synthesis to GDS, the views, the full sign-off run with the lock check, and the own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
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
| `doc/design_review.rst` | review findings R1 to R29 with their tests |
| `doc/model_checking.rst` | the Murphi models |
| `doc/floorplan.rst` | floorplan, macros, pins, grid, clock tree, routing and ECO |
| `doc/integration.rst` | instance, pins, clock, port timing, power, keep-outs, reset, scan, latency |
| `doc/release.rst` | release 1.2.1: views, open items, estimates, changes from 1.2, 1.1 and 1.0, and the 1.3 candidate |
| `doc/own_checks.rst` | the project's own sign-off scripts |
| `runs/` | the run table and run records |
