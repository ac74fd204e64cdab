Metal-only change 1: test port reset and metal revision
=======================================================

Metal-only change 1 is the block's first change made as a chip team makes
one after the base masks are cut. It takes release 1.1's routed database
(commit 22dfc19, design and flow of f071033) as the frozen flow builds it,
puts 18 of its spare gates to use and wires them on M1 to M3. It fixes the
test port reset fault of design review G24 and gives the ID register a
metal revision field that reads 1. Release 1.2 is that layout.

The fault
---------

When the test controller keeps ``tp_sel`` high through a test port reset
that falls after edge 0, 1, 2 or 7 of a frame, the port leaves reset with
``tp_sel`` still high. In the frozen RTL the frame counter (``edge_count``
in ``sae_tport``) resets to 0, so the first edge after the reset is taken
as edge 0 of a new frame and loads the status word. The core-down
synchronizer restarts at 1, so BUSY is set in that word and ``tp_so`` reads
1 for one edge, where the interface document (*Test port reset*) requires 0
until the next frame. ``make bench-tport-reset`` fails exactly these four
of the 17 cases of test=tport_reset on the frozen RTL, and still does.

The change
----------

In RTL (``eco/rtl.patch``), the counter follows ``tp_sel`` in reset::

   if (!rst_n) begin
     edge_count <= tp_sel ? 5'd31 : 5'd0;

After a reset edge with ``tp_sel`` low the next edge with ``tp_sel`` high is
edge 0, as before. After one with ``tp_sel`` high the counter leaves reset
saturated and waits for an edge with ``tp_sel`` low, so the rest of a cut
frame is no frame of its own and shifts zeros out. The ID register's value
becomes 0x5AE00101, with bits 3:0 the metal revision (interface document,
*Identification*).

In gates, the ECO stage (``eco/metal1.tcl``, ``make eco-layout``) finds the
logic by register name and by the driver of a net. The counter's new term,
``tp_sel`` while the port is in reset, is an AND of a copy of ``tp_sel``
and a copy of the port's reset complement, ORed into the D input of each of
the five counter flops. Bit 0 of the read data is ORed with an ID read: a
read pending, outside a register reset, with word address 0, decoded from
the ten address flops' inverted outputs by NAND and NOR gates. Of the
copies of a signal that buffers and inverters make, the stage takes the one
with the fewest wires above M3 and then the nearest, because the router
routes anew every net that gains a pin. It takes the nearest free spare of
each type by its ``spare_*`` name.

.. list-table:: Spares in use (``build/eco/build/flow/reports/eco1_changes.txt``)
   :header-rows: 1

   * - Spare
     - Cluster
     - Cell
     - Function
     - Output net
   * - ``spare_77_and2_0``
     - 77
     - AND2x2_ASAP7_75t_L
     - reset with tp_sel high
     - ``eco1_tport_reset_select``
   * - ``spare_77_or2_0``
     - 77
     - OR2x2_ASAP7_75t_L
     - edge_count[0] set in reset
     - ``eco1_edge_count_next_0``
   * - ``spare_72_or2_0``
     - 72
     - OR2x2_ASAP7_75t_L
     - edge_count[1] set in reset
     - ``eco1_edge_count_next_1``
   * - ``spare_78_or2_0``
     - 78
     - OR2x2_ASAP7_75t_L
     - edge_count[2] set in reset
     - ``eco1_edge_count_next_2``
   * - ``spare_82_or2_0``
     - 82
     - OR2x2_ASAP7_75t_L
     - edge_count[3] set in reset
     - ``eco1_edge_count_next_3``
   * - ``spare_67_or2_0``
     - 67
     - OR2x2_ASAP7_75t_L
     - edge_count[4] set in reset
     - ``eco1_edge_count_next_4``
   * - ``spare_85_nand2_1``
     - 85
     - NAND2x1_ASAP7_75t_L
     - read_word pair 0 not zero
     - ``eco1_id_word_pair_0``
   * - ``spare_85_nand2_0``
     - 85
     - NAND2x1_ASAP7_75t_L
     - read_word pair 1 not zero
     - ``eco1_id_word_pair_1``
   * - ``spare_81_nand2_0``
     - 81
     - NAND2x1_ASAP7_75t_L
     - read_word pair 2 not zero
     - ``eco1_id_word_pair_2``
   * - ``spare_81_nand2_1``
     - 81
     - NAND2x1_ASAP7_75t_L
     - read_word pair 3 not zero
     - ``eco1_id_word_pair_3``
   * - ``spare_86_nand2_0``
     - 86
     - NAND2x1_ASAP7_75t_L
     - read_word pair 4 not zero
     - ``eco1_id_word_pair_4``
   * - ``spare_85_nor2_1``
     - 85
     - NOR2x1_ASAP7_75t_L
     - read_word bits 2 to 5 zero
     - ``eco1_id_word_low``
   * - ``spare_85_nor2_0``
     - 85
     - NOR2x1_ASAP7_75t_L
     - read_word bits 6 to 9 zero
     - ``eco1_id_word_high``
   * - ``spare_81_nor2_1``
     - 81
     - NOR2x1_ASAP7_75t_L
     - read_word bits 10 and 11 zero, read pending
     - ``eco1_id_word_pending``
   * - ``spare_86_nand2_1``
     - 86
     - NAND2x1_ASAP7_75t_L
     - read_word not zero
     - ``eco1_id_word_not_zero``
   * - ``spare_84_nand2_1``
     - 84
     - NAND2x1_ASAP7_75t_L
     - no read pending or in reset
     - ``eco1_id_not_live``
   * - ``spare_81_nor2_0``
     - 81
     - NOR2x1_ASAP7_75t_L
     - ID read
     - ``eco1_id_read``
   * - ``spare_85_or2_0``
     - 85
     - OR2x2_ASAP7_75t_L
     - read_data[0] set on an ID read
     - ``eco1_read_data_next_0``

No cell was added, removed, moved or resized, and the decaps and fillers are
those of release 1.1 (sign-off's frozen check). 33 nets were routed anew:
the 18 new nets, the five counter and one read-data D nets that lost their
flop pin, and the tie nets of the nine clusters. The other 14 nets only
gained a load, and the stage keeps their wires, but the router then routes
them anew as well. Sign-off's frozen check counts 51 nets rerouted: these
47 and four neighbours that the router moved. The stage added 922.7 um of
wire on the 47 nets. The longest new net is the counter term's, 97 um to five OR gates
in five clusters, since every cluster holds one OR gate. Nothing needed
delay or drive, so no spare buffer or inverter was used.

The stage took 41 s of wall time at 8 threads (``make eco-layout``),
reading the database and the libraries included, and the edit and
routing 16 s of it. The views, the GDS and the picture then took about
two minutes.

Layers
------

The touched nets are held to M2 and M3 (a routing hook in ``tools/``). The
router routes a net that gains a pin anew in whole, so the three nets that
gained a load and had M4 segments lost them, and one neighbour moved on
M4. The layer-by-layer comparison of the 1.1 and 1.2 GDS files (``make
eco-layers``, ``eco/compare_layers.py``) gives the masks that the change
costs::

   placed cells: 184525 before, 184525 after, the same cells in the same places
   layer  datatype  name  area_before_um2  area_after_um2  difference_um2
   19  0  M1  1826.373  1826.380  0.0558
   20  0  M2  3383.623  3393.926  10.8993
   21  0  V1  944.544  944.549  0.0457
   25  0  V2  123.897  124.071  0.2226
   30  0  M3  2839.884  2846.870  7.5127
   31  0    14597.502  14597.502  0.0000
   35  0  V3  67.716  67.713  0.0056
   40  0  M4  3754.966  3754.431  0.5492
   40  2  M4.LABEL  0.000  0.000  0.0000
   40  251  M4.PIN  0.589  0.589  0.0000
   45  0  V4  78.172  78.172  0.0000
   50  0  M5  3431.207  3431.207  0.0000
   50  2  M5.LABEL  0.000  0.000  0.0000
   50  251  M5.PIN  1.788  1.788  0.0000
   55  0  V5  69.734  69.734  0.0000
   60  0  M6  7967.402  7967.402  0.0000
   65  0  V6  58.321  58.321  0.0000
   70  0  M7  4002.173  4002.173  0.0000
   75  0  V7  169.272  169.272  0.0000
   80  0  M8  18447.440  18447.440  0.0000
   85  0  V8  757.760  757.760  0.0000
   90  0  M9  18166.680  18166.680  0.0000
   235  0  DIEAREA  41067.000  41067.000  0.0000
   changed layers: M1, M2, V1, V2, M3, V3, M4

M1, V1, M2, V2, M3, V3 and M4 change, seven masks. The base layers, V4 and
everything above are those of release 1.1, and sign-off's frozen check
holds them. The first try limited the detailed router to M2 and M3 for the
whole design, and it routed every net of the block anew on those two
layers: the router must keep the design's layers, and the touched nets are
held low on their own. Holding them so still changed M4 to M7, where the
long nets that gained a load had run. Taking, of the copies of each signal,
the one with the fewest wires above M3 left only M4.

Before and after
----------------

The "1.1" column is release 1.1's record run (``signoff run
signoff/sae.toml -j 4 --record`` on a build of 75a5e3e, whose final DEF is
the release's), and the "1.2" column the change's record run
(``signoff run signoff/sae_eco1.toml -j 4 --record`` on a build of the
change's commits, final DEF sha256 07a032c2...). Slacks are sign-off's, in
every mode, with its margins (5% OCV, the constraints' uncertainties).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup at SS, func and bist
     - +45.4 ps
     - +45.4 ps
   * - Setup at SS, shift and capture
     - +3.462 ns
     - +3.451 ns
   * - Setup at TT / FF, func
     - +122.4 / +143.2 ps
     - +122.4 / +143.2 ps
   * - Hold at FF, func, shift and capture
     - +2.2 ps
     - +2.2 ps
   * - Hold at FF, bist
     - +6.0 ps
     - +6.0 ps
   * - Hold at TT, func / shift
     - +9.6 / +9.7 ps
     - +10.7 / +10.7 ps
   * - Hold at SS, func / shift
     - +18.5 / +10.6 ps
     - +18.5 / +10.7 ps
   * - test=tport_reset cases missed (of 17)
     - 4 (listed misses)
     - 0
   * - Cells: logic, hold, spare, tap, decap, filler, macro (``make cell-classes``)
     - 64,956, 4,375, 1,647, 4,222, 62,062, 47,251, 12
     - the same cells in the same places
   * - Spares in use / free (placed-design check)
     - 0 / 1,469 gates, flip-flops and clock gates, besides 178 tie cells
     - 18 / 1,451: AND2 1 of 89, OR2 6 of 89, NAND2 7 of 178 and NOR2 4 of 178 used
   * - Farthest logic cell from a cluster with free cells
     - 16.1 um
     - 16.1 um (every cluster keeps free cells)
   * - Router violations, DRC violations, LVS opens and shorts
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0
   * - Wire length, vias
     - 586,847 um, 781,127
     - 587,769 um, 781,672
   * - Workload power (TT), leakage
     - 65.572 mW, 1.6746 mW
     - 65.573 mW, 1.6746 mW
   * - Static drop at the workload's power (sign-off ir), worst rail
     - 1.54%
     - 1.54%
   * - Coverage, lines / branches
     - 96.6% / 95.8%
     - 96.6% / 96.0%
   * - Mutants caught, all / control
     - 100% / 80%
     - 100% / 80%

The worst setup path is the same, and the ECO's paths have nanoseconds to
spare: the register read and the counter run on cfg_clk and scan_clk. Hold
at TT gained about 1 ps where the new wires load neighbouring nets, and
the clock insertion delays moved by 0.06 ps at most. The layout tool's own
timing of both layouts in every mode at SS, TT and FF (``make eco-timing``)
agrees on the hold figures. At SS it reads 3.8 ps less setup in func, on
the ``rx_tready`` port path, whose required time moved by 1.8 ps and whose
arrival by 1.9 ps. The change touches neither path, so this comes from the
coupling of the new wires, which was not traced further. Sign-off, which
times the ports against its own budgets, reads no change.

Sign-off
--------

The change's record run, ``signoff run signoff/sae_eco1.toml -j 4
--record``, took 6,877 s beside other work and wrote the change's rows of
``runs/signoff.csv``. The frozen check compared the final layout with
release 1.1's final DEF: no cell added, removed, moved or resized, 51 nets
rerouted, and the pins, pin order, outline, clock trees and the layers from
V4 up unchanged. Equivalence compared the changed netlist with a synthesis
of the patched RTL (``make eco-synth``), and the goals held the bench's
``tport_reset_cases_missed`` and the four cell counts at 0::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 196 s
   PASS  frozen       14 of 14 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 468 s
   PASS  equiv        6 of 6 items passed, 738 s
   PASS  crossings    10 of 10 items passed, 996 s
   PASS  bench        17 of 17 items passed, 1770 s
   PASS  coverage     3 of 3 items passed, 2217 s
   PASS  parasitics   3 of 3 items passed, 2392 s
   PASS  electrical   25 of 25 items passed, 2392 s
   PASS  corners      17 of 17 items passed, 2404 s
   PASS  slack        72 of 72 items passed, 2407 s
   PASS  rtl          6 of 6 items passed, 2491 s
   PASS  power        5 of 5 items passed, 3159 s
   PASS  routing      6 of 6 items passed, 3687 s
   PASS  ir           2 of 2 items passed, 4164 s
   PASS  macros       11 of 11 items passed, 4564 s
   PASS  gatesim      24 of 24 items passed, 5213 s
   PASS  drc          3 of 3 items passed, 6350 s
   PASS  mutants      2 of 2 items passed, 6760 s
   PASS  exceptions   3 of 3 items passed, 6872 s
   PASS  constrained  33 of 33 items passed, 6874 s
   PASS  clocks       32 of 32 items passed, 6874 s
   PASS  sdc          40 of 40 items passed, 6877 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sae_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks ran on the changed layout (``make eco-checks``, the same
layout rebuilt in a second build folder, whose final DEF is the same
file): scan shift through all 16 chains, scan capture against the
synthesis of the patched RTL with the 18 spares in use compared within the
cones that read them, control outputs known after reset, BIST on all twelve
macros from the test port and from CTRL, the SLVT share, utilization and
clock slew in every mode and corner, and every bad input of the netlist and
report checks rejected. The placed-design check reports the spares in use
and free by type. The views read back with the test top as release 1.1's
do (``make eco-read-views``).

The placed-design check on the changed layout (``make eco-check-placed``)::

   spare cells: 89 clusters, 45 with clock gates; and2 89, ao22 89, aoi21 89, buf 178, icg 45, inv 178, nand2 178, nor2 178, oai21 89, or2 89, sdfh 178, tielo 178, xor2 89
   spare cells: and2 1 used, 88 free; ao22 0 used, 89 free; aoi21 0 used, 89 free; buf 0 used, 178 free; icg 0 used, 45 free; inv 0 used, 178 free; nand2 7 used, 171 free; nor2 4 used, 174 free; oai21 0 used, 89 free; or2 6 used, 83 free; sdfh 0 used, 178 free; xor2 0 used, 89 free
   spare cells: 89 of 89 clusters hold free cells
   spare cells: farthest logic cell 16.1 um from a cluster with free cells (_083908_), reach 20.0 um
   placed design check: PASS


The patched copy's benches pass in the four-state simulator
(``make eco-bench-four-state``, ``eco-unit-benches``, ``eco-bench-random``),
test=tport_reset meets all 17 cases (``make eco-bench-tport-reset``,
``FIGURE tport_reset_cases_missed 0``), and test=tport_review fails exactly
its three listed cases. On the frozen sources ``make bench-tport-reset``
still fails exactly its four listed cases, so ``make`` still rebuilds
release 1.1 as it was. The mutant proofs pass on the copy unchanged (their
sources are the same files), and the clock gate mutants through the patched
bench catch 110 of 112, the two survivors being those already listed.


Release run
-----------

``make signoff SIGNOFF_RECORD=--release`` on a clean checkout of commit
c1cd5c7, with an empty build folder, took 200 minutes. It rebuilt release
1.1 from the frozen scripts (final DEF sha256 7384e8f2..., the release's),
applied the change (final DEF 07a032c2..., the record run's), and ran both
sign-off configurations side by side at three jobs each, with the own
checks of both layouts beside them and the IR reports last. The change's
verdict, with the release bars and its record compared::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 90 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  design       14 of 14 items passed, 273 s
   PASS  frozen       15 of 15 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 580 s
   PASS  equiv        6 of 6 items passed, 1253 s
   PASS  crossings    10 of 10 items passed, 1263 s
   PASS  rtl          6 of 6 items passed, 1624 s
   PASS  macros       11 of 11 items passed, 2192 s
   PASS  parasitics   3 of 3 items passed, 3770 s
   PASS  electrical   25 of 25 items passed, 3772 s
   PASS  slack        72 of 72 items passed, 3777 s
   PASS  corners      17 of 17 items passed, 3777 s
   PASS  bench        17 of 17 items passed, 3864 s
   PASS  routing      6 of 6 items passed, 3963 s
   PASS  power        5 of 5 items passed, 4132 s
   PASS  coverage     3 of 3 items passed, 4238 s
   PASS  ir           2 of 2 items passed, 4509 s
   PASS  gatesim      24 of 24 items passed, 6264 s
   PASS  drc          3 of 3 items passed, 7556 s
   PASS  mutants      2 of 2 items passed, 8112 s
   PASS  exceptions   3 of 3 items passed, 11329 s
   PASS  constrained  33 of 33 items passed, 11331 s
   PASS  clocks       32 of 32 items passed, 11331 s
   PASS  sdc          40 of 40 items passed, 11333 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sae_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1's configuration on the same build ended with ``SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its record compared item by item (18 of 18).
Every own check of the changed layout passed in the run, and so did its
layer comparison (the seven layers above) and its placed-design check. The
IR reports at 1.25 times the workload's power read 1.93% on VDD and 2.14%
on VSS for both layouts, as for release 1.1.

make ended with an error for one reason. The own checks of release 1.1's
layout stopped at their start, because the two makes that ran the own
checks side by side judged the same stamp at once::

   mv: cannot stat 'build/flow/synth.inputs.new': No such file or directory
   make[1]: *** [Makefile:57: build/flow/synth.inputs] Error 1

``make -k own-checks`` on the same build, with no stage run again, then
passed every check and rejected every bad input. Commit a4fab55 gives each
make its own temporary stamp file and changes nothing else that the run
used, so release 1.2 is commit a4fab55, whose design and flow are those of
c1cd5c7. CI passed on a clean clone of a4fab55 in 1,880 s, at the lowest
priority beside this run. Its six lines ran side by side, with their logs
and wall times in ``build/ci``, while two sign-off runs held most of the
machine, and the proofs were the longest line. Beside the five lines of
release 1.1, the sixth ran sign-off's lock, design and bench checks on the
patched copy, with its four-state runs, its test port cases and its clock
gate mutants. At release, ``signoff/pending`` was empty.

Release 1.2
-----------

Release 1.2 is release 1.1's base layers with new metal. Its frozen RTL,
constraints, flow scripts and bench are those of release 1.1, so ``make`` at
its commit still rebuilds release 1.1's database. The change is a script on
that routed database (``eco/metal1.tcl``), and its RTL and test changes are
patches in ``eco/`` that make applies to a copy under the build folder. The
ID register's METAL_REVISION field (bits 3:0) reads 0 in the base layers as
released and 1 after the change. What the change means for the chip is in
the integration notes, section *Metal-only change 1 (release 1.2)*.

Two reviews also went into the release. A reading of the change against the
interface document added rows G25 to G32 to the design review, with their
cases in test=tport_review, and three of those cases stay listed misses
(G27, G28). The review of release 1.1's figures traced the SLVT rise and the
worst setup path's loss to the tree stage's repair, and the smaller
cross-clock hold margin to the balance buffers of cfg_clk (run record
*Release 1.1 review*). The specification now gives the phase error between
``core_clk`` and ``cfg_clk`` that the block accepts, 15 ps either way, which
the base layers of 1.1 and 1.2 miss on the late side by 2.1 ps.

The change's views are built from a clean checkout of commit a4fab55, and
none is committed::

   make TOOL_THREADS=4 handoff eco-handoff
   make eco-checks eco-timing eco-read-views

``make eco-handoff`` synthesizes the patched RTL, applies the change to a
copy of release 1.1's final database and writes the change's views into
``build/eco/build/flow/final``: the GDS, the same LEF abstract as release
1.1's, Liberty at SS, TT and FF, the netlist with its scan DEF, the SPEF and
each mode's SDC. The change's make targets at that commit are these.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-handoff``
     - the patched copy of the sources (``make eco-src``), its synthesis,
       the ECO stage on a copy of release 1.1's final database (``make
       eco-layout``) and the change's views
   * - ``make eco-checks``
     - the layer comparison of the 1.1 and 1.2 GDS files and its picture
       (``make eco-layers``), the placed-design check with the spares in use
       and free, and the own checks of the changed layout
   * - ``make eco-timing``, ``eco-read-views``, ``eco-cell-classes``,
       ``eco-ir-report``
     - worst setup and hold of both layouts in every mode at SS, TT and FF,
       the change's views read back, its cells by class and its IR report
   * - ``make eco-bench-tport-reset``, ``eco-bench-tport-review``,
       ``eco-bench-four-state``, ``eco-unit-benches``,
       ``eco-bench-random``, ``eco-gate-mutants``
     - the patched copy's benches: test=tport_reset with no listed miss,
       the review's cases with their three listed misses, sign-off's bench
       list in the four-state simulator, the unit benches, the random-start
       runs and the clock gate mutants
   * - ``make signoff``
     - release 1.1's layout from a clean checkout and the change on it, both
       sign-off runs side by side with the own checks of both layouts, and
       the IR report of each at 1.25 times power

The picture of the wiring that the change alters is drawn by
``eco/compare_layers.py`` (``make eco-layers``).

.. image:: ../doc/images/eco1_changes.png
   :width: 400

What was not done
-----------------

- The change takes the first free spare by distance to a point near its
  loads, not by the length of the nets it makes, so the counter term runs
  97 um. It has several nanoseconds to spare.
- Three cases of the review's test=tport_review fail on the change and on
  the frozen RTL alike, where the interface document and the RTL disagree
  (design review G27 and G28). They stay listed misses, and the *Test port
  reset* section stays as it is in this release.
