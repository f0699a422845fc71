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
stamp, or a make target. Sign-off figures come from the complete
`signoff run --record` on `6_final.2d5c5a8da4f93e2a` (route `5_route.0410fc7e027a988f`,
ECO `5_eco.711d456d276da887`) of commit `d85c7da` (stages through routing from `998ae3b`, whose inputs to them are the same), recorded in `runs/signoff.csv` and
`runs/full_998ae3b.rst`. The SRAMs have typical views only, so every
timing figure through them is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, func setup at SS | 0.888 ns, slack 0 | -8.9 ps, 1 of 23,916 endpoints (open) | sign-off |
| Setup at TT and FF | slack 0 | +144.0 ps TT, +200.8 ps FF | sign-off |
| Hold, every mode and corner | slack 0 | +5.0 ps at FF, +10.5 ps at SS | sign-off |
| Shift and capture setup | 5.0 ns | +503.2 ps at SS | sign-off |
| Placed func WNS at SS | -0.044 ns or better | +2.2 ps, ideal clocks | `3_place.f16a9c5be716d7c9` |
| Throughput at budget 6 | 680 Mb/s | 680.2 Mb/s (S(6) = 8,582 cycles) | `make bench`, `+test=workload` |
| Bench | every run passes | 15 of 15 items, bit-exact against the model | `make bench` |
| Gate simulation | every run passes | synthesized and final netlists, every run from every start | sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (open), control 16 of 20 | sign-off |
| Skew over every sink | 80 ps | 51.3 ps at SS, 74.4 ps at FF | `make own-checks` |
| Port-register skew | 44.4 ps (5%) | passes at SS and TT; 44.5 ps at FF, 1 of 464 registers (open) | sign-off |
| Slew, capacitance, fanout | 320 ps and Liberty | no violation | sign-off |
| SLVT share | 32% of cells | 0.78% | `make own-checks` |
| Idle over full-decode power | 15% | 4.3% (1.87 mW idle, 43.49 mW decode, standard cells) | `make own-checks` |
| Power, workload at TT | none | 88.3 mW, 56.3 mW of it in the SRAMs (estimate) | sign-off |
| IR drop | 3% per rail | 0.72% (5.1 mV) | sign-off |
| Utilization at floorplan | 53% | 52.99% | `2_floorplan.7358e4b06c897fa2` |
| Outline | 2:1, long side east-west | 1.998:1 (core) | `2_floorplan.7358e4b06c897fa2` |
| Die area | at most 41,177 um2 | 41,216 um2 (open) | sign-off |
| Planned size | 80,000 cells (corrected from 50,000) | 79,729 logic cells synthesized, 94,169 placed at the end (taps and fill aside) | sign-off |
| Routing | no overflow, no violation, M1 to M7 | 0 overflow, 0 violations; sign-off routing passes | `5_route.0410fc7e027a988f` |
| DRC, LVS | no marker beyond a stock block's | none; LVS passes | sign-off |
| Hand-off views | committed views equal the built ones | rebuilt passes, 10 of 10 | `7_views.910e6e818d55940a` |
| Four-state reset | no control output unknown | passes | `make own-checks` |
| Scan shift | every chain | 8 chains of 1,416 flops, intact | `make own-checks` |

## Status

The design is not signed off. The complete sign-off run ended SIGNOFF
FAIL with 20 checks passing; the rows of the pending list it found
passing have since been removed, and the rebuilt check was run again
after the views were committed. Four misses stand in `signoff/pending`
with their figures and causes:

- setup at SS, -8.9 ps at one endpoint behind the decode gate, whose
  launch register hangs at the far end of a long level-5 clock net;
- port-register skew at FF, 44.5 ps against 44.4 at one register;
- die area, 41,216 um2 against the locked 41,177 um2, since the
  floorplan still sizes the core from the netlist's own area;
- mutants, 24 of 30 against 26, after three attempts on each survivor.

Closed since the previous sign-off: the input framing path (R15), the
final netlist's testmode run (R16), hold at FF, slew, IR drop (from
5.7% to 0.72%) and the skew over every sink (from 98.5 to 51.3 ps at
SS, with the own check now reading its extraction). The ECO stage trims
the routed clock tree and swaps threshold flavours; an ECO that inserts
cells and reroutes only their nets was built and left router
violations, so it is not in the flow (`runs/eco_incremental.rst`).

There is one hierarchy level, so there is no flat timing across levels
to run.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. `doc/release.rst` lists the
hand-off views, the open items and the figures that are estimates, and
`doc/integration.rst` gives what the controller needs to place and time
the macro. `make views` builds the views (GDS, LEF abstract, Liberty
models of func, shift and capture at SS, TT and FF, netlists with and
without physical cells, SPEF for each corner, and the SDC of each mode)
into `build/alcester_ldpc/views`, and `make signoff` builds them before
the sign-off run. The LEF and Liberty files are also committed under
`views/`, and sign-off compares them with the ones just built.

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
| `doc/design_review.rst` | review findings R1 to R17 with their tests |
| `doc/model_checking.rst` | the Murphi models |
| `doc/floorplan.rst` | floorplan, macros, pins, grid, clock tree, routing and ECO |
| `doc/integration.rst` | instance, pins, clock, port timing, power, keep-outs, reset, scan, latency |
| `doc/release.rst` | release 1.0: views, open items, estimates |
| `doc/own_checks.rst` | the project's own sign-off scripts |
| `runs/` | the run table and run records |
