# Sparse accumulate engine

The sparse accumulate engine (`sae`) is the block of the HPC NIC that adds
streams of index and FP32 value pairs into accumulator lines. Pairs arrive on a
256-bit AXI4-Stream port, equal indices within a window are summed, and each
update is added into a line held by one of four banks, or leaves as an update
record for the NIC's memory agent. It is one flat level in ASAP7 at 800 MHz,
about 82,000 cells and 12 SRAM macros, on an L-shaped outline of 234 x 175.5 um
whose northeast quarter belongs to the NIC's descriptor cache.

![Routed layout](doc/images/layout.png)

The picture is the routed block of commit 7cef404 (`make image` on the final
database, drawn by `flow/image.tcl`): the L with the descriptor cache's notch
to the northeast, ingress pins on the west edge, the memory port's pins along
the south edge, and the bank macros above them.

**Status: not signed off.** The block is routed with no router violation, and
setup and hold are met in every mode at every corner on extracted parasitics.
Static IR drop misses its limit at the south strip's macros; that and the other
open items are listed in `signoff/pending` and below.

## Targets

Figures come from the whole sign-off run on commit 7cef404 (run record
`runs/first-signoff.rst`) unless a row names another run.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Setup at 800 MHz, SS, 5% OCV, every mode | slack >= 0 | +86 ps (func and bist); +3.3 ns in shift and capture | sign-off (7cef404) |
| Hold at FF, every mode | slack >= 0 | +7.9 ps | sign-off (7cef404) |
| Updates per cycle, sustained workload | >= 2.5 | 2.788 | sign-off bench (afa557a) |
| Beats per cycle, 17-beat burst into an idle block | 1.0 | 1.0 | sign-off bench (afa557a) |
| Static IR drop at 1.25 x peak power | <= 3% a rail | 4.3% VDD, 5.1% VSS (open) | sign-off ir (7cef404) |
| SLVT share of cells | <= 35% | 1.5% placed | first placement (d3e9c40) |
| Utilization of the L at placement start | 53% | 52.7% | first placement (d3e9c40) |
| Scan chains | 16, balanced | 16 of 1,296 or 1,297 flops | first route (7cef404) |
| Router violations, antennas | 0 | 0, 0; sign-off routing passes | sign-off (7cef404) |
| BIST on every macro, final netlist | pass | sign-off gatesim runs the BIST run on the netlist; own scan and BIST scripts open | open |
| Testbench coverage, lines and branches | >= 90% | 96.7%, 96.4% | sign-off coverage (afa557a) |
| Mutants caught, all / control | >= 85% / 70% | 90% / 85% | sign-off mutants (afa557a) |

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
| `make place` | synthesis, floorplan, scan flip-flops, taps, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fillers, and the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run |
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

- Static IR drop is 3.43% on VDD and 4.11% on VSS at the workload's power
  (88.6 mW), against 2.4%. The worst points are at the macros of banks 2 and 3
  on the south strip, which the grid feeds through too few M8 and M9 straps.
  The early estimate of 0.94% and 1.21% rested on 28.5 mW and missed this.
- Variable-start part-select writes in the RTL were rewritten as loops over
  constant slots, because the mutant check's simulator read the flattened
  form's partly out-of-range selects from the wrong bits. The logic is the
  same, and was shown equal module by module.
- Six mutants survive within the bars: the FP32 leading-zero count in one
  combine adder, BIST_FAIL clearing (no fault can be injected into the macro
  models from the testbench), the inverted clock of one descriptor clock gate,
  and three control mutants that appear to be redundant logic.
- The core_clk and cfg_clk trees are not balanced against each other:
  cfg_clk reaches its registers about 90 ps before core_clk. Hold repair
  covers the paths between them, at the cost of part of the 7,000 hold
  buffers (+5% area).
- The whole sign-off run of commit 7cef404 had not printed its drc, gatesim,
  mutants, clocks, sdc, constrained, exceptions and goals lines when this
  README was written, so nothing is claimed for them here.
- The project's own scripts of `make signoff` (scan shift simulation through
  every chain, the four-state reset simulation, SLVT share, L utilization,
  skew and insertion by clock, BIST on the final netlist) are not written yet.
  RTL freeze is not declared.
