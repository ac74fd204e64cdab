Release 1.1: spare cells, decap fill and the open test items of 1.0
===================================================================

Release 1.1 is release 1.0 with spare cells for metal-only changes and
decap cells in the base layers, and with the test items that 1.0 left open
closed or given new figures. The RTL, the constraints, the outline, the
pins, the macros, the clock trees' settings and the grid are those of
release 1.0 (``git diff b11532d -- rtl constraints flow/floorplan.tcl
flow/grid.tcl`` is empty).

Two runs signed it off. ``signoff run signoff/sae.toml -j 4 --record`` on
a build of commit 75a5e3e wrote the record (``runs/signoff.csv``) and ended
with ``SIGNOFF PASS sae: 28 passed`` after 6,515 s. Commit
f071033 adds that record, the capture check and documents to the same
design, and moves the ECO stage's hold repair option into the tool
settings. ``make signoff SIGNOFF_RECORD=--release`` on a clean checkout of it,
with an empty build folder, rebuilt the block to GDS, ran the whole sign-off
command with the release bars, compared its figures with the record, ran
the IR report at 1.25 times power and every own check. Sign-off takes
``--record`` and ``--release`` only in runs of their own, so the record came
first. Both builds ran the flow at its default of 8 threads, and their final
DEF files are the same file (sha256 7384e8f2...).

The release run's verdict, after 7,274 s of sign-off::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 508 s
   PASS  crossings    10 of 10 items passed, 580 s
   PASS  rtl          6 of 6 items passed, 989 s
   PASS  routing      6 of 6 items passed, 1799 s
   PASS  macros       11 of 11 items passed, 2001 s
   PASS  coverage     3 of 3 items passed, 2018 s
   PASS  parasitics   3 of 3 items passed, 2288 s
   PASS  bench        17 of 17 items passed, 2288 s
   PASS  electrical   25 of 25 items passed, 2288 s
   PASS  corners      17 of 17 items passed, 2295 s
   PASS  slack        72 of 72 items passed, 2298 s
   PASS  power        5 of 5 items passed, 2323 s
   PASS  ir           2 of 2 items passed, 3284 s
   PASS  gatesim      24 of 24 items passed, 3706 s
   PASS  drc          3 of 3 items passed, 5066 s
   PASS  mutants      2 of 2 items passed, 5666 s
   PASS  exceptions   3 of 3 items passed, 7271 s
   PASS  constrained  33 of 33 items passed, 7271 s
   PASS  clocks       32 of 32 items passed, 7272 s
   PASS  sdc          40 of 40 items passed, 7274 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The IR report at 1.25 times power read 1.93% on VDD and 2.14% on VSS. Of the
own checks, the scan shift, the capture simulation, the four-state reset
run, BIST on the final netlist, the SLVT share, the utilization and the
clock trees passed, and all 8 netlist cases were rejected as they must be.
One of the 11 report cases failed::

   case tests/cases/reports/slvt_cells_swapped.tcl: rejected without 'SLVT share of logic cells'
   [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_0_nor2_1

The case swaps two in five LVT cells to SLVT, and the spares' dont_touch
mark stopped it before the check could see the share. The check itself was
not at fault. Commit 22dfc19 makes the case leave dont_touch cells alone,
and changes nothing else. ``make test-report-cases`` from a checkout of
22dfc19 on the release build, with no stage run again, then rejected all
11 cases as they must be, this one with its SLVT share. Release 1.1 is
commit 22dfc19, whose design and flow are those of f071033.


What changed in the layout
--------------------------

The spare step runs in the detailed placement stage, after repair and before
legalization (specification, section *Spare cells*). It placed 89 clusters,
17 of them moved off a macro or the notch, and the legalizer placed their
1,647 cells with everything else. From the tree stage on, every stage marks
them and their tie nets so that no repair sizes, buffers or removes them,
and the logs show all 1,647 kept at each stage. The tree builder leaves
their clock pins alone, since those are tied low with the other inputs.

The finishing stage now fills the free sites with LVT decaps ahead of the
fillers (specification, section *Decoupling capacitance*), 62,062 cells of
139.6 pF at TT, so the fillers fell from 460,309 to 47,251 cells.

The spares move the logic that the legalizer shifts aside for them, and the
trees and repairs of later stages follow that placement. The first build
with both steps (commit 1c049b2) showed it at the ECO stage, and ended with
5,971 hold cells. Its extraction put four hold
ends under the stage's 5 ps margin (the worst at 0.23 ps, a data macro's
read address), so the stage's hold repair ran, which it had not in release
1.0. By default that repair also pads ends that already meet the margin,
and it added 1,584 delay cells and sized 33, while the worst end stayed at
1.8 ps (``rx_tready``) through most of its 16 passes::

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   ...
       16 |      32 |    1584 |            0 |    +0.6% |   1.799 |   0.000 | rx_tready
    final |      33 |    1584 |            0 |    +0.6% |   7.338 |   0.000 | rx_tready
   [INFO RSZ-0032] Inserted 1584 hold buffers.

The ECO stage now pads only the ends that miss its margin, as its intent is
to change the routed design little (the tool's option for it is set in
``tools/``). On the same database the repair then took five delay cells and one
resize, and left the worst hold end at 6.1 ps::

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |   0.231 |   0.000 | u_data_b2_m0.u_macro/raddr_in[0]
    final |       1 |       5 |            0 |    +0.0% |   6.098 |   0.000 | u_front.u_map.descriptor\[10\].held_base\[22\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5 hold buffers.

The release 1.0 build never reached that repair, so the change does not
alter it. The build of b11532d was made again for the "before" column below,
and its cell counts match the release record exactly (65,083 logic and 4,921
hold cells, 12,591.2 um2).

The core tree also came out differently on the new placement: 2,123 clock
buffers and an insertion of 448 to 465 ps at the tree stage, against 2,313
buffers and 405 to 425 ps on the rebuilt 1.0 (the tree builder's own figures
at SS). Skew at the registers is 17.5 ps against 19.8 ps. The chip reads the
new insertion from the Liberty views, and the integration notes give it.

Before and after
----------------

The "1.0" column is release 1.0 (commit b11532d). Its cell classes, slacks
and power come from a rebuild of b11532d on this machine, whose cell counts,
setup, hold and power equal the release record's, and its other figures from
that record. The "1.1" column is the release run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (b11532d)
     - 1.1 (f071033)
   * - Logic cells (``make cell-classes``)
     - 65,083, 12,217.9 um2
     - 64,956, 12,198.5 um2
   * - Hold cells
     - 4,921, 373.3 um2
     - 4,375, 329.5 um2
   * - Spare cells
     - 0
     - 1,647 in 89 clusters, 198.7 um2
   * - Decap cells
     - 0
     - 62,062, 11,948.1 um2
   * - Filler cells
     - 460,309, 13,099.1 um2
     - 47,251, 1,015.6 um2
   * - Taps, macros
     - 4,222, 12
     - 4,222, 12
   * - Cell area, logic, hold and spare (sign-off's cell area)
     - 12,591.2 um2
     - 12,726.6 um2
   * - Start of placement, share of the L / of its core
     - 45.9% / 46.9%
     - 45.9% / 46.9% without the spares, 46.5% / 47.5% with them
   * - Worst setup at SS, func and bist
     - +57.3 ps
     - +45.4 ps
   * - Worst setup at SS, shift and capture
     - +3.43 ns
     - +3.46 ns
   * - Worst hold at FF, func, shift and capture
     - +3.2 ps
     - +2.2 ps
   * - Worst hold at FF, bist
     - +4.9 ps
     - +6.0 ps
   * - Workload power (TT)
     - 65.94 mW
     - 65.57 mW
   * - Its clock part
     - 2.79 mW
     - 2.43 mW
   * - Leakage (TT)
     - 1.667 mW
     - 1.675 mW
   * - Static drop at the workload's power, VDD / VSS (sign-off ir)
     - 1.22% / 1.55%
     - 1.22% / 1.54%
   * - Static drop at 1.25 times that power (hand-off report)
     - 1.93% / 2.14%
     - 1.93% / 2.14%
   * - Router violations, DRC violations, LVS opens and shorts
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0
   * - SLVT share of logic cells (own check)
     - 1.0% (712 of 70,004)
     - 1.9% (1,380 of 70,978)
   * - Worst clock-tree pin at SS (own check)
     - 56.5 ps
     - 54.9 ps
   * - Finishing stage, wall time (three runs each)
     - 8.1 to 9.5 s
     - 8.4 to 11.1 s
   * - Whole flow to GDS and views, wall time
     - 514 s
     - 556 s
   * - Of which the detailed placement stage (spare step)
     - 10 s
     - 14 s

The worst setup path is the one of release 1.0, bank 3's adder alignment
stage from the A1 operand select, and it lost 11.9 ps. Its data path is
33.5 ps slower on the new placement, and the new tree gives back 18.5 ps of
clock skew and pessimism removal and the capture flop's setup time 3.1 ps.
Which of the path's cells the legalizer moved for the spares was not
traced. The SLVT cells rose from 712 to 1,380 and the leakage by 0.5%, and
the cause of the SLVT rise was not analysed either. The drop figures move by
0.01 point at most, since the decaps get no power and the spares switch
nothing.

The finishing stage was timed with the same layout tool command on the final
stage's input of each build, in turn, while a sign-off run used four cores.
Each run wrote the build's own final database again, byte for byte. The
decap step adds no time that shows above the run-to-run spread. The whole
flow was timed from synthesis to the hand-off views (``make handoff``) on a
clean build folder at 8 threads, 1.0 and then 1.1, while the release run's
sign-off used four cores. Both ended with the final DEF of their release
build. The 1.1 flow takes 8% longer, 4 s of it in the spare step and 2 s in
the finishing stage, and the rest spread over the stages. On an idle
machine the release run's own flow took 522 s.

Spare cells
-----------

The 1,647 spare cells take 198.7 um2, 1.6% of the logic and hold cell area.
Their inputs are tied low, they are off the scan chains, and no stage sizes,
buffers or removes them. The netlist holds them, the LEF abstract is written
from the layout that holds them, and the scan DEF leaves them out. Every
placed logic cell lies within 16.1 um of a cluster, against the 20 um that an
ECO can afford at SS (specification, section *Spare cells*).

The placed-design check (``make check-placed``) on the release build::

   spare cells: 89 clusters, 45 with clock gates; and2 89, ao22 89, aoi21 89, buf 178, icg 45, inv 178, nand2 178, nor2 178, oai21 89, or2 89, sdfh 178, tielo 178, xor2 89
   spare cells: farthest logic cell 16.1 um from a cluster (_083908_), reach 20.0 um
   placed design check: PASS

Its bad input, a copy of the placement with one cluster taken out, is
rejected (``make test-floorplan-cases``, case ``spare_cluster_removed``).
Sign-off's structure and equivalence checks passed with the spares and no
new entry. Structure listed only what release 1.0 lists (2 latches, 44
constant outputs and 4 unread inputs, none of them a spare), so nothing was
added under ``[[allow]]`` or ``[[inserted]]``.

Decaps by region
----------------

``make decap-regions`` on the release build, with the instance powers of the
release run's power check::

   Region   Decaps    Area um2   C typical pF      C slow pF
   sort       2773         571            6.7            5.6
   banks     10644        1651           18.5           15.2
   rest      48645        9727          114.4           94.2

The free sites left after the decaps, 1,015 um2 in all, are gaps narrower
than the smallest decap, and take the fillers.

Hold cells by class
-------------------

``make hold-classes`` on the release build, with the ECO stage's
extraction::

   hold cells of 11_eco: 4375 of 70778 logic cells, 329.5 of 12717.9 um2
   class                    cells  area um2
   scan hops                 1143      72.5
   port paths                1328     124.2
   macro inputs               779      60.3
   register to register      1125      72.5

Against release 1.0 (1,211, 1,586, 861 and 1,263) every class fell, the
port paths most. The tree
stage's repair found 1,904 ends under its margin, against 2,205 on the
rebuilt 1.0.

Test items of release 1.0
-------------------------

The test items that release 1.0 left open were worked off on the same
design:

- A new bench run, test=sort_order, catches the sort network's comparator
  bit, and proofs cover the lane tail and map reset survivors (run record
  *Surviving mutants*).
- The bench race behind test=bist is fixed (run record *BIST start race in
  the bench*).
- test=tport_reset runs with its listed misses (``make bench-tport-reset``,
  design review G24).
- Capture on the final netlist is simulated with every clock gate opened
  and closed (``make check-capture``, run record *Capture simulation of the
  final netlist*).

Pictures
--------

``doc/images/layout.png`` is the routed block of this release (commit
f071033, ``make final-image``, drawn by ``flow/image.tcl``). It shows the L
with the descriptor cache's notch to the northeast, the ingress pins on the
west edge, the memory port's pins along the south edge and the bank macros
above them. ``doc/images/grid.png`` shows its supply grid and
``doc/images/units.png`` its placed cells coloured by unit, from the same
build. In the unit picture the 89 spare clusters are the small yellow marks
(the viewer's selection colour) spread over the block, apart from the yellow
strip of the ingress and window along the west edge. Release 1.2 has the
same cells in the same places.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 5877d28 with an empty build folder
and an empty HOME passed in 1,263 s. Its five lines ran side by side::

   PASS ci-four-state 11 s
   PASS ci-benches 536 s
   PASS ci-signoff 589 s
   PASS ci-layout 1000 s
   PASS ci-proofs 1263 s
   test: 1263 s

The record run of sign-off used four cores throughout, so the figure is
somewhat high. That clone stood outside the project's folder, so sign-off's
lock item read ``N/A`` in ``ci-signoff``; it passes in every run from the
project's folder, the release run included. The proofs are the longest line, at four jobs. No check was
dropped. Commit 5877d28 differs from the release commit only in the record
and documents, which CI does not read.

Stopped attempts
----------------

A first release run on a clean checkout of commit 0c5d41d was stopped in
its flow, because the ECO stage's script still named the layout tool's
own option, which now stands in ``tools/``. A second, on f071033, was
stopped after its flow, because that checkout stood outside the project's
folder, where sign-off's lock item had nothing to compare (``N/A lock``).
Its final DEF already matched the record run's. The run above is the third,
with the checkout in the project's folder.

What was not checked
--------------------

- Dynamic drop and the package were not analysed, so the decaps' effect
  rests on the charge bound of the specification.
- Sign-off's LVS extracts no devices, so the decaps' and spares'
  transistors are not compared with any netlist.
- No ECO was run on the spares. That an ECO script finds and connects them
  by name rests on their names and tie nets, which the placed-design check
  holds.
- The rebuild of release 1.0 was signed off only for slack and power
  (``signoff run --only slack,power``), not in full.

