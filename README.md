# Sparse accumulate engine

The sparse accumulate engine (`sae`) is the block of the HPC NIC that adds
streams of index and FP32 value pairs into accumulator lines. Pairs arrive on a
256-bit AXI4-Stream port, equal indices within a window are summed, and each
update is added into a line held by one of four banks, or leaves as an update
record for the NIC's memory agent. It is one flat level in ASAP7 at 800 MHz,
about 82,000 cells and 12 SRAM macros, on an L-shaped outline of 234 x 175.5 um
whose northeast quarter belongs to the NIC's descriptor cache.

![Placed layout](doc/images/layout.png)

The picture is the placed design of commit 3b3f488 (`make image`, drawn by
`flow/image.tcl`): banks and their macros along the south edge, the memory port
pins below them, ingress pins on the west edge, and the notch to the northeast.

**Status: not signed off.** The design is placed, not yet routed. The open items
are listed in `signoff/pending` and below.

## Targets

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Setup at 800 MHz, SS, 5% OCV | slack >= 0 | +35.4 ps placed, ideal clocks | first placement (d3e9c40) |
| Hold at FF | slack >= 0 | +12.0 ps placed (SS), not yet at FF | first placement (d3e9c40) |
| Updates per cycle, sustained workload | >= 2.5 | 2.738 | sign-off bench (8ad9542) |
| Beats per cycle, 17-beat burst into an idle block | 1.0 | 1.0 | sign-off bench (8ad9542) |
| Static IR drop at 1.25 x peak power | <= 3% a rail | 1.18% VDD, 1.51% VSS (estimate) | early IR (d3e9c40) |
| SLVT share of cells | <= 35% | 1.5% placed | first placement (d3e9c40) |
| Utilization of the L at placement start | 53% | 52.7% | first placement (d3e9c40) |
| Scan chains | 16, balanced | not yet stitched | open |
| BIST on every macro, final netlist | pass | passes on RTL; netlist run open | open |
| Testbench coverage, lines and branches | >= 90% | pass | sign-off coverage (8ad9542) |
| Mutants caught, all / control | >= 85% / 70% | 83.3% / pass | sign-off mutants (8ad9542) |

## Layout

| Item | Value |
|---|---|
| Outline | 234 x 175.5 um box, notch x > 117 um and y > 87.75 um |
| L area | 30,800 um2 |
| Sort window | 4 pairs |
| Cells at synthesis | 82,550, of which 20,745 flip-flops |
| Macros | 8 x fakeregfile_128x64, 4 x fakeram_32x46 |
| Signal layers | M1 to M7; M8 and M9 carry power only |

## Building

The project needs the installed tool set of its machine: synthesis, place and
route, simulation and equivalence tools (their names, versions and which one
runs each step are in `tools/README.rst`), OpenROAD for pictures, the ASAP7
platform in `$FLOW_HOME`, and the sign-off command `signoff`, which is the
project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks and the equivalence proof, the placed-design check and its bad inputs, and sign-off's early checks on the placed design |
| `make place` | synthesis, floorplan, scan flip-flops, taps, power grid and placement |
| `make model` | the two Murphi models of the memory port and the bank pipeline (not in CI) |
| `make image` | the layout picture |

`build/` is written by the flow. A clean checkout rebuilds everything.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and power grid.
- `doc/interface.rst`: ports, registers and the memory agent's rules.
- `doc/design_review.rst`: the review of the plan and the test that covers each finding.
- `doc/protocol_models.rst`: what the Murphi models cover and found.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.

## Known faults and open items

- The mutant check catches 25 of 30 mutants over all modules (bar 26); the
  survivors need better tests (`signoff/pending`).
- Variable-start part-select writes in the RTL were rewritten as loops over
  constant slots, because the mutant check's simulator read the flattened
  form's partly out-of-range selects from the wrong bits. The logic is the
  same, and was shown equal module by module.
- Scan stitching, clock trees, routing, GDS and the whole sign-off run are the
  next stages of the flow.
