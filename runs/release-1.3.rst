Release 1.3: base layers with change 1 in the RTL and the phase error met
=========================================================================

Release 1.3 is a new set of base layers. Its RTL holds the test port fix
that release 1.2 carried in metal, and the ID register gains a base-layer
revision field. Its constraints carry the specification's phase error
between ``core_clk`` and ``cfg_clk``, which releases 1.1 and 1.2 missed by
2.1 ps at FF. The outline, pins, macro places, power grid, spare cell plan,
decap fill and every flow setting are those of release 1.1. The layout was
built anew from the changed RTL and constraints.

What changed and why
--------------------

RTL (specification, *RTL freeze*):

- ``sae_tport``: in reset the frame counter follows ``tp_sel``
  (``edge_count <= tp_sel ? 5'd31 : 5'd0``), as in metal-only change 1.
  The rest of a frame cut by a test port reset is no longer taken as a
  frame (design review G24 to G26).
- ``sae_csr``: the ID reads 0x5AE00110. Bits 7:4 are the new BASE_REVISION
  field (0 in releases 1.0 to 1.2, 1 from 1.3), and METAL_REVISION (bits
  3:0) is back at 0. The interface document's *Identification* gives the
  value of every release.

Interface document. G27 to G29 are settled in the document, since each is
a boundary that an asynchronous pin crosses through a two-stage
synchronizer, and an RTL change could only move the edge at which the
outcome is open. The document now gives that one-edge spread, which a test
program can keep clear of: a first frame after a test port reset is decoded
from the sixth edge after ``tp_rst_n`` rose, BUSY covers the five edges of
the start handshake, and a reset that falls after edge 14 of a start frame
with ``tp_sel`` held may start BIST or not. test=tport_reset (17 cases) and
test=tport_review run in sign-off's bench list with no listed miss, and a
bench model of the port's reset synchronizer takes a change of
``tp_rst_n`` one edge late, forced in the cases that need it or drawn from a
seed that the run prints (design review G29).

Constraints. ``constraints/clocks.sdc`` adds 15 ps to the uncertainty of
every path between ``core_clk`` and ``cfg_clk``, both ways, for hold (23 ps)
and setup (50 ps into ``core_clk``, 90 ps into ``cfg_clk``), in func and
bist. Every other path keeps 8, 35 and 75 ps. Hold repair then pads the
crossing paths for the phase error wherever the tree's balance buffers
land, which in release 1.1 they did not (run record *Release 1.1 review*).

Own check. ``make check-phase`` reads the final layout in func and bist at
SS, TT and FF with the phase error set to 0 in the constraints, takes the
smaller slack of the two checks that bound each side, and confirms it by
shifting ``cfg_clk`` at its pin. It is part of ``make own-checks``, so
``make signoff`` fails when either side is under 15 ps. Its bad inputs are a
tightened bound, a missing SPEF and a ``cfg_clk`` tree whose balance buffers
became delay cells (rejected at -145.0 ps late). On release 1.2's layout it
fails at FF with cfg_clk accepted 13.0 ps late (12.96 ps, the 12.9 ps of the
*Release 1.1 review*), and passes everywhere else.

Metal-change stages. Change 1's patches, its patched copy and its sign-off
configuration left head, and release 1.2 builds from its own commit. What a
next metal-only change would reuse stays as general stages with bad inputs
(``make test-eco-stages``, run in CI): the spare library ``eco/spares.tcl``,
the routing hook that holds a change's nets low, the GDS layer comparison
(``make compare-layers``) and the timing table of two builds (``make
timing-table BASE_BUILD=...``). ``signoff/sae_eco1.limits.toml`` stays,
since the lock holds it.

Sign-off
--------

Sign-off takes ``--record`` and ``--release`` only in runs of their own, so
the record came first. On the build of the RTL and constraints of 690ce5e,
``signoff run signoff/sae.toml --only ... --record`` with the 22 layout,
logic and timing checks passed them all in 6,996 s, and a second run with
``--only design,bench,goals --record`` on the bench of 4aeab2f passed the
design and bench checks (goals had no layout figures in that run). Commit
b8c8af5 adds the rows to ``runs/signoff.csv``.

``make signoff SIGNOFF_RECORD=--release`` on a clean checkout of b8c8af5,
with an empty build folder, rebuilt the block at the default of 8 threads.
Its final DEF is the record build's, byte for byte (sha256 ef00b442...).
It ended with ``SIGNOFF PASS sae`` after 11,196 s of sign-off (the
machine was shared with CI for part of it), the record compared 20 of 20
figures, every own check passed, the phase table among them with the figures
above, and the IR report at 1.25 times power read 1.93% and 2.14%. The whole
``make signoff`` took 11,817 s::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  macros       11 of 11 items passed, 1700 s
   PASS  equiv        6 of 6 items passed, 1700 s
   PASS  crossings    10 of 10 items passed, 4111 s
   PASS  rtl          6 of 6 items passed, 4413 s
   PASS  power        5 of 5 items passed, 5851 s
   PASS  coverage     3 of 3 items passed, 6405 s
   PASS  routing      6 of 6 items passed, 6490 s
   PASS  bench        17 of 17 items passed, 6681 s
   PASS  ir           2 of 2 items passed, 6723 s
   PASS  parasitics   3 of 3 items passed, 6770 s
   PASS  electrical   25 of 25 items passed, 6771 s
   PASS  corners      17 of 17 items passed, 6780 s
   PASS  slack        72 of 72 items passed, 6781 s
   PASS  gatesim      24 of 24 items passed, 8909 s
   PASS  drc          3 of 3 items passed, 10126 s
   PASS  mutants      2 of 2 items passed, 10734 s
   PASS  exceptions   3 of 3 items passed, 11189 s
   PASS  constrained  33 of 33 items passed, 11191 s
   PASS  clocks       32 of 32 items passed, 11192 s
   PASS  sdc          40 of 40 items passed, 11196 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build
---------

The whole flow ran once, at the default of 8 threads, in 23 minutes from
synthesis to the hand-off views, with no setting changed. Synthesis of the
revised RTL gave 59,876 cells against 59,561 for release 1.1, with an
estimated 20 ps to spare against 7 ps. The only RTL change is a five-bit
reset value and an ID constant, so the rest comes from the synthesis tool's
own restructuring.

Figures against release 1.2
---------------------------

Slacks are sign-off's, with 5% OCV and the constraints' uncertainties.
Release 1.2's are those of its record run, and 1.3's those of its record
run on the same build as the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup at SS / TT / FF, func and bist
     - +45.4 / +122.4 / +143.2 ps
     - +75.5 / +135.1 / +151.8 ps
   * - Setup at SS / TT / FF, shift and capture
     - +3.451 / +3.593 / +3.664 ns
     - +3.380 / +3.544 / +3.637 ns
   * - Hold at SS / TT / FF, func
     - +18.5 / +10.7 / +2.2 ps
     - +20.8 / +10.8 / +5.8 ps
   * - Hold at SS / TT / FF, bist
     - +18.5 / +10.7 / +6.0 ps
     - +20.8 / +10.8 / +5.8 ps
   * - Hold at SS / TT / FF, shift and capture
     - +10.7 / +10.7 / +2.2 ps
     - +7.2 / +6.3 / +5.8 ps
   * - Phase error accepted at FF, cfg_clk late / early (func and bist)
     - 13.0 / 49.7 ps
     - 38.2 / 51.9 ps
   * - Phase error accepted at TT, late / early
     - 23.4 / 70.4 ps
     - 50.1 / 78.1 ps
   * - Phase error accepted at SS, late / early
     - 43.8 / 104.9 ps
     - 73.0 / 119.8 ps
   * - Cells: logic, hold, spare, tap, decap, filler, macro
     - 64,956, 4,375, 1,647, 4,222, 62,062, 47,251, 12
     - 65,413, 4,668, 1,684, 4,222, 61,740, 47,364, 12
   * - Hold cells: scan hops, port paths, macro inputs, core_clk and cfg_clk, register to register
     - 1,143, 1,328, 779, 129, 996
     - 1,115, 1,276, 866, 166, 1,245
   * - SLVT share of logic cells
     - 1.9% (1,380 of 70,978)
     - 0.6% (449 of 71,765)
   * - Spare clusters, cells, in use
     - 89, 1,647, 18 in use
     - 91, 1,684, none in use
   * - Farthest logic cell from a cluster with free cells
     - 16.1 um
     - 16.6 um
   * - Decap cells, area
     - 62,062, 11,949 um2
     - 61,740, 11,843 um2
   * - Utilization of the L's core at the start of placement
     - 46.9%
     - 46.9%
   * - Static drop at the workload's power (sign-off ir), VDD / VSS
     - 1.22% / 1.54%
     - 1.22% / 1.54%
   * - Static drop at 1.25 x that power (``make ir-report``), VDD / VSS
     - 1.93% / 2.14%
     - 1.93% / 2.14%
   * - Clock slew, worst tree pin at SS (own check)
     - 54.9 ps
     - 48.6 ps
   * - Router violations, DRC violations, LVS opens and shorts
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0
   * - Workload power (TT), sign-off
     - 65.57 mW
     - 65.77 mW
   * - Wire length, sign-off
     - 587,769 um
     - 584,394 um
   * - Coverage, lines / branches
     - 96.6% / 96.0%
     - 96.8% / 96.4%
   * - Mutants caught, all / control
     - 100% / 80%
     - 100% / 80%
   * - Updates per cycle, workload run
     - 2.714 over 566 cycles
     - 2.714 over 566 cycles
   * - Test port cases missed, test=tport_reset / test=tport_review
     - 0 of 17 / 3 of 64 (listed)
     - 0 of 17 / 0 of 91
   * - CI, ``.ci/run`` on a clean clone
     - 1,880 s (a4fab55, beside the release run)
     - 2,934 s (4aeab2f, beside two sign-off runs and two test runs)

What moved, and why
-------------------

Every figure that moved by more than 5 ps or 5% was read against release
1.2's database (whose base layers are release 1.1's) in the reports of both
builds.

**Setup in func and bist, +30.1 ps at SS.** Release 1.2's worst path ran
through bank 3's adder (``a1_select[4]`` to ``stage_magnitude[25]``) and
owed its last 11.9 ps to the Vt choices of the later repairs (run record
*Release 1.1 review*). In 1.3 the worst path is the map's
``first_base[0]`` to ``grp_line[175]`` at +75.5 ps, and no bank adder path
is among the worst three. Synthesis of the revised RTL estimated 20 ps to
spare where it had estimated 7, and every later stage started from there.
The gains at TT and FF (+12.7 and +8.6 ps) are the same paths.

**Setup in shift and capture, -71 ps at SS.** The worst path is now
``core_rst_n`` to ``mem_upd_valid`` at +3.380 ns (in 1.2 the same path had
+3.462 ns). In 1.3 hold repair put four BUFx2 on the ``core_rst_n`` input,
87 ps at SS, for its hold paths to registers in the test modes, where the
reset acts directly. The path has 3.4 ns to spare.

**Hold.** At FF the worst end gained 3.6 ps (+5.8 ps), and in shift and
capture hold at SS and TT lost 3.5 and 4.4 ps: all within 5 ps, and all
set by where hold repair stopped with its margins of 3 and 5 ps.

**Phase error accepted.** Late ``cfg_clk`` at FF went from 13.0 to 38.2 ps,
and every other figure rose by 2 to 29 ps. The worst late path is now
``u_csr.acknowledge`` to ``u_csr.write_response[1]``, and repair padded
every crossing path to at least the 15 ps that the constraints ask. Most of
the gain comes from the tree stage's balance. At FF the mean ``cfg_clk``
arrival at the registers is now 9.5 ps before ``core_clk``'s, where in 1.1
it was 12.6 ps after it (own clock tree check, func), so the trees moved
22.1 ps toward the late side's favour. The balance step stops within half a
buffer of its target either way, and the constraints now hold 15 ps
whichever way it lands.

**Hold cells, +293 (+6.7%).** The classes moved as follows. Crossing paths
between ``core_clk`` and ``cfg_clk`` took 166 cells against 129 (+37,
+29%), from the phase error in the constraints. Macro inputs took 866
against 779 (+87, +11%). Register-to-register paths took 1,245 against
996 (+249, +25%), and of these 210 are in the combine unit, at
``sum_level[*].index_2`` and ``value_2`` (118 and 102 cells, against 1 and
15). Those registers load from ``index_1`` and ``value_1`` through one
inverter, and the tree clocks them from the next clock gate one level
deeper. At FF, ``index_2[5]`` sees its clock 15.8 ps after ``index_1[5]``
once pessimism is removed, against 14.1 ps in 1.1, and its data path
without the hold cell takes 35.7 ps against 38.8 ps. A bus of about 230
such paths sits within a few ps of the repair's margin, so a few ps of tree
and placement difference pads the whole bus. Scan hops (-28) and port
paths (-52) moved by less than 5%.

**SLVT, 449 logic cells against 1,380.** The SLVT count after global
placement was 1,924 in 1.3 and 1,628 in 1.1. The detailed placement
stage's setup repair then left 725 (1.1: 1,537) and the tree stage 399
(1.1: 1,409). Both builds end detailed placement within 0.5 ps of the same
worst slack (+66.4 and +65.9 ps), so the repair put more SLVT cells back to
LVT where 1.3's paths had slack. Which paths those were was not traced.

**Spare clusters, 91 against 89.** The spare plan is unchanged: every
lattice site of 14.5 um whose region holds placed logic or rows gets a
cluster, placed at the middle of that logic. With the new placement 91
sites qualify, five clusters stand 6.8 to 10.5 um from the nearest cluster
of 1.1, and the farthest logic cell is 16.6 um from a cluster, within the 20 um
reach. The two clusters more hold 37 more cells, still 1.6% of the logic
and hold cell area.

**Clock slew at SS, 48.6 ps against 54.9 ps.** Release 1.1's worst pins
were the input of a macro clock buffer (``clock_macro_1``) and the memory
port's gate clock pins, at 53.5 to 54.9 ps. In 1.3 the tree builder
grouped those sinks differently, and the worst pins are leaf buffers under
one gate at 48.6 ps. The tree settings are unchanged.

Synthesis cells (+315), logic cells (+457), decaps (-322) and fillers (+113)
moved by less than 1%.

**Clock skew at the port registers, 17.4 ps at SS against 10.0 ps.** The
latest port register of ``core_clk`` is now the reset synchronizer's
``u_core_reset_sync.stable_n``, 17.4 ps after the mean of the 1,531 port
registers. The limit is 62.5 ps, and the cause was not traced further.

Test
----

Sign-off's bench list runs test=tport_reset after test=reset_domains, with
late takes of ``tp_rst_n`` drawn from seed 1, and test=tport_review after
test=reset_all. Sign-off's bench passed 17 of 17 items, the workload kept
2.714 updates per cycle over 566 cycles, and both test port tests missed no
case (17 of 17 and 91 of 91). ``make bench-tport-reset`` and ``make
bench-tport-review`` run both tests in the four-state simulator on time and
with late takes from seeds 1 to 3, and CI runs them. Coverage rose to 96.8%
of lines and 96.4% of branches (96.6% and 96.0% in 1.2), and the mutants
stayed at 100% and 80% (sign-off's coverage and mutants in CI's run on a
clean clone of 4aeab2f).

A second reading of the test port and the ID against the interface
document added design review rows G33 to G40 and test=tport_review2, whose
12 failing cases stay listed misses (``make bench-tport-review2``, run in
CI). None of them is in sign-off's bench list, and each waits for a
revision of the interface document, G38 for one of the RTL.

Equivalence of the final netlist with the new RTL is sign-off's rtl and
equiv checks, which passed in the record run.

After the release run
---------------------

Commit 4b0eb45, merged after the release run, puts the bench's check that
``tp_so`` is 0 in reset back into one process. With two processes the
four-state simulator drew other random values, and its workload run read
2.630 updates per cycle over 584 cycles. It reads 2.783 over 552 again.
Sign-off's bench is not affected (2.714 over 566 either way), and on that
commit sign-off's bench, coverage and mutants passed with the figures
above. The other commits after b8c8af5 change documents, the records and
the review's test=tport_review2.

What failed or went unchecked
-----------------------------

- G38 (BIST_DONE seen at the port before BIST_FAIL is final, at the start
  of a run from CTRL) and G39 (``tp_so`` outside a frame, and command bit
  15 after the first frame from the second edge after a test port reset)
  were found by reading and have no test. G33 to G37 are listed misses of
  test=tport_review2. All wait for a revision of the interface document,
  G38 for one of the RTL.
- The G29 model holds the pin's change back by one edge. A start from the
  edge-14 timing also needs the core's two synchronizers to resolve on
  different edges, which no zero-delay run produces, so BIST did not start
  in any run and that outcome rests on reasoning.
- The SLVT drop and the clock skew at ``u_core_reset_sync`` were not traced
  to single paths.
- CI's time on an idle machine was not measured. On a clean clone of
  4aeab2f beside two sign-off runs and two other test runs, ``.ci/run``
  passed in 2,934 s, with sign-off's bench, coverage and mutants the
  longest line (2,934 s) and the proofs next (1,719 s). On a clean clone of
  c335321 at the lowest priority beside the release run, the four-state,
  layout, benches and proofs lines passed in 34, 1,247, 1,409 and 1,837 s,
  and the sign-off line was stopped after 40 minutes to give the release
  run the machine. The bench list now chains test=tport_reset and
  test=tport_review behind two reset runs, which lengthens the sign-off
  line. Release 1.1's five lines took 21 minutes on an idle machine.
