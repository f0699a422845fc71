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

Each figure names the run that made it. Timing is func at SS with the
sign-off derates and uncertainty; before the clock tree, clocks are
ideal.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock at SS | 0.888 ns | placed WNS +6.3 ps, TNS 0 (ideal clocks) | `3_place.0d91e7199b362a50` |
| Throughput at budget 6 | 680 Mb/s | 680.2 Mb/s (S(6) = 8,582 cycles) | bench `+test=workload` |
| Bench | all runs pass | 12 of 12, bit-exact against the model | `make bench` |
| Mutants | 26 of 30, 14 of 20 control | 21 of 30 (open), control passes | `make mutants` |
| Coverage | 90% lines and branches | passes | `signoff run ... --only coverage` |
| Utilization at floorplan | 53% | 53.00% | `2_floorplan.e570fdc4933f1b57` |
| Outline | 2:1, long side east-west | 275.8 x 138.2 um | `2_floorplan.e570fdc4933f1b57` |
| Planned size | 67,000 cells (corrected from 50,000) | 67,153 at synthesis, 73,434 placed | `1_synth.8764ad9a58f022fa` |
| Macro area | 11,197 um2 at least | 11,198 um2 | floorplan |
| SLVT share | 32% of cells at most | 0.1% at placement | `3_place.0d91e7199b362a50` |
| Skew, IR drop, idle power, DRC, LVS | see the specification | not run yet | |

## Status

Closed: specification, interface, reference model, Murphi models, RTL,
testbench, constraints for func, shift and capture, and the flow
through placement, which meets the clock at placement.

Open: the mutant score (21 of 30 against 26), and everything after
placement: scan stitching, clock tree, routing, GDS and the full
sign-off run. The design is not signed off.

## Use

The test command that `.ci/run` calls is

    bash .ci/run

It runs the model's self-test, `make mutants` (lock, design, bench and
mutants), the flow through placement (`make place`), the early
sign-off run on the placed database (`make early`) and the floorplan
check (`make check-floorplan`), and ends with a line
`N passed, N failed`.

Other targets: `make tables` and `make cases` regenerate the code
tables and test cases from the model, `make model` runs the Murphi
models (outside CI), `make bench`, `make synth`, `make floorplan`.

## Tools

The project needs the installed `signoff` command (sign-off is its
verdict alone), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, rumur (for `make model`) and Python 3, with the ASAP7
platform in `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/specification.rst`: code, algorithm, architecture, pipeline,
  slot and latency, size.
- `doc/interface.rst`: ports, stream formats, configuration, status,
  reset, shared resources.
- `doc/code_tables.rst`: generated base matrix, schedule and slot
  lengths.
- `doc/design_review.rst`: review findings R1 to R14.
- `doc/model_checking.rst`: the Murphi models.
- `doc/floorplan.rst`: floorplan, macros, pins and grid.
- `runs/`: the run table and records.
