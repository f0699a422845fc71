# Alcester-LDPC

Alcester-LDPC is a layered soft-decision decoder for a quasi-cyclic
non-binary LDPC code over GF(8), built as one flat hard macro on ASAP7
at 1.125 GHz. A 5,184-bit codeword (512 data and 64 metadata bytes)
enters as 216 beats of three soft reads per bit on a 72-bit
AXI4-Stream port and leaves as 72 beats of hard decisions and a status
beat on a 64-bit port, a fixed L(B) cycles after its last input beat.
Four check lanes apply the min-max check rule, one edge a cycle each,
over nine SRAMs. The macro is one of eight in an SSD controller.

![Routed design](doc/images/alcester_ldpc_routed.png)

## Targets and results

Each figure names the run that made it: a flow stage by its content
stamp, or a make target. Sign-off figures come from the complete
`signoff run` on route `5_route.19c2257cf08cbb28` of the frozen RTL
(commit `67357a8`), recorded in `runs/signoff.csv` and
`runs/full_19c2257.rst`. The SRAMs have typical views only, so every
timing figure through them is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, func setup at SS | 0.888 ns, slack 0 | -17.6 ps, 46 endpoints (open) | sign-off |
| Hold at FF, every mode | slack 0 | -2.2 ps, 3 scan-input endpoints (open) | sign-off |
| Shift and capture setup | 5.0 ns | +2.47 ns | sign-off |
| Placed func WNS at SS | -0.044 ns or better | +0.8 ps, ideal clocks | `3_place.060314cf93b90c10` |
| Throughput at budget 6 | 680 Mb/s | 680.2 Mb/s (S(6) = 8,582 cycles) | `make bench`, `+test=workload` |
| Bench | every run passes | 12 of 12, bit-exact against the model | `make bench` |
| Coverage | 90% of lines and branches | passes | `make mutants` |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (open), control passes | `make mutants` |
| Skew over every sink | 80 ps | 158 ps at SS, 83 ps at FF (open) | `make own-checks` |
| Port-register skew | 44.4 ps (5%) | 79.5 ps (open) | sign-off |
| SLVT share | 32% of cells | 0.51% | `make own-checks` |
| Idle over full-decode power | 15% | 4.8% | `make own-checks` |
| Utilization at floorplan | 53% | 53.0% | `2_floorplan.25f2b955605829ce` |
| Outline | 2:1, long side east-west | 1.996:1 | `2_floorplan.25f2b955605829ce` |
| Planned size | 80,000 cells (corrected from 50,000) | 79,603 at synthesis, 89,288 placed (fill and taps aside) | sign-off |
| Routing | no overflow, no violation, M1 to M7 | 0 overflow, 0 router violations | `5_route.19c2257cf08cbb28` |
| DRC, LVS | no marker beyond a stock block's | 88 M6.W.2 markers (open); LVS passes | sign-off |
| Four-state reset | no control output unknown | passes | `make own-checks` |
| Scan shift | every chain | 8 chains of 1,414 or 1,415 flops, intact | `make own-checks` |
| IR drop, power, gate simulation | 3% per rail | not run: split bus ports (open) | sign-off |

## Status

Closed: specification, interface, reference model, Murphi models, RTL,
testbench, constraints for func, shift and capture, the flow from
synthesis to GDS, scan chains, clock tree and routing with no router
violation. The RTL is frozen at commit `67357a8`; a later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

Open, each in `signoff/pending` with its figure: setup at SS and hold
at FF, clock and port-register skew, 19 slews and 7 unbuffered ports,
88 grid DRC markers, the mutant score, and gate simulation, power and
IR drop, which need a netlist with bus ports (the flow now keeps them).
The design is not signed off. The last violations are meant to be
closed by an ECO on the routed database.

There is one hierarchy level, so there is no flat timing across levels
to run.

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
| `make synth floorplan place cts route flow` | flow stages, each redone when its inputs' content changes |
| `make signoff` | every stage from synthesis to GDS, the full sign-off run and the own checks |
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
| `doc/design_review.rst` | review findings R1 to R14 with their tests |
| `doc/model_checking.rst` | the Murphi models |
| `doc/floorplan.rst` | floorplan, macros, pins and grid |
| `doc/own_checks.rst` | the project's own sign-off scripts |
| `runs/` | the run table and run records |
