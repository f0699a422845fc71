# Alcester-LDPC

Alcester-LDPC is a layered soft-decision decoder for a quasi-cyclic
non-binary LDPC code over GF(8), built as one flat hard macro on ASAP7
at 1.125 GHz. A 5,184-bit codeword (512 data and 64 metadata bytes)
enters as 216 beats of three soft reads per bit on a 72-bit
AXI4-Stream port and leaves as 72 beats of hard decisions and a status
beat on a 64-bit port, a fixed L(B) cycles after its last input beat.
Four check lanes apply the min-max check rule, one edge a cycle each,
over nine SRAMs. The macro is one of eight in an SSD controller.

![Placed design, placement density](doc/images/alcester_ldpc_place.png)

## Targets and results

Each figure names the run that made it: a flow stage by its content
stamp, or a make target. Timing is func at the SS corner with the
sign-off derates and uncertainty. The SRAMs have typical views only, so
every figure through them is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock at SS, placed | WNS -0.044 ns or better | -7.6 ps, ideal clocks | `3_place.3c80da7adda80f9a` |
| Throughput at budget 6 | 680 Mb/s | 680.2 Mb/s (S(6) = 8,582 cycles) | `make bench`, `+test=workload` |
| Bench | every run passes | 12 of 12, bit-exact against the model | `make bench` |
| Coverage | 90% of lines and branches | passes | `make mutants` |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 16 of 20 | `make mutants` |
| Utilization at floorplan | 53% | 53.0% | `2_floorplan.6c1ee34deaf67c3e` |
| Outline | 2:1, long side east-west | 1.995:1 | `2_floorplan.6c1ee34deaf67c3e` |
| Planned size | 80,000 cells (corrected from 50,000) | 79,458 at synthesis, 84,552 placed | `3_place.3c80da7adda80f9a` |
| Macro area | 11,197 um2 at least | 11,198 um2 | floorplan |
| SLVT share | 32% of cells at most | 0.1% at placement | `3_place.3c80da7adda80f9a` |
| Four-state reset | no control output unknown | passes on the synthesized netlist | `make check-reset-xprop` |
| Scan chains | 8, near-equal | 8 chains, stitched by location | `3_place.3c80da7adda80f9a` |

## Status

Closed: specification, interface, reference model, Murphi models, RTL,
testbench, constraints for func, shift and capture, and the flow
through placement. The RTL is frozen at commit `67357a8`; a later RTL
change needs a reason from a report, a review or a failing test, named
in its commit message.

Open: the mutant score (25 of 30 against 26, listed in
`signoff/pending`), and the routed database, GDS and full sign-off run.
The design is not signed off.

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
