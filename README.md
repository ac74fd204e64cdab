# Sparse accumulate engine

The sparse accumulate engine (`sae`) is the block of the HPC NIC that adds
streams of index and FP32 value pairs into accumulator lines. Pairs arrive on
a 256-bit AXI4-Stream port, equal indices within a window are summed, and each
update is added into a line held by one of four banks, or leaves as an update
record for the NIC's memory agent. It is one flat level in ASAP7 at 800 MHz,
about 70,000 logic cells after layout and 12 SRAM macros, on an L-shaped
outline of 234 x 175.5 um whose northeast quarter belongs to the NIC's
descriptor cache.

![Routed layout](doc/images/layout.png)

The picture is the routed block of release 1.1 (commit f071033, `make
final-image`, drawn by `flow/image.tcl`): the L with the descriptor cache's
notch to the northeast, ingress pins on the west edge, the memory port's pins
along the south edge, and the bank macros above them. `doc/images/grid.png`
shows its supply grid, and `doc/images/units.png` its placed cells coloured
by unit, from the same build. In that picture the 89 spare clusters are the
small yellow marks (the viewer's selection colour) spread over the block,
apart from the yellow strip of the ingress and window along the west edge.
Release 1.2 has the same cells in the same places, and
`doc/images/eco1_changes.png` shows the wiring that its metal-only change
alters (`make eco-layers`, drawn by `eco/compare_layers.py`).

**Status: signed off, release 1.2 (commit a4fab55), metal-only change 1 on
release 1.1's base layers.** `make signoff SIGNOFF_RECORD=--release` on a
clean checkout of commit c1cd5c7, with an empty build folder, rebuilt
release 1.1 from the frozen scripts, applied the change, and ran both
sign-off configurations with the release bars, each comparing its figures
with `runs/signoff.csv`. It ended with `SIGNOFF PASS sae_eco1` (30 checks
passed, the frozen check and the change's goals among them) and `SIGNOFF
PASS sae` (29). Every own check of the changed layout passed in that run.
The own checks of release 1.1's layout stopped at their start on a race
between two makes, and passed when run again on the same build. Commit
a4fab55 fixes that race and changes nothing else that the run used
(`runs/eco1.rst`). The change's record in `runs/signoff.csv` comes from
`signoff run signoff/sae_eco1.toml -j 4 --record`, which also ended with
`SIGNOFF PASS sae_eco1`. `signoff/pending` is empty.

## Release 1.2

Release 1.2 is release 1.1's base layers with new metal. The frozen RTL,
constraints, flow scripts and bench are those of release 1.1, and `make`
still rebuilds its database. Metal-only change 1 is a script on that routed
database (`eco/metal1.tcl`), with its RTL and test changes as patches in
`eco/` that make applies to a copy under the build folder.

- The test port fault of release 1.1 is fixed: with `tp_sel` held high
  through a test port reset, the port no longer takes the rest of the cut
  frame as a frame, and test=tport_reset meets all 17 cases (design review,
  G24). In RTL the frame counter leaves reset saturated when `tp_sel` is
  high.
- The ID register reads 0x5AE00101: its new METAL_REVISION field (bits
  3:0) is 0 in the base layers as released and 1 after this change
  (interface document, *Identification*).
- 18 spare gates in use (7 NAND2, 4 NOR2, 6 OR2 and 1 AND2), 922.7 um of
  wire, no cell added, removed, moved or resized. The masks of M1, V1, M2,
  V2, M3, V3 and M4 change, and the base layers and every layer from V4 up
  are release 1.1's.
- A reading of the change against the interface document added rows G25 to
  G32 to the design review, with their cases in test=tport_review. Three
  cases fail on the change and on release 1.1 alike, where the document and
  the RTL disagree, and stay listed misses (G27, G28).
- The review of release 1.1's figures traced the SLVT rise and the worst
  setup path's loss to the tree stage's repair, and the smaller cross-clock
  hold margin to the cfg_clk tree's balance buffers
  (`runs/release-1.1-review.rst`). The specification now gives the phase
  error between `core_clk` and `cfg_clk` that the block accepts, 15 ps either
  way, which the base layers of 1.1 and 1.2 miss on the late side by 2.1 ps.

```
make TOOL_THREADS=4 handoff eco-handoff
make eco-checks eco-timing eco-read-views
```

`make eco-handoff` synthesizes the patched RTL, applies the change to a copy
of release 1.1's final database and writes the change's views into
`build/eco/build/flow/final`: GDS, the same LEF abstract as release 1.1's,
Liberty at SS, TT and FF, netlist with its scan DEF, SPEF and each mode's
SDC. What the change means for the chip is in `doc/integration.rst`.

## Release 1.1

Release 1.1 is release 1.0 with spare cells and decap cells in the base
layers and with the test items that 1.0 left open worked off. The RTL, the
constraints, the outline, the pins, the macros, the clock settings and the
power grid are those of release 1.0.

- Spare cells for a metal-only change: 89 clusters of small gates,
  inverters, buffers, two scan flip-flops and two tie cells each, and a
  clock gate in every other one, 1,647 cells and 198.7 um2 (1.6% of the
  logic and hold cell area). They stand where the logic is, and every placed
  logic cell lies within 16.1 um of a cluster against the 20 um that an ECO
  can afford at SS (specification, section *Spare cells*). Their inputs are
  tied low, they are off the scan chains, and no stage sizes, buffers or
  removes them. The netlist holds them, the LEF abstract is written from the
  layout that holds them, and the scan DEF leaves them out.
- Decaps: the finishing stage fills the free sites with the kit's LVT decap
  cells ahead of the fillers, 62,062 cells, 11,949 um2 and 139.6 pF at TT
  (specification, section *Decoupling capacitance*).
- The ECO stage now pads only the hold ends that miss its margin. With the
  spares in place, its default padding had added 1,584 delay cells for four
  ends.
- Test: a bench run that catches the sort network's comparator bit, proofs
  of the lane tail and map reset survivors, the bench race behind test=bist
  fixed, test=tport_reset with its listed misses, and a capture simulation
  of the final netlist (`make check-capture`).

The hand-off views are built from a clean checkout and are not committed:

```
make TOOL_THREADS=4 handoff
signoff run signoff/sae.toml --only power -j 2 --out build/signoff/sae
make TOOL_THREADS=4 ir-report check-bist-netlist read-views
```

`make handoff` writes the GDS, the LEF abstract, the Liberty views at SS, TT
and FF, the netlist with its scan DEF and chain order, the SPEF of each
corner and the SDC of each mode into `build/flow/final`. The layout is the
same at any thread count only if that count is kept, and the release build
ran with the default of 8. The IR report at 1.25 times power needs the
instance powers of sign-off's power check, which the second line gives and
`make signoff` gives with the whole run. `make check-bist-netlist` runs
BIST on the final netlist, and `make read-views` reads the views back with a
test top. What the chip must provide and may rely on, the spare cells
included, is in `doc/integration.rst`, and how the views were read back is
in `runs/handoff-views.rst`.

The hand-off figure for static drop is the IR report at 1.25 times the
workload's power (`make ir-report`): 1.93% on VDD and 2.14% on VSS on the
release build, against the limit of 3%. Sign-off checks the drop at the
workload's power against 2.4%, and its figures scaled by 1.25 read lower,
1.52% and 1.93%. Both are given the same instance powers and feed points.
Sign-off's analysis runs in OpenROAD with the kit's resistances, and the
flow's report runs in the layout tool, whose solver read 25% higher on VDD
and 10% higher on VSS on the same grid, and higher still with sign-off's M8
and M9 resistances (`runs/handoff-views.rst`). The chip should budget
against the hand-off figure.

Closed at release: every target in the table below, with sign-off's verdict
and every own check passing. Open: the items under *Known faults and open
items*, and for the views the following. The Liberty views give the reset
and scan ports ordinary setup and hold checks, because the timing model
leaves out the constraints' exceptions that end inside the block, so the
chip must treat those ports as asynchronous. The three SPEF files hold the
same parasitics, since the kit has one set of extraction rules. The
abstract was read back but never placed and routed in a chip.

Estimates: the SRAM macros are the kit's abstract-only memories, with
typical-only timing views derated by 10%. Every figure that rests on them is
an estimate: the workload's power and both drop figures, the slack of paths
into or out of a macro, and BIST on the final netlist, which runs on the
project's behavioural models of the macros. The macros' Liberty views carry
placeholder power tables (a fixed energy per clock edge and 128.9 uW of
leakage for a data macro). Sign-off's power report gives each data macro
4.4 mW and each tag macro 2.3 mW from them in the workload, and adds the
specification's 1.5 mW and 0.4 mW on top, so the macros count 58.3 mW of
the workload's 65.6 mW. The decaps have no Liberty entry, so the power and
drop checks give them nothing.

## Release history

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.2 | a4fab55 (signed off on c1cd5c7) | release 1.1's base layers with metal-only change 1: the test port reset fault fixed and the metal revision in the ID register | `runs/eco1.rst` |
| 1.1 | 22dfc19 (signed off on f071033) | release 1.0 with spare cells, decaps, the ECO stage's hold padding limited to failing ends, and the open test items of 1.0 worked off | `runs/release-1.1.rst` |
| 1.0 | b11532d | first hand-off: the clock-gated block, signed off with `make signoff` and a second run with the release bars | `runs/release-1.0.rst` |

Releases 1.0 and 1.1 stay buildable from their commits: `git checkout
b11532d` or `22dfc19` and `make signoff` rebuild them, and release 1.2's
`make signoff` rebuilds release 1.1 on the way. A rebuild of b11532d on this machine gave the
release's cell counts and its sign-off setup, hold and power figures exactly
(`runs/release-1.1.rst`).

## Targets

Figures are release 1.2's, from the change's record run (`signoff run
signoff/sae_eco1.toml -j 4 --record`) and the own checks on its layout,
which the release run on c1cd5c7 gave again (`runs/eco1.rst`). Release 1.1's release run gave the same figures but
where a row says otherwise (`runs/release-1.1.rst`). Figures marked with an
asterisk rest on the SRAMs' typical-only, powerless abstracts and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 800 MHz, SS, 5% OCV, every mode | slack >= 0 | +45.4 ps in func and bist; +3.45 ns in shift and capture (3.46 ns in 1.1) | sign-off slack |
| Hold at FF, TT and SS, every mode | slack >= 0 | +2.2 ps (FF, func, shift and capture); +6.0 ps in bist | sign-off slack |
| Updates per cycle, sustained workload | >= 2.5 | 2.714 | sign-off bench |
| Beats per cycle, one packet (header and 16 data beats) into an idle block | 1.0 | 1.000 | sign-off bench |
| Static IR drop at the workload's power (65.6 mW) | <= 2.4% a rail | 1.22% VDD, 1.54% VSS * | sign-off ir |
| Static IR drop at 1.25 x the workload's power | <= 3% a rail | 1.93% VDD, 2.14% VSS * (hand-off report; sign-off's figures x 1.25 read 1.52% and 1.93%) | own report |
| SLVT share of logic cells | <= 35% | 1.9% (1,380 of 70,978) | own check |
| Outline | fixed at the RTL freeze, 234 x 175.5 um (41,060 to 41,070 um2) | 41,067 um2 | sign-off goals; placed-design check |
| Utilization at the start of placement | 53% +/- 3 at the freeze; since then the frozen outline, and at most 56% | 52.6% of the L at the freeze (5fd6760); 45.9% of the L and 46.9% of its core with clock gates, 46.5% and 47.5% with the spares added | own check |
| Spare cells | a cluster within the ECO reach (20 um) of every placed logic cell; 1 to 3% of cell area | 89 clusters, 1,647 cells, 1.6% of the logic and hold cell area; 18 in use after change 1, and the farthest logic cell 16.1 um from a cluster with free cells | placed-design check |
| Scan chains | 16, lengths within one | 16 chains of 1,298 or 1,299 flip-flops, shifted on the final netlist; capture simulated with every clock gate opened and closed | own checks |
| Clock slew at every tree pin, every corner and mode | <= 60 ps (the constraints' clock-path limit) | 54.9 ps at SS | own check |
| Clock skew at the port registers, every corner | core_clk 62.5 ps | 10.0 ps at SS | sign-off clocks |
| BIST on every macro, final netlist | pass | pass, from the test port and from CTRL * | own check, sign-off gatesim |
| Control outputs after reset, four-state netlist simulation | none unknown | none unknown | own check |
| Router violations, antenna violations | 0 | 0, 0 | sign-off routing; the router's antenna check |
| DRC, LVS | clean | 0 violations on the deck's sampled windows; 0 opens and 0 shorts | sign-off drc, lvs |
| Testbench coverage, lines and branches | >= 90% | 96.6%, 96.0% (95.8% in 1.1) | sign-off coverage |
| Test port reset cases, test=tport_reset | none missed (change 1's goal) | 0 of 17 missed (4 in 1.1, listed) | sign-off bench and goals |
| Cells added, removed, moved or resized by change 1 | 0 (change 1's goals) | 0, 0, 0 and 0; 51 nets rerouted; M1 to M4 and V1 to V3 changed | sign-off frozen and goals; layer comparison |
| Mutants caught, all / control | >= 85% / 70% | 100% (30 of 30) / 80% (16 of 20) | sign-off mutants; own proofs |

## Outline

The RTL was frozen at commit 5fd6760, with the outline below. After the
freeze an RTL change needs a reason from a report, a review or a failing test
(see `doc/spec.rst`, section RTL freeze). The clock gating of the core domain
is such a change. It took out the recirculating multiplexers, so the start of
placement fell from 52.6% of the L at the freeze to 45.9%, on the same
outline.

| Item | Value |
|---|---|
| Box | 234 x 175.5 um |
| Notch (descriptor cache) | x > 117 um and y > 87.75 um |
| Area of the L | 30,800 um2 (30,139 um2 inside the 1.08 um core margin) |
| Utilization at the start of placement | 52.6% of the L at the freeze (5fd6760); 45.9% of the L and 46.9% of its core with clock gates (b11532d and f071033), 46.5% and 47.5% with the spare cells added |
| Sort window | 4 pairs |
| Cells | 82,319 after synthesis at the freeze, 59,549 with clock gates; 70,978 cells in the final layout of release 1.1: 64,956 logic, 4,375 hold and 1,647 spare cells, with 62,062 decaps, 47,251 fillers and 4,222 taps besides |
| Flip-flops | 20,772 on the scan chains, with 2 lockup latches; 19,324 (93.0%) behind one of 173 clock gates; 178 spare flip-flops off the chains |
| Macros | 8 x fakeregfile_128x64, 4 x fakeram_32x46 |
| Signal layers | M1 to M7; M8 and M9 carry power only |

## Building

The project needs the installed tool set of its machine: synthesis, place and
route, simulation and equivalence tools (their names, versions and which one
runs each step are in `tools/README.rst`), OpenROAD for pictures, KLayout for
the GDS merge, Verilator for the clock gate mutants, Yosys with SymbiYosys,
ABC and Yices for the mutant proofs, the ASAP7 platform in `$FLOW_HOME`, and
the sign-off command `signoff`, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, coverage and mutant checks, the unit benches, the top-level bench from a random start state and in the four-state simulator, the test port reset misses, the clock gate mutants, the mutant proofs, the flow through global placement with its checks and the equivalence proof, the placed-design check and its bad inputs, sign-off's early checks on the placed design, and for metal-only change 1 sign-off's lock, design and bench on the patched copy with its four-state runs, its test port cases and its clock gate mutants, in six lines side by side with their logs and wall times in `build/ci` (31 minutes on a clean clone of a4fab55 at the lowest priority while two sign-off runs held most of the machine, the proofs the longest line; 21 minutes for the five lines of release 1.1) |
| `make place` | synthesis, floorplan, scan flip-flops, taps, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fillers, and the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | everything above from a clean checkout, release 1.1's layout and metal-only change 1 on it, both sign-off runs side by side with the own checks of both layouts, and the IR report of each at 1.25 times power |
| `make proofs` | model-checked proofs that the mutants which the bench leaves alive are equivalent, the properties that those proofs assume, and bad inputs that must not be proved (`tests/formal`, about 9 minutes on 8 threads) |
| `make unit-benches` | the unit benches of the register block, BIST, test port and clock gate, some from a random start state, and the bad inputs that must fail: broken copies of the units and a gate model without its latch (`tests/units/ctrl`) |
| `make bench-random` | the top-level bench's workload and reset runs with every register of the block starting from a random value, seeds 1 and 2 |
| `make bench-four-state` | every run of sign-off's bench list in the four-state simulator |
| `make bench-tport-reset` | test=tport_reset in the four-state simulator, which must fail exactly in the cases that `tests/cases/tport_reset_misses.txt` lists |
| `make eco-handoff` | metal-only change 1: the patched copy of the sources (`make eco-src`), its synthesis, the ECO stage on a copy of release 1.1's final database (`make eco-layout`) and the change's views |
| `make eco-checks` | the layer comparison of the 1.1 and 1.2 GDS files and its picture (`make eco-layers`), the placed-design check with the spares in use and free, and the own checks of the changed layout |
| `make eco-timing`, `make eco-read-views`, `make eco-cell-classes`, `make eco-ir-report` | worst setup and hold of both layouts in every mode at SS, TT and FF, the change's views read back, its cells by class and its IR report |
| `make eco-bench-tport-reset`, `make eco-bench-tport-review`, `make eco-bench-four-state`, `make eco-unit-benches`, `make eco-bench-random`, `make eco-gate-mutants` | the patched copy's benches: test=tport_reset with no listed miss, the review's cases with their three listed misses, sign-off's bench list in the four-state simulator, the unit benches, the random-start runs and the clock gate mutants |
| `make gate-mutants` | stuck-at, inverted and reset-dropped mutants of every clock gate enable, each through the bench and an idle run; fails on a survivor that `tests/gate_survivors.csv` does not list with its reason (5 minutes with `make TOOL_THREADS=8 gate-mutants` on commit 25f1f5a) |
| `make own-checks` | the project's own checks of the final layout and the bad inputs that each must reject: scan shift through every chain, scan capture against the synthesized netlist with every clock gate opened and closed (`make check-capture`), control outputs known after reset and BIST in simulations of the final netlist, and the SLVT share, utilization and clock slew of the final layout |
| `make ir-report` | the hand-off report of static drop at 1.25 times the workload's power (`build/flow/final/ir_1.25x.rpt`) |
| `make read-views` | the hand-off views read back with a one-instance test top, as a record (`runs/handoff-views.rst`) |
| `make hold-classes`, `make hold-margin` | hold cells by class of path, and the change in hold slack from placement estimates to extracted wires |
| `make unit-image`, `make unit-area`, `make unit-cells` | the placed block coloured by unit, each unit's area in its planned region, and cells by unit after synthesis |
| `make cell-classes` | the final layout's cells by class: logic, hold, spare, tap, decap, filler and macro |
| `make decap-cells`, `make decap-regions` | the decap cells' capacitance and leakage from the kit's transistor netlists (ngspice), and the workload's power, free sites and decaps by region of the final layout |
| `make model` | the two Murphi models of the memory port and the bank pipeline (not in CI) |
| `make image`, `make final-image` | the placed and routed layout pictures |

`build/` is written by the flow. A clean checkout rebuilds everything.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and power grid.
- `doc/interface.rst`: ports, registers and the memory agent's rules.
- `doc/design_review.rst`: the review of the plan and the test that covers each finding.
- `doc/protocol_models.rst`: what the Murphi models cover and found.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.

## Known faults and open items

What was checked and what was not, and the weaknesses that are known:

- The SRAMs are the kit's abstract-only memories. Their timing views are
  typical only, derated by 10%, and their power tables are placeholders, to
  which sign-off adds the specification's estimates of 1.5 mW a data macro
  and 0.4 mW a tag macro. The macros' timing and the power and drop figures
  are therefore estimates. The macros are black boxes in DRC and LVS.
- Sign-off's DRC deck ran on the die's sampled windows only, as the command
  samples them. ASAP7 has no LVS deck, so LVS traced the metal to the cells'
  pins without extracting devices, and the kit has no antenna rules, so the
  router's own antenna check (0 violations) is the only one.
- The hand-off drop report at 1.25 times power (`make ir-report`) reads
  above sign-off's figures scaled by 1.25 (see *Release 1.0*). Both are
  under 3%.
- 4,375 hold cells, 6.2% of the logic cells, on the release build (`make
  hold-classes`): 1,143 on scan hops, 1,328 on port paths, 779 at macro
  inputs and 1,125 register to register. The port paths, mostly in the test
  modes, count from the register nearest the mean scan_clk arrival, which
  shares only its root with the core tree, and that constraint is kept.
  The worst hold at FF is +2.2 ps, at a data macro's write address from a
  bank's key register, with the 8 ps hold uncertainty already taken. The
  repair margins are 3 ps at the tree stage and 5 ps in the ECO stage, from
  the measured change to extracted wires (`runs/hold-repair.rst`,
  `runs/release-1.0.rst`, `runs/release-1.1.rst`).
- Every mode's constraints limit clock-path slew to 60 ps, and the own check
  judges every tree pin at SS, TT and FF against the limit that it reads from
  the constraints (worst 54.9 ps at SS). Sign-off's electrical check passes,
  but its report names a data pin as its worst slew item and does not show
  the clock-path limit, so that limit is judged by the own check alone.
- Five mutants survived sign-off's mutants check in release 1.0's run (29
  of 30 and 16 of 20 caught). A new bench run, test=sort_order, which
  test=burst also runs, now catches the sort network's comparator bit, and
  the release 1.1 run reads 100% (30 of 30) and 80% (16 of 20). Its four
  survivors are the lane tail enable's `count == 2'd2` stuck at 0, the
  window's `spill` term, a bank's tag chip enable and the reset term of a
  map descriptor gate. `make proofs` proves all four equivalent
  (`runs/mutants.rst`).
  The proofs take the first reset cycle as leaving both designs in one
  common state, and rest on rules of the neighbouring units that no proof
  covers: the bank's interface rules and the arbiter's pop rule, which
  assertions check in bench runs, the back end's push rule, which is
  combinational in `sae_back`, the tag walk and BIST timing as read from the
  RTL, and the register block's reload of every descriptor after a core
  reset. Sign-off's own proof of the `spill` mutant is decided in some runs
  and not in others. The sort windows make each index bit decide an order,
  but the key's position and invalid bits have no such test.
- Two clock gate mutants survive `make gate-mutants` and are listed in
  `tests/gate_survivors.csv`: the reset terms of the map's descriptor gates
  and of the closed window's gate. `make proofs` proves both equivalent at
  the unit's outputs, the map's under the register block's reload rule.
- `scan_en` is held by case analysis in every mode, so its change between
  shift and capture is not timed. The specification requires the test
  program to change it only with scan_clk held low.
- Capture with gated register groups, open in release 1.0, is closed by
  `make check-capture`. On the final netlist of commit 1c049b2, and again in
  the release run, every one of the 20,772 chain flip-flops captured as in
  the synthesized netlist in each of 21 loads, and each of the 173 clock gates was open in one load and
  closed in another (`runs/capture.rst`). The 178 spare flip-flops and 45
  spare clock gates are left out. What remains: the simulation is zero-delay
  with one capture edge per load, 45 gates were opened by one load only, the
  macros' contents are set by the testbench, and the reference is the
  synthesized netlist, not the RTL. Scan shift is checked through all
  sixteen chains of the final netlist.
- The test port reset fault of release 1.1 (4 of the 17 cases of
  test=tport_reset, design review G24) stays in its base layers and RTL:
  `make bench-tport-reset` on the frozen sources still fails exactly the
  cases of `tests/cases/tport_reset_misses.txt`, and a controller of 1.0 and
  1.1 parts should drop `tp_sel` with `tp_rst_n`. Metal-only change 1 fixes
  it, and its test=tport_reset misses none.
- Three cases of the review's test=tport_review fail on change 1 and on
  release 1.1 alike, and stay listed misses (`make
  eco-bench-tport-review`). A start frame whose edge 0 comes on the fifth
  edge after `tp_rst_n` rose can start BIST, where the interface document
  (*Test port reset*) says its start is ignored (G27), and BUSY stays set
  for up to five edges after a start has been taken (G28). A reset that
  falls after edge 14 may act like one after edge 15 when the synchronizer
  takes it late, which the document's table does not allow for (G29); no
  zero-delay simulation can show it. The *Test port reset* section was kept
  as it is in this release, so these wait for a revision of the document or
  of the RTL.
- Metal-only change 1 used 18 spares. The stage takes the nearest free
  spare of each type to a point near its loads, not by the nets it makes,
  so the counter's new term runs 97 um to OR gates in five clusters (every
  cluster holds one OR gate). It has nanoseconds to spare on scan_clk. The
  router routes anew every net that gains a pin, so M4 changed where three
  such nets had run, and the change costs seven masks.
- The specification now gives the phase error between the `core_clk` and
  `cfg_clk` pins that the block accepts: 15 ps either way at every corner
  (section *Phase between core_clk and cfg_clk*). The base layers of
  release 1.1, and so release 1.2, accept cfg_clk only 12.9 ps late at FF
  (49.5 ps early), because the tree stage's last balance step put two more
  buffers on cfg_clk than in 1.0, which accepted 21.4 ps. The chip must hold
  the two clocks within that margin. This is open for the next base-layer
  release, whose fix is a hold uncertainty of 23 ps on the paths between
  the two clocks, so that hold repair pads them whichever way the balance
  lands (`runs/release-1.1-review.rst`). The 41.1 ps once quoted for release
  1.0 was the build of 96403fb, before clock gating.
- The lanes, arbiter and crossbar are not held at the inner corner, since a
  region there cost about 20 ps of setup at global route. The sort network
  is held to its region, and the half-pitch straps cover 74% of its area
  (`runs/placement-regions.rst`).
- test=bist failed with two errors in the four-state simulator and passed
  in sign-off's bench, up to release 1.0. The cause was a race in the bench,
  not in the RTL: its register channel polled for requests at the falling
  edge on which the test queued them, so a write began a cycle early or late
  depending on the simulator's process order (`runs/bench-race.rst`,
  `doc/design_review.rst` G23). Since commit 6a6b070 test=bist passes in both: `make
  bench-four-state` passes all twelve runs of sign-off's bench list, and
  `signoff run signoff/sae.toml --only bench -j 3` passes 17 of 17 items.
  The bench's cycles moved with the fix, so the same sign-off run now
  measures 2.714 updates per cycle over 566 cycles in the workload run,
  against 2.788 over 551 in release 1.0's run (limit 2.5). The four-state
  simulator draws other random values and measures 2.783. The ingress
  driver and the memory agent still take requests at the falling edge on
  which a test makes them, which is the same race in principle. No run was
  seen to differ because of them, but nothing orders them.
- The top-level bench from a random start state (`make bench-random`) does
  not see a BIST fail-bit gate without its reset term, which the gate
  mutants catch through test=bist_fault.
- The Liberty views give the reset and scan ports ordinary setup and hold
  checks, since the timing model leaves out exceptions that end inside the
  block. The three SPEF files hold the same parasitics. The abstract was
  read back but never placed in a chip, and no scan tool read the scan DEF.
- Variable-start part-select writes in the RTL were rewritten as loops over
  constant slots, because the mutant check's simulator read the flattened
  form's partly out-of-range selects from the wrong bits. The logic is the
  same, and was shown equal module by module.
- The finishing stage fills every free site that a decap fits with LVT
  decap cells, 139.6 pF at TT from the kit's transistor netlists in ngspice,
  since the kit's Liberty has no decap cells. With the idle logic's own 50
  to 80 pF, an estimate, that is about half of the 392 pF that a 5% droop
  asks for when a whole cycle's charge of the workload's logic and clock
  comes from local capacitance. Whether the chip's bumps and package deliver
  the rest within the cycle is not shown, since there is no package model,
  and dynamic drop is not analysed. Sign-off's LVS extracts no devices, so
  the decaps' transistors are not compared (`runs/decap.rst`).
