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

The routed block of release 1.5 (`make final-image`, drawn by
`flow/image.tcl` on the release build). Ingress enters on the west edge, and
the memory port's pins and the bank macros lie along the south edge.

**Status: release 1.5 (commit 0fe4839) signed off.** Release 1.5 is
base-layer revision 2, made for four faults of release 1.4 (design review
G56 to G59): register writes held by the descriptor reload after a reset,
STATUS writes answered SLVERR in core reset, BIST status paths into the test
port that the constraints did not bound as a group, and `make ir` reading a
stage that no longer exists. `make signoff SIGNOFF_RECORD=--release` on a
clean checkout of 0fe4839 ended with `SIGNOFF PASS sae` (29 passed, record
21 of 21). The make recipe around it was stopped early in the run by a
mistaken kill meant for another checkout's own checks, while the sign-off
run went on to its end, so its own checks and the IR report at 1.25 times
power were run again on the same checkout and build, and all passed. Release 1.4 (metal-only
change 2 on release 1.3) is signed off as well: its change level passed its
release run on adf975a (`runs/eco2.rst`, section *Sign-off*). The figures
below are release 1.5's (`runs/release-1.5.rst`). `signoff/pending` is
empty.

Head adds to release 1.5 only bench and test changes: test=reset_events
checks every event counter after a core reset that comes in a stream of
events, and `make bench-faults` runs the ingress's framing-drop strobe
without its reset value, which only that test shows at the ports (design
review G60), and sign-off plants that fault too. The RTL and the layout are
release 1.5's. `make signoff` on fcc3254 ended with `SIGNOFF PASS sae` (30
passed, faults and record 22 of 22 among them) on a layout byte-equal to
release 1.5's; the test's runs are in `runs/reset-events.rst`.

## Targets

An asterisk marks an estimate that rests on the SRAMs' typical-only,
powerless abstracts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | +35.3 ps (func, bist), +4.61 ns (shift, capture) | sign-off slack |
| Hold at FF, TT and SS, every mode | slack >= 0 | +3.9 ps (FF) | sign-off slack |
| Phase error between core_clk and cfg_clk, SS, TT, FF, func and bist | >= 15 ps either way | 29.9 ps late, 43.8 ps early (FF) | own check |
| Order of the BIST status bits at the test port | paths within the 1,000 ps that the order allows | 153.1 ps largest difference at SS, held to 500 ps by the constraints | own check |
| Updates per cycle, sustained workload | >= 2.5 | 2.714 | sign-off bench |
| Beats per cycle, one packet into an idle block | 1.0 | 1.000 | sign-off bench |
| Static IR drop at the workload's power (65.7 mW) | <= 2.4% a rail | 1.22% VDD, 1.54% VSS * | sign-off ir |
| Static IR drop at 1.25 x that power | <= 3% a rail | 1.94% VDD, 2.14% VSS * | own report |
| SLVT share of logic cells | <= 35% | 1.2% (861 of 71,787) | own check |
| Outline | 234 x 175.5 um (41,060 to 41,070 um2), fixed at RTL freeze | 41,067 um2 | sign-off goals, placed-design check |
| Utilization at the start of placement | 53% +/- 3 at freeze, then <= 56% | 52.6% of the L at freeze, 46.9% of its core now | own check |
| Spare cells | a cluster within 20 um of every logic cell, 1 to 3% of area | 88 clusters, 1.5%, none in use, farthest logic cell 16.1 um | placed-design check |
| Scan chains | 16, lengths within one | 16 of 1,298 or 1,299 flip-flops | own checks |
| Clock slew at every tree pin, corner and mode | <= 60 ps | 56.0 ps at SS | own check |
| Clock skew at the port registers, every corner | core_clk 62.5 ps | 12.3 ps at SS | sign-off clocks |
| BIST on every macro, final netlist | pass | pass * | own check, sign-off gatesim |
| Control outputs after reset, four-state netlist simulation | none unknown | none unknown | own check |
| Router and antenna violations | 0 | 0, 0 | sign-off routing, router's check |
| DRC, LVS | clean | 0 violations, 0 opens, 0 shorts | sign-off drc, lvs |
| Testbench coverage, lines and branches | >= 90% | 96.9%, 96.7% | sign-off coverage |
| Test port cases missed, test=tport_reset, tport_review and tport_review2 | 0 | 0 of 17, 0 of 91, 0 of 46 | sign-off bench, goals |
| Register port after resets, test=reload_writes and test=status_writes | pass | pass (9 and 2 cases) | sign-off bench |
| Event counters after a core reset in a stream of events, test=reset_events | pass | pass (3 cases) on fcc3254, not in release 1.5's run (`runs/reset-events.rst`) | sign-off bench, goals |
| Mutants caught, all / control | >= 85% / 70% | 100% / 80% | sign-off mutants |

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
| `make test` | the CI test, which CI runs on every landing, in five lines side by side with their logs in `build/ci`: sign-off's lock and design checks, the unit benches, the top-level bench from a random start state and in the four-state simulator, the test port tests, the synchronizer-model runs and G38's cases, the register port tests with `SORT_WINDOW` 8 (`make bench-window8`), the one-line RTL faults that the bench must catch with their bad inputs (`make bench-faults`, `make test-bench-faults`), the clock gate mutants, the mutant proofs, and the flow through detailed placement with its checks, its equivalence proof, the placed-design check, sign-off's early checks and the bad inputs of the metal-change stages. Sign-off's bench, coverage and mutant checks run in `make signoff`: on a clean clone of 9e2102d they took 2,840 s of CI's 2,841 s (`runs/eco2.rst`, section *CI*) |
| `make place` | synthesis, floorplan, scan flip-flops, taps, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fillers and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | everything above from a clean checkout, sign-off (`signoff/sae.toml`) with the own checks beside it, and the IR report at 1.25 times power |
| `make own-checks` | the project's own checks of the final layout (scan shift and capture, outputs after reset, BIST, SLVT, utilization, clock slew, the phase error between core_clk and cfg_clk, the spread of the BIST status paths into the test port), with the bad inputs that each must reject |
| `make timing-table`, `make compare-layers`, `make test-eco-stages` | the stages that a metal-only change reuses: worst slack by mode and corner beside another build, the layer comparison of two GDS files, and the bad inputs of these, the spare library and the routing hook |
| `make proofs` | model-checked proofs that the mutants which the bench leaves alive are equivalent (about 9 minutes on 8 threads) |

The other targets (benches, reports, pictures and `make model`) are in the
`Makefile` with their comments, and `tools/README.rst` gives the tool that
runs each step. `build/` is written by the flow, and a clean checkout
rebuilds everything.

## Release history

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.5 | 0fe4839 (signed off) | new base layers, base-layer revision 2 (ID 0x5AE00120): every write but a CFG write answered while the descriptors reload (G56), STATUS writes OKAY in core reset (G57), the BIST status paths into the test port bounded as a group (G58), `make ir` on the current stage (G59), change 2's BIST_FAIL order in the RTL, and twelve sentences of the interface document made exact | `runs/release-1.5.rst` |
| 1.4 | adf975a (c150e5d with the lock's third limits file; signed off) | release 1.3's base layers with metal-only change 2: BIST_FAIL final beside BIST_DONE at the test port (G38), ID 0x5AE00111, and the interface document revised for every 1.3 and 1.4 part (G33 to G37, G39, G42, G43, G50 to G53) | `runs/eco2.rst` |
| 1.3 | b8c8af5 | new base layers: change 1's test port fix and a base-layer revision in the RTL (ID 0x5AE00110), the phase error between core_clk and cfg_clk met by the constraints, the test port's review rows G27 to G29 settled in the interface document | `runs/release-1.3.rst` |
| 1.2 | a4fab55 (signed off on c1cd5c7) | release 1.1's base layers with metal-only change 1: the test port reset fault fixed and a metal revision in the ID register | `runs/eco1.rst` |
| 1.1 | 22dfc19 (signed off on f071033) | release 1.0 with spare cells and decaps, and the open test items of 1.0 worked off | `runs/release-1.1.rst` |
| 1.0 | b11532d | first hand-off, the clock-gated block | `runs/release-1.0.rst` |

Each release builds from its commit with `make signoff`, and head builds
release 1.5. A metal-only change is built by its own make include and
patches, which stay in the tree after the release that used them but leave
the build: change 2's (`eco/change2.mk`, `eco/rtl.patch`, `eco/tests.patch`,
`eco/metal2.tcl` and `signoff/sae_eco2.toml`) run at c150e5d, whose `make
signoff` rebuilds release 1.3 on the way and applies the change. Release
1.2's machinery for change 1 lives at its commit in the same way. Head keeps
`signoff/sae_eco1.limits.toml` to `signoff/sae_eco3.limits.toml`, which the
lock holds, and the stages that any metal-only change reuses (`make
test-eco-stages`). A rebuild of b11532d on this machine gave the release's
cell counts and sign-off figures exactly (`runs/release-1.1.rst`).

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
  12.9 ps late at FF, against the 15 ps that later releases hold, and 1.0
  and 1.1 parts miss 4 of the 17 cases of test=tport_reset, so their
  controller should drop `tp_sel` with `tp_rst_n`. On parts up to 1.4 every
  register write waits for the descriptor reload after a reset, which waits
  for a packet boundary, and a STATUS write in core reset answers SLVERR
  (G56, G57). Their BIST status paths are not bounded as a group; on 1.4's
  layout the largest difference is 196.7 ps at SS by measure.
- **Test port.** The interface document settles G33 to G37, G39 and G50 to
  G53, and the test port tests pass every case with no listed miss. G38's
  cases reach inside the synchronizer, which sign-off's bench may not do,
  so they run in CI (`make bench-sync-late`, `make bench-tport-bist-order`)
  and not as a sign-off goal. A start frame cut by a test port reset in
  test mode is not described (G36). G54's held status word with a
  handshake is not in release 1.5, whose base layers were made for G56 to
  G59 alone, and BUSY against BIST_BUSY keeps the bound without latency.
- **Event counters.** test=reset_events takes an event of each ingress
  strobe in the last cycle before a core reset; the map's two drop strobes
  have no such case, and their reset faults show only as unknown counts
  from power-up in the four-state runs.
- **Register port.** A descriptor word written during the reload itself is
  checked by the top-level bench only on a disabled descriptor, since its
  model does not follow the reload order.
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
