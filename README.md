# Sparse accumulate engine

The sparse accumulate engine (`sae`) is the block of the HPC NIC that adds
streams of index and FP32 value pairs into accumulator lines. Pairs arrive on
a 256-bit AXI4-Stream port, equal indices within a window of four pairs are
summed, and each update is added into a line held by one of four banks, or
leaves as an update record for the NIC's memory agent. It is one flat level
in ASAP7 at 800 MHz, about 70,000 logic cells after layout and 12 SRAM
macros, on an L-shaped outline of 234 x 175.5 um whose northeast quarter
belongs to the NIC's descriptor cache.

<img src="doc/images/layout.png" width="400" alt="Routed layout of the block">

The routed block of release 1.3 (`make final-image`, drawn by
`flow/image.tcl` on the release build). Ingress enters on the west edge, and
the memory port's pins and the bank macros lie along the south edge.

**Status: release 1.4 (commit 269f764) built, recorded and checked; its
release run had not ended when this landed.** The record runs of
`signoff/sae_eco2.toml` on metal-only change 2's layout passed all 24
checks that they ran. `make signoff SIGNOFF_RECORD=--release` on a clean
checkout of 269f764 rebuilt release 1.3's layout (the same DEF as 1.3's
release), applied change 2 (the same DEF as the record build), and every own
check passed on both layouts, but its two sign-off runs were still running
(none had failed), so release 1.4 is not signed off yet (`runs/eco2.rst`,
section *Sign-off*). Release 1.3 (b8c8af5) stays the last signed-off release.
The figures below are release 1.4's from the record runs and own checks on
the change's layout; release 1.3's are the same unless the row says
otherwise. `signoff/pending` is empty.

## Targets

An asterisk marks an estimate that rests on the SRAMs' typical-only,
powerless abstracts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | +75.4 ps (func, bist), +3.38 ns (shift, capture) | sign-off slack |
| Hold at FF, TT and SS, every mode | slack >= 0 | +5.8 ps (FF, every mode) | sign-off slack |
| Phase error between core_clk and cfg_clk, SS, TT, FF, func and bist | >= 15 ps either way | 38.1 ps late, 51.9 ps early (FF) | own check |
| Updates per cycle, sustained workload | >= 2.5 | 2.714 | sign-off bench |
| Beats per cycle, one packet into an idle block | 1.0 | 1.000 | sign-off bench |
| Static IR drop at the workload's power (65.8 mW) | <= 2.4% a rail | 1.22% VDD, 1.54% VSS * | sign-off ir |
| Static IR drop at 1.25 x that power | <= 3% a rail | 1.93% VDD, 2.14% VSS * | own report |
| SLVT share of logic cells | <= 35% | 0.6% (449 of 71,765) | own check |
| Outline | 234 x 175.5 um (41,060 to 41,070 um2), fixed at RTL freeze | 41,067 um2 | sign-off goals, placed-design check |
| Utilization at the start of placement | 53% +/- 3 at freeze, then <= 56% | 52.6% of the L at freeze, 46.9% of its core now | own check |
| Spare cells | a cluster within 20 um of every logic cell, 1 to 3% of area | 91 clusters, 1.6%; change 2 uses 36 and every cluster still holds free cells, farthest cell 16.6 um | placed-design check |
| Scan chains | 16, lengths within one | 16 of 1,298 or 1,299 flip-flops | own checks |
| Clock slew at every tree pin, corner and mode | <= 60 ps | 48.6 ps at SS | own check |
| Clock skew at the port registers, every corner | core_clk 62.5 ps | 17.4 ps at SS | sign-off clocks |
| BIST on every macro, final netlist | pass | pass * | own check, sign-off gatesim |
| Control outputs after reset, four-state netlist simulation | none unknown | none unknown | own check |
| Router and antenna violations | 0 | 0, 0 | sign-off routing, router's check |
| DRC, LVS | clean | 0 violations, 0 opens, 0 shorts | sign-off drc, lvs |
| Testbench coverage, lines and branches | >= 90% | 96.8%, 96.4% (release 1.3's run); passed on both levels in 1.4's release run, whose figures were not written before it was stopped | sign-off coverage |
| Test port cases missed, test=tport_reset, tport_review and tport_review2 | 0 | 0 of 17, 0 of 91, 0 of 46 | sign-off bench, goals |
| G38's cases (test=tport_sync, test=tport_bist_order) on change 2 | 0 missed | 0 of 3, 0 of 1 (1.3: 1 and 1, listed) | own check (`make eco-checks`) |
| Metal-only change 2: cells added, removed, moved, resized | 0 | 0, 0, 0, 0; seven masks (M1 to M4, V1 to V3) | sign-off frozen, goals, layer comparison |
| Mutants caught, all / control | >= 85% / 70% | 100% / 80% (release 1.3's run; not finished in 1.4's) | sign-off mutants |

## Building

The project needs the installed tool set of its machine: synthesis, place and
route, simulation and equivalence tools (`tools/README.rst` gives their
names, versions and which one runs each step), OpenROAD for pictures, KLayout
for the GDS merge, Verilator for the clock gate mutants, Yosys with
SymbiYosys, ABC, Yices and Z3 for the mutant proofs, the ASAP7 platform in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the CI test, which CI runs on every landing, in five lines side by side with their logs in `build/ci`: sign-off's lock and design checks of both levels, the unit benches, the top-level bench from a random start state and in the four-state simulator, the test port tests, the synchronizer-model runs and G38's cases on release 1.3 and on the change 2 copy, the clock gate mutants, the mutant proofs, and the flow through detailed placement with its checks, its equivalence proof, the placed-design check, sign-off's early checks and the bad inputs of the metal-change stages. Sign-off's bench, coverage and mutant checks left CI for `make signoff`: on a clean clone of 9e2102d they took 2,840 s of its 2,841 s (`runs/eco2.rst`, section *CI*) |
| `make place` | synthesis, floorplan, scan flip-flops, taps, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fillers and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | everything above from a clean checkout, release 1.3's layout and metal-only change 2 on a copy of it (`make eco-layout`), the sign-off runs of both (`signoff/sae.toml`, `signoff/sae_eco2.toml`) with the own checks of both beside them, and the IR reports at 1.25 times power |
| `make own-checks` | the project's own checks of the final layout (scan shift and capture, outputs after reset, BIST, SLVT, utilization, clock slew, the phase error between core_clk and cfg_clk), with the bad inputs that each must reject |
| `make eco-layout`, `make eco-checks`, `make eco-bench`, `make eco-timing` | change 2's stage (`eco/metal2.tcl`) on a copy of release 1.3's routed database, its layer comparison, placed-design and own checks, the benches of the patched copy, and its slack beside release 1.3's |
| `make timing-table`, `make compare-layers`, `make test-eco-stages` | the stages that a metal-only change reuses: worst slack by mode and corner beside another build, the layer comparison of two GDS files, and the bad inputs of these, the spare library and the routing hook |
| `make proofs` | model-checked proofs that the mutants which the bench leaves alive are equivalent (about 9 minutes on 8 threads) |

The other targets (benches, reports, pictures and `make model`) are in the
`Makefile` with their comments, and `tools/README.rst` gives the tool that
runs each step. `build/` is written by the flow, and a clean checkout
rebuilds everything.

## Release history

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.4 | 269f764 (record runs passed; release run not finished) | release 1.3's base layers with metal-only change 2: BIST_FAIL final beside BIST_DONE at the test port (G38), ID 0x5AE00111, and the interface document revised for every 1.3 and 1.4 part (G33 to G37, G39, G42, G43, G50 to G53) | `runs/eco2.rst` |
| 1.3 | b8c8af5 | new base layers: change 1's test port fix and a base-layer revision in the RTL (ID 0x5AE00110), the phase error between core_clk and cfg_clk met by the constraints, the test port's review rows G27 to G29 settled in the interface document | `runs/release-1.3.rst` |
| 1.2 | a4fab55 (signed off on c1cd5c7) | release 1.1's base layers with metal-only change 1: the test port reset fault fixed and a metal revision in the ID register | `runs/eco1.rst` |
| 1.1 | 22dfc19 (signed off on f071033) | release 1.0 with spare cells and decaps, and the open test items of 1.0 worked off | `runs/release-1.1.rst` |
| 1.0 | b11532d | first hand-off, the clock-gated block | `runs/release-1.0.rst` |

Each release builds from its commit with `make signoff`, and head still
builds release 1.3 (its RTL, scripts and `signoff/sae.toml` are unchanged;
change 2 is a patch that make applies to a copy). Release 1.2's
machinery for change 1 (the patches, the patched copy, the sign-off
configuration `signoff/sae_eco1.toml` and the `eco-*` targets) lives at its
commit, whose `make signoff` rebuilds release 1.1 on the way and applies the
change. Head keeps only `signoff/sae_eco1.limits.toml`, which the lock holds. A rebuild of b11532d on this
machine gave the release's cell counts and sign-off figures exactly
(`runs/release-1.1.rst`).

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and power grid.
- `doc/interface.rst`: ports, registers and the memory agent's rules.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/limitations.rst`: known limitations, estimates and what went unchecked.
- `doc/design_review.rst`: the review of the plan and the test that covers each finding.
- `doc/protocol_models.rst`: what the Murphi models cover and found.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

Each item is given in full in `doc/limitations.rst` with its run record.

- **Estimates.** The SRAMs have typical-only timing views and placeholder
  power, so the power, both drop figures, the slack of paths through the
  macros and BIST on the final netlist are estimates.
- **Parts of earlier releases.** Releases 1.1 and 1.2 accept cfg_clk only
  12.9 ps late at FF, against the 15 ps that releases 1.3 and 1.4 hold, and
  1.0 and 1.1 parts miss 4 of the 17 cases of test=tport_reset, so their
  controller should drop `tp_sel` with `tp_rst_n`.
- **Test port.** The interface document now settles G33 to G37, G39 and
  G50 to G53 for every 1.3 and 1.4 part, and the test port tests pass every
  case on both with no listed miss. G38 is fixed by change 2; on 1.3 parts
  its two cases stay listed misses, and a test program takes BIST_FAIL from
  two successive words that both have BIST_DONE set and agree. G38's cases
  reach inside the synchronizer, which sign-off's bench may not do, so they
  run as own checks (`make eco-checks`, `make bench-sync-late`, `make
  bench-tport-bist-order`) and not as a sign-off goal. A start frame cut by
  a test port reset in test mode is not described (G36). G54 asks for a
  held status word with a handshake in the next base layers.
- **Test port synchronizers.** The bench's models take a change up to
  250 ps before an edge one edge late; at the bench's clock phases their
  seeded runs reached only three of the port's synchronizers (G41), and no
  simulation shows where a real flop resolves.
- **Checks limited by the kit.** DRC ran on sampled windows, LVS extracts no devices,
  and the kit has no antenna rules.
- **Mutant proofs.** The four survivors of sign-off's mutant check are proved
  equivalent under rules of the neighbouring units that no proof covers
  (`runs/mutants.rst`).
- **Supply.** Dynamic drop and the package are not analysed. The decaps and
  the idle logic hold about half of the 392 pF that a 5% droop asks for
  (`runs/decap.rst`).
- **Hand-off views.** The abstract was never placed in a chip, and the
  Liberty views time the reset and scan ports as synchronous
  (`runs/handoff-views.rst`).
