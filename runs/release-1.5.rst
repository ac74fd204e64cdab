Release 1.5: base-layer revision 2
==================================

Release 1.5 is a new set of base layers, made for four faults that a reading
of release 1.4 found at the register port, in the crossing constraints and
in the flow (design review G56 to G59). Two of them need new registers, so
no metal-only change on release 1.3's base layers could carry them. The
RTL also takes in metal-only change 2's BIST status order, so the change's
patches, patched copy and sign-off configuration left the build. The
outline, pins, macro places, power grid, spare cell plan, decap fill and
every flow setting are those of release 1.3.

What changed and why
--------------------

**Register writes held by the reload (G56).** After a register reset the
register block reloads all 16 descriptors into the core, and each load
waits for a packet boundary. ``write_execute`` in ``sae_csr`` required the
reload to have ended for every write, and a CTRL action used the same
request and acknowledge as the loads. With a packet left open, a write to
BASE_LO(3) was answered only 111 cycles after the source ended the packet.
A CTRL action now has its own handshake, which the core side serves in any
state of its load sequencer, and during the reload only a CFG write waits.
On the mended RTL the writes are answered in 7 to 10 ``core_clk`` cycles,
and a CFG write still waits for the packet's end (answered 120 cycles after
the last beat).

**STATUS written in core reset (G57).** The write decode counted every
system word but ID as a core register, so a STATUS write answered SLVERR in
core reset and in the tag walk. STATUS is now left out, as in the read
decode.

**BIST status order at the test port (G58).** The core changes BIST_DONE
and the fail bits one ``core_clk`` cycle apart, but the constraints bounded
each of the 15 paths into the port's status synchronizer alone, to 1,250 ps
without clock latency. They are now held between a set_min_delay of -100 ps
and a set_max_delay of 400 ps with clock latency included, so no two paths
differ by 500 ps or more, half of the 1,000 ps that the order allows
(specification, *Crossings*). ``make check-status-order`` reads the paths
on the layout. On release 1.4's layout it fails with 1.4's constraints,
since no bound includes the latency, although the largest difference there
is 196.7 ps at SS (107.1 ps at FF), well inside the window. So the order
held on 1.4 parts by measure, not by constraint.

**Early drop estimate (G59).** ``flow/ir.tcl`` read
``6_detail_place.odb``, which detailed placement stopped writing when scan
stitching became a stage of its own. It now reads ``7_detail_place.odb``.
``make ir`` on the release build reads 0.86% on VDD and 1.08% on VSS at
35.8 mW.

**BIST_FAIL in the drain.** The base RTL clears the fail bits in the BIST
drain, as change 2 did with spares, without the change's dead start term.

The ID reads 0x5AE00120 (BASE_REVISION 2, METAL_REVISION 0).

Tests
-----

test=reload_writes (9 cases) and test=status_writes (2 cases) run chained
in sign-off's bench list behind test=registers and test=reset_sweep, and
``make bench-window8`` runs them again with ``SORT_WINDOW`` 8. On release
1.4's RTL seven cases of the first and both of the second fail, in Verilator
and in the four-state simulator::

   ERROR at 476000: DESC_BASE_LO(3) write after a register reset with a packet open: write of 00001234 to 130 not answered within 16 cfg_clk cycles
   ERROR at 273000: STATUS, BIST_FAIL, CNT_PAIRS and CTRL writes with core_rst_n low: write of 00000000 to 008 answered 10, expected 00

On release 1.5 every case passes. A copy of the mended RTL that answers a
CFG write at once during the reload fails the case in which the CFG write
must wait. The register unit bench checks that BASE_LO, ID and FLUSH writes
are answered within 8 ``cfg_clk`` cycles while the reload waits, and that a
CFG write does not. test=tport_review3 now takes every base revision from 2
as ordering BIST_FAIL after BIST_DONE, as the interface document gives from
release 1.4, and the G38 tests' misses lists are empty on the base RTL.

The bench's reference model takes the core's descriptor copies when the
core enters reset, so a word written during the reload itself is checked
only on a disabled descriptor (*Known limitations*).

The build
---------

The whole flow ran at the default of 8 threads, with no setting changed.
Synthesis gave 59,990 cells, and its layout estimate met the clock with no
time to spare on the map's ``first_base[0]`` to ``grp_line[175]`` path
(1.3: 59,876 cells and 20 ps to spare). Synthesis of release 1.3's RTL with
the new bound on the status paths alone gives 60,016 cells and 2 ps, and
remaps the synchronizers' input logic, so the loss of estimated margin
comes with the constraint and not with the register block. Global routing
ended with 1 track of overflow, which detailed routing cleared (0
violations). The flow's own last slack was +17.3 ps setup at SS and +5.1 ps
hold at FF (1.3: +36.9 and +5.5). A layout built at 4 threads before the
bound was added read +64.4 ps setup and +2.9 ps hold in sign-off's slack
check, and was not kept.

A clean clone of b007b59 built the same final DEF as the record build,
byte for byte (sha256 9b1279f3...).

Sign-off
--------

The record came first (``--record`` and ``--release`` run only in runs of
their own). On the record build, ``signoff run signoff/sae.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` passed all nine checks, and commit 0fe4839 holds its rows in
``runs/signoff.csv``. The release run, ``make signoff
SIGNOFF_RECORD=--release SIGNOFF_JOBS=12`` on a clean checkout of 0fe4839,
used the build that the same clone had made at b007b59, whose commits to
0fe4839 change only records and documents. It ended with ``SIGNOFF PASS
sae`` after 6,370 s of sign-off, with the record compared 21 of 21::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 101 s
   PASS  size         2 of 2 items passed, 113 s
   PASS  structure    7 of 7 items passed, 128 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  crossings    10 of 10 items passed, 535 s
   PASS  macros       11 of 11 items passed, 877 s
   PASS  equiv        6 of 6 items passed, 972 s
   PASS  lvs          7 of 7 items passed, 988 s
   PASS  rtl          6 of 6 items passed, 1973 s
   PASS  parasitics   3 of 3 items passed, 2655 s
   PASS  electrical   25 of 25 items passed, 2655 s
   PASS  corners      17 of 17 items passed, 2664 s
   PASS  slack        72 of 72 items passed, 2667 s
   PASS  bench        17 of 17 items passed, 3433 s
   PASS  coverage     3 of 3 items passed, 3553 s
   PASS  power        5 of 5 items passed, 3641 s
   PASS  ir           2 of 2 items passed, 4462 s
   PASS  routing      6 of 6 items passed, 4558 s
   PASS  drc          3 of 3 items passed, 4646 s
   PASS  gatesim      24 of 24 items passed, 4648 s
   PASS  mutants      2 of 2 items passed, 4840 s
   PASS  exceptions   3 of 3 items passed, 6367 s
   PASS  constrained  33 of 33 items passed, 6368 s
   PASS  clocks       32 of 32 items passed, 6368 s
   PASS  sdc          40 of 40 items passed, 6370 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage read 96.9% of lines and 96.7% of branches, the mutants 100% (30 of
30) and 80% (16 of 20 control), and the worst port skew 12.3 ps at SS.

Early in the run a kill meant for the own checks of another checkout matched
this one's make recipe as well, since its command line holds the same text.
The recipe's shell and its own checks stopped, and make reported the
target as terminated, while the sign-off run went on to its end. ``make -k
TOOL_THREADS=3 own-checks`` then ran again on the same checkout and build,
and every check passed with its bad inputs rejected: scan shift and
capture, outputs after reset, BIST on the final netlist, SLVT 1.2%,
utilization, clock slew 56.0 ps, phase error 29.9 / 43.8 ps at FF and the
status paths 153.1 ps at SS. ``make ir-report`` read 1.94% on VDD and 2.14%
on VSS at 82.1 mW, 1.25 times the workload's power.

Figures against release 1.3
---------------------------

Slacks are sign-off's, with 5% OCV and the constraints' uncertainties,
from the record run on the release build (``--only bench, size, placement,
routing, power, slack, constrained, exceptions, goals --record``, all nine
passed). Release 1.3's are those of its record run. The own checks' figures
come from ``make own-checks`` on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.5
   * - Setup at SS / TT / FF, func and bist
     - +75.5 / +135.1 / +151.8 ps
     - +35.3 / +181.2 / +209.7 ps
   * - Setup at SS, shift and capture
     - +3.380 ns
     - +4.607 ns
   * - Hold at SS / TT / FF, every mode
     - +20.8 / +10.8 / +5.8 ps
     - +13.6 / +7.8 / +3.9 ps
   * - Phase error accepted at FF, cfg_clk late / early
     - 38.2 / 51.9 ps
     - 29.9 / 43.8 ps
   * - Phase error accepted at SS, late / early
     - 73.0 / 119.8 ps
     - 67.0 / 102.9 ps
   * - Largest difference between two BIST status paths, SS / TT / FF
     - 196.7 / 140.2 / 107.1 ps (release 1.4's layout)
     - 153.1 / 109.1 / 89.8 ps
   * - Synthesis cells
     - 59,864
     - 59,978
   * - Cells: logic, hold, spare, tap, decap, filler, macro
     - 65,413, 4,668, 1,684, 4,222, 61,740, 47,364, 12
     - 65,849, 4,310, 1,628, 4,222, 61,476, 46,897, 12
   * - Hold cells: scan hops, port paths, macro inputs, core_clk and cfg_clk, register to register
     - 1,115, 1,276, 866, 166, 1,245
     - 1,201, 1,408, 503, 110, 1,088
   * - SLVT share of logic cells
     - 0.6% (449 of 71,765)
     - 1.2% (861 of 71,787)
   * - Global placement HPWL
     - 363,228 um
     - 386,640 um
   * - Wire length, sign-off
     - 584,394 um
     - 619,310 um
   * - Workload power (TT), sign-off
     - 65.77 mW
     - 65.69 mW
   * - Clock slew, worst tree pin at SS (own check)
     - 48.6 ps
     - 56.0 ps (``clock_macro_7/A``)
   * - Updates per cycle, workload run
     - 2.714 over 566 cycles
     - 2.714 over 566 cycles
   * - Router violations
     - 0
     - 0

What moved, and why
-------------------

**Wire length +6.0% and setup at SS -40.2 ps.** The worst setup path at SS
is the same in both releases, the map's ``first_base[0]`` to
``grp_line[175]``. Global placement ended with a half-perimeter wire length
6.4% above release 1.3's, and routing followed it (M2 to M7 each 3 to 14%
longer). The netlist that went into placement differs from 1.3's by the
register block's handshake and by the synthesis of the new bound (114 more
cells in sign-off's count, and a map path that synthesis already estimated
at 0 ps to spare), and the placer converged to another solution from
there. The cause in
the placer was not traced, and no setting was changed to win the wire back:
the slack is positive at every corner and mode, and the record holds it.

**Setup at TT and FF.** The worst paths there are now the status paths
into the test port, bounded by the new set_max_delay of 400 ps: +181.2 ps
at TT and +209.7 ps at FF, against a design path at SS.

**Hold, -1.9 ps at FF.** The worst hold end is a bank's update register
into a data macro's read address, at +3.9 ps against the repair margin of
5 ps in the ECO stage with extracted wires. Hold repair padded 10 status
paths for the new lower bound, and the classes otherwise moved with the
placement: macro inputs took 503 cells against 866, port paths 1,408
against 1,276.

**Phase error accepted, late at FF 29.9 ps against 38.2 ps.** It stays
above the 15 ps that the constraints hold, and was not traced further.

**Clock slew at SS, 56.0 ps against 48.6 ps.** The worst pin is the input of
a macro clock buffer again, as in release 1.1, under the 60 ps limit.

**SLVT, 861 logic cells against 449.** Still 1.2% of the logic, far under
35%. The count follows the setup repair on the new placement and was not
traced.


CI
--

``.ci/run`` on a clean clone of b007b59, beside the record run and release
1.4's release run, passed all five lines in 2,337 s. The longest line was
the unit benches, the random-start bench and the clock gate mutants, at
4 threads on a loaded machine. Proofs: 18 of 18 as expected.
On a clean clone of 05f2c02, with the machine otherwise idle, it passed in
1,676 s (benches 1,676 s, proofs 1,317 s, layout 1,135 s, four-state 82 s,
sign-off's lock and design 13 s).

Left open
---------

- The test port's held status word that G54 asks for is not in these base
  layers, which were made for G56 to G59 alone. BUSY against BIST_BUSY
  keeps the bound of 1,250 ps without latency.
- ``make check-status-order`` pairs one bit's late arrival with another's
  early one, which takes about 140 ps of on-chip variation into the spread
  at SS, and the 250 ps late-take window rests on design review G54 and the
  bench's models, not on a characterization of the flop.
- No bad input shows the status check failing on an unparsed line.
