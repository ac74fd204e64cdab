Release 1.4: metal-only change 2 on release 1.3
===============================================

Release 1.4 is metal-only change 2 on release 1.3's routed database (commit
b8c8af5), with a revision of the interface document that holds for every
1.3 and 1.4 part. The change orders the BIST status bits for the test port
(design review G38) and sets the ID's metal revision to 1. Everything that
builds release 1.3 (RTL, constraints, flow scripts and ``signoff/sae.toml``)
is unchanged, so ``make`` still rebuilds 1.3's database, and the change is
applied to a copy of it.

The fault
---------

A BIST start from CTRL cleared BIST_DONE and BIST_FAIL on one ``core_clk``
edge. The test port takes the 15 status bits through a synchronizer that
takes each bit on its own, so when a ``scan_clk`` edge meets that edge a
word can show BIST_DONE still set with BIST_FAIL already cleared, which
reads as a run that passed. test=tport_sync (with the bench's synchronizer
models, ``make bench-sync-late``) and test=tport_bist_order (which forces
the first stage, ``make bench-tport-bist-order``) show it on release 1.3:
after a run that found 0xFFF the word reads 0x2000, and with change 2 it
reads 0x2FFF. Both are listed misses of the base bench, naming G38 and the
parts without change 2, and pass on the change.

The change
----------

In RTL (``eco/rtl.patch``), BIST_FAIL clears in the drain, whose first cycle
comes one ``core_clk`` cycle after the start has cleared BIST_DONE, and the
ID reads 0x5AE00111::

   wire start_clear = (state == STATE_IDLE) && start && !refuse;
   wire clear_fail = (state == STATE_DRAIN);
   ...
   if (!rst_n || clear_fail || start_clear) bist_fail[m] <= 1'b0;

The start's term stays in the fail bits' next value, where the clock gate
(enable ``compare_data || compare_tag || clear_fail || !rst_n``) is closed on
that edge, so it has no effect. It is kept because the metal change leaves
its logic in place, and equivalence of the changed netlist with the patched
RTL then holds register by register, also in states that the design never
reaches.

In gates (``eco/metal2.tcl``, ``make eco-layout``), the stage finds every
net by query: the fail bits by register name, the fail clock gate by
instance name, the hold term (reset released and no start) as the net whose
inverted copy feeds the gate's enable and which every fail bit's next-value
gate reads, the state and reset nets by register and through the test-mode
bypass of the core reset synchronizer. It then

- takes the drain state from the three ``state`` flops (a NAND2 and an OR2
  among them) and brings it through one spare buffer to the fail logic,
- swaps the gate enable's input from the hold term's complement to "core
  reset or drain" (a NAND2), so the gate is closed at the start,
- masks each fail bit's next value in the drain with an AND2, or a NAND2
  and a NOR2 with joined inputs, whichever spare stands nearer,
- sets read data bit 0 on an ID read with the twelve gates of change 1's
  pattern.

.. list-table:: Spares in use (``build/eco/build/flow/reports/eco2_changes.txt``)
   :header-rows: 1

   * - Type
     - Used
     - Free after the change
   * - NAND2
     - 17
     - 165
   * - NOR2
     - 12
     - 170
   * - AND2
     - 4
     - 87
   * - OR2
     - 2
     - 89
   * - BUF
     - 1
     - 181

The 36 spares lie in 11 of the 91 clusters (30, 54, 62, 63, 67, 68, 73, 83,
86, 87 and 88). Every cluster still holds free cells, and the farthest logic
cell from one is 16.6 um, against the reach of 20 um. The change adds
1,455.3 um of wire on 77 nets (61 routed anew), and no cell is added,
removed, moved or resized.

The layer comparison of 1.3's and 1.4's GDS (``make eco-layers``) finds the
same cells in the same places and these layers changed::

   placed cells: 185103 before, 185103 after, the same cells in the same places
   changed layers: M1, M2, V1, V2, M3, V3, M4

.. figure:: ../doc/images/eco2_changes.png
   :width: 500

   Shapes that differ between release 1.3's and 1.4's GDS, drawn by
   ``eco/compare_layers.py`` (``make eco-layers``) in the release run: the
   ID's decode at the top left, the fail bits' masks and enable in the
   middle, and the drain decode's wire from the ``state`` flops at the
   bottom right.

So seven masks change (M1, V1, M2, V2, M3, V3 and M4), as for change 1. M4
changes because the router routes anew, on M2 and M3, every net that gains a
pin, and some of those nets had M4 segments.

What failed on the way
----------------------

Four layouts came before this one, each judged by sign-off's frozen and
electrical checks or the router's report.

1. The first replaced the driver of the hold term with spare logic that
   cleared on the first drain cycle (``drain_count`` zero). Sign-off's frozen
   check failed layers M5 to M7 and V4 to V6: the hold term
   (``_053178_``) and the only output of ``drain_count[0]`` (``_020074_``)
   have wires on M5 to M7, and a net that loses or gains a pin is routed
   anew on M2 and M3. Every input of the hold term's driver also has M5
   wires. So the hold term keeps its pins, the enable and the next values
   are changed around it, and the clear is decoded from ``state`` alone,
   whose output nets stay below M5. That is why the RTL clears in the whole
   drain and not only in its first cycle.
2. With the drain decode's OR2 driving 13 loads about 100 um away, sign-off's
   electrical check failed: 0.48 ns of slew at 13 pins at SS, against
   0.32 ns. A buffer among the fail bits brought the worst slew on the
   change's nets to 255 ps at SS (the buffer's input).
3. With two buffers in cluster 62, the router moved an untouched neighbour
   (``_008015_``) onto M5 with two new VIA45 cuts to clear spacing, which
   the frozen check caught (layers M5 and V4). The stage now marks every
   net that it does not touch as fixed for the router and routed again
   afterwards, and one buffer serves the fail bits. A comparison of every
   shape from V4 up between the two databases then found no difference.

Document revision
-----------------

The interface document now describes what every 1.3 and 1.4 part does at the
test port, so a test program written from it serves both. The rows of the
design review give each rule and its reason.

- G33 and G37: the status word's lag after ``mem_clear`` rises or falls
  (edges 1 to 3, per bit) and after a start in test mode (BUSY on edges 1 to
  12), in the table *Status word after a change*.
- G34 and G35: a start is refused only while a line is held, a flush runs
  or BIST runs, and at the end of a run BIST_FAIL is final, then BIST_DONE
  sets, then BIST_BUSY clears, a ``core_clk`` cycle apart.
- G36: the first frame after a test port reset in test mode.
- G39: ``tp_so`` outside a frame (table *tp_so after a frame*).
- G42, G43, G50 to G53: BIST_FAIL clears a cycle after the start on 1.4
  parts and is a run's result only beside BIST_DONE, the BIST bits' window
  after a start and after a core reset, the two-word rule for every part
  (both words with BIST_DONE set and agreeing), and METAL_REVISION counted
  on each base revision.

A reading of the change and of the revision by a reader with no part in
them added rows G50 to G55 and test=tport_review3. G54 answers whether the
test port's 15-bit status synchronizer, which takes each bit on its own,
needs a handshake or a held word. It does, in the next base layers: change
2's ordering guarantees only that BIST_FAIL is final beside BIST_DONE, while
a start still changes BIST_BUSY, BIST_DONE and BIST_REFUSED on one edge and
a core reset clears every bit on one edge. Until then the document's rules
of G50 to G53 stand.

Test port cases
---------------

Every case of the test port tests was run on release 1.3's RTL and on the
change 2 copy (``make bench-tport-*`` and ``make eco-bench``, each without a
late take and with late takes from seeds 1 to 3; the synchronizer-model
runs of ``make bench-sync-late`` on both).

.. list-table::
   :header-rows: 1

   * - Test
     - Cases
     - Failing on 1.3
     - Failing on change 2
   * - test=tport_reset
     - 17
     - 0
     - 0
   * - test=tport_review
     - 91
     - 0
     - 0
   * - test=tport_review2
     - 46
     - 0 (12 listed before the revision)
     - 0
   * - test=tport_review3
     - 17
     - 0 (2 listed before the settlement of G50 to G53)
     - 0 (4 listed before it)
   * - test=tport_sync (G38, synchronizer models)
     - 3
     - 1, listed (G38, parts without change 2)
     - 0
   * - test=tport_bist_order (G38, first stage forced)
     - 1
     - 1, listed (G38, parts without change 2)
     - 0

test=tport_reset, tport_review and tport_review2 run in sign-off's bench
list. The two G38 tests cannot: sign-off's bench must not reach inside the
design, and its gate simulation runs the same bench on the flat netlists.
``make signoff`` runs them on the change beside sign-off (``eco-checks``),
and CI runs them on both parts.

Before and after
----------------

Worst slack from sign-off's timing check, release 1.3 (its release run)
against change 2 (the record run of ``signoff/sae_eco2.toml``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.3
     - Setup 1.4
     - Hold 1.3
     - Hold 1.4
   * - func and bist, SS
     - +75.5
     - +75.4
     - +20.8
     - +20.8
   * - func and bist, TT
     - +135.1
     - +135.1
     - +10.8
     - +11.1
   * - func and bist, FF
     - +151.8
     - +151.8
     - +5.8
     - +5.8
   * - shift and capture, SS
     - +3,380.2
     - +3,380.2
     - +7.2
     - +7.1
   * - shift and capture, TT
     - +3,543.7
     - +3,543.7
     - +6.3
     - +6.2
   * - shift and capture, FF
     - +3,637.0
     - +3,637.0
     - +5.8
     - +5.8

The change's paths have hundreds of picoseconds to spare (the stage's own
report, ``build/eco/build/flow/reports/eco2_timing.rpt``), and the moves of
0.1 to 0.3 ps come from the neighbours of the new wires.

The project's own timing script (``make eco-timing``, each mode and corner
in a session of its own, ``build/eco/build/flow/reports/timing_table.txt``)
reads lower slack than sign-off, but times both layouts alike:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.3
     - Setup 1.4
     - Hold 1.3
     - Hold 1.4
   * - func and bist, slow
     - +36.9
     - +38.5
     - +11.5
     - +13.1
   * - func and bist, typical
     - +86.9
     - +88.0
     - +7.9
     - +9.0
   * - func and bist, fast
     - +115.1
     - +114.9
     - +5.5
     - +5.8
   * - shift and capture, slow
     - +3,307.7
     - +3,317.1
     - +3.8
     - +8.5
   * - shift and capture, typical
     - +3,494.2
     - +3,493.8
     - +3.7
     - +3.5
   * - shift and capture, fast
     - +3,598.1
     - +3,598.7
     - +4.4
     - +4.7

Its moves of up to 9 ps in the shift mode at the slow corner do not show in
sign-off's figures, which move by 0.3 ps at most. The script's base run came
from an earlier session on the same 1.3 database, and the cause of the
difference between the two tools was not traced.

The phase error that the change accepts between ``core_clk`` and ``cfg_clk``
(``make check-phase`` in the change's own checks) is release 1.3's within
0.1 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - cfg_clk late, 1.3
     - cfg_clk late, 1.4
     - cfg_clk early, 1.3
     - cfg_clk early, 1.4
   * - SS
     - 73.0
     - 73.0
     - 119.8
     - 119.8
   * - TT
     - 50.1
     - 50.1
     - 78.1
     - 78.1
   * - FF
     - 38.2
     - 38.1
     - 51.9
     - 51.9

Func and bist give the same figures at every corner.

Sign-off
--------

The record was written by three runs on the change's layout in the
project's build: ``signoff run signoff/sae_eco2.toml --record`` with the
size, placement, routing, power and timing checks, a second with the design
and bench checks, and, beside them without a record, the logic, DRC, LVS,
grid, macro and drop checks. All 24 checks passed. Release 1.3's bench
figure for test=tport_review2 was recorded by a fourth run (``signoff/sae.toml``
design and bench). Coverage, mutants and gate simulation ran only in the
release run.

.. code-block:: text

   figures: synth_cells=59683 die_area_um2=41067 core_area_um2=40184 cell_area_um2=12824
     wire_length_um=5.8585e+05 power_mw=65.768 period_ns=1.25 setup_slack_ns=0.075416
     hold_slack_ns=0.005843 timed_endpoints=1.7356e+05 exceptions=20 excepted_endpoints=212
   PASS  frozen       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

The release run, ``make signoff SIGNOFF_RECORD=--release`` on a clean
checkout of 269f764 with an empty build folder, started at 01:10 UTC. It
rebuilt release 1.3's layout in 10 minutes, to the DEF of 1.3's release
(sha256 ef00b442...), applied change 2, whose DEF equals the record build's
(4d90a14b...), and ran every own check on both layouts, all passing
(``own-checks`` and ``eco-checks``, with the layer comparison, the
placed-design check and G38's cases on the change). The two sign-off runs had
not ended when this record landed at 04:10 UTC, so neither verdict exists
and the release is not signed off. By then ``sae`` had passed, or found
nothing to judge in, 23 checks (frozen, rebuilt, lock, antenna, placement, size, design, structure, grid, lvs, equiv, crossings, rtl, coverage, macros, routing, power, parasitics, electrical, corners, slack, bench, ir) and ``sae_eco2`` 23 (rebuilt, lock, antenna, placement, size, structure, grid, design, frozen, lvs, equiv, rtl, parasitics, electrical, corners, slack, macros, crossings, power, bench, routing, coverage, ir), and none
had failed. Still running or not started:
``sae`` mutants, gatesim, drc, clocks, sdc, constrained, exceptions, levels, goals, faults, record; ``sae_eco2`` mutants, gatesim, drc, clocks, sdc, constrained, exceptions, levels, goals, faults, record. The run ends with the
session, and the release run must be made again.

The next attempt, the same command on a clean checkout of c150e5d started
at 09:42 UTC the next day, rebuilt both layouts to the same DEFs, but the
lock check failed on both levels, because the lock had gained the limits of
a third metal-only change (``signoff/sae_eco3.limits.toml``) after c150e5d.
It was stopped after 19 checks had passed. Commit adf975a is c150e5d with
that file copied in and nothing else. On the build of the c150e5d checkout,
whose sources differ from adf975a's only in that file, ``signoff run
signoff/sae_eco2.toml -j 4 --release`` and ``make eco-checks`` ran on the
checkout of adf975a from 11:07 UTC, then ``make eco-ir-report``. The level
``sae`` was not run again: its layout is release 1.3's, byte for byte, and
1.3's release run signed it off. The change's sign-off ended with
``SIGNOFF PASS`` after 11,774 s, every own check of the change passed, and
the drop at 1.25 times power read 1.93% and 2.14%::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  crossings    10 of 10 items passed, 855 s
   PASS  rtl          6 of 6 items passed, 3884 s
   PASS  bench        17 of 17 items passed, 6158 s
   PASS  slack        72 of 72 items passed, 6171 s
   PASS  coverage     3 of 3 items passed, 6346 s
   PASS  ir           2 of 2 items passed, 8020 s
   PASS  routing      6 of 6 items passed, 8155 s
   PASS  gatesim      24 of 24 items passed, 10434 s
   PASS  drc          3 of 3 items passed, 10932 s
   PASS  mutants      2 of 2 items passed, 11349 s
   PASS  sdc          40 of 40 items passed, 11774 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sae_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Coverage read 96.8% of lines and 96.4% of branches, and the mutants 100%
(30 of 30) and 80% (16 of 20 control).


Figures
-------

From the record runs and the own checks on the change's layout, against
release 1.3's release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Power, workload, TT (sign-off power)
     - 65.77 mW
     - 65.77 mW
   * - Static drop, VDD / VSS (sign-off ir)
     - 1.22% / 1.54%
     - 1.22% / 1.54%
   * - Static drop at 1.25 times power (own report)
     - 1.93% / 2.14%
     - 1.93% / 2.14%
   * - Wire length (sign-off routing)
     - 584,394 um
     - 585,849 um
   * - DRC violations, LVS opens and shorts, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - Cells: logic, hold, spare (placed-design and class reports)
     - 65,413, 4,668, 1,684
     - the same cells; 36 spares in use
   * - SLVT share of logic cells (own check)
     - 0.6%
     - 0.6%
   * - Worst clock slew, SS (own check)
     - 48.6 ps
     - 48.6 ps
   * - Worst slew on the change's nets, SS
     - n/a
     - 255 ps (limit 320 ps)

The wire length grew by 1,455 um, the change's own wire. Power and drop
moved by less than their last digit.

CI
--

The session's first run was ``.ci/run`` on a clean clone of 9e2102d with an
empty HOME. The change's first layout, its synthesis and an equivalence run
ran beside it at the lowest priority, so the machine was not fully idle. It
took 2,841 s, and the sign-off line set the time: sign-off's bench,
coverage and mutant checks took 2,840 s of it (the bench's compile in the
two-state simulator alone took a quarter of an hour). The other lines took
1,481 s (proofs), 1,301 s (benches), 1,097 s (layout, which stopped at sign-off's
lock, since the lock had gained ``sae_eco2.limits.toml``) and 27 s (four-state).

What moved: sign-off's bench, coverage and mutant checks left CI and run in
``make signoff`` only. CI's sign-off line keeps sign-off's lock and design
checks, and the four-state line, which already ran every bench entry, took
on the synchronizer-model runs, G38's cases, test=tport_review3 and every
bench of the change 2 copy, with sign-off's lock and design checks of
``sae_eco2``. The proofs got 6 jobs (4 before) and the gate mutants 4
threads (3).

After the move, ``.ci/run`` on a clean clone of 97f70bb passed in 1,756 s,
beside the release run's two sign-off runs: benches 1,756 s, proofs
1,745 s, layout 1,496 s, four-state 408 s and sign-off 21 s. The three
long lines were within 5 minutes of each other, so the machine's load set
the time. It was not timed on an idle machine again, and it is over the 20
minutes asked.

Left open
---------

- G38's cases are not a goal of ``signoff/sae_eco2.toml``. Sign-off's bench
  must not reach inside the design, and its gate simulation runs the same
  bench on flat netlists, so neither the synchronizer models nor the forced
  first stage can run there. ``make eco-checks`` runs both cases on the
  change in ``make signoff``, and CI runs them on both parts.
- Spares used is not a sign-off figure; the placed-design check reports
  them (36 used, every cluster with free cells).
- The project's timing script and sign-off disagree by up to 9 ps on the
  change's shift mode at SS, and the cause was not traced (sign-off's
  figures move by 0.3 ps at most).
- CI was not timed on an idle machine after its lines moved, and its
  1,756 s beside the release run is over 20 minutes.
- A start frame cut by a test port reset in test mode is not described
  (G36). The status synchronizer needs a held word with a handshake in the
  next base layers (G54).
- The register port's BIST status after a start was read in the RTL and
  not simulated (G50).
