Second whole sign-off run
=========================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of commit
d24bffb with an empty build folder. It rebuilt the block from the RTL to GDS
(about 12 minutes with eight layout threads), ran the whole sign-off command
with four jobs (70 minutes), then the IR report at 1.25 times power and the
own checks. The verdict is ``SIGNOFF PASS``, and every own check passed. The
routed database is the one of the second route: the layout pictures of this
build are byte for byte those of commit 92bba98, since no flow input changed
in between.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  bench        17 of 17 items passed, 843 s
   PASS  crossings    10 of 10 items passed, 910 s
   PASS  coverage     3 of 3 items passed, 1016 s
   PASS  power        5 of 5 items passed, 1038 s
   PASS  macros       11 of 11 items passed, 1102 s
   PASS  rtl          6 of 6 items passed, 1383 s
   PASS  parasitics   3 of 3 items passed, 1475 s
   PASS  electrical   25 of 25 items passed, 1476 s
   PASS  slack        72 of 72 items passed, 1480 s
   PASS  corners      17 of 17 items passed, 1480 s
   PASS  equiv        6 of 6 items passed, 1619 s
   PASS  ir           2 of 2 items passed, 1680 s
   PASS  routing      6 of 6 items passed, 2113 s
   PASS  gatesim      24 of 24 items passed, 2440 s
   PASS  drc          3 of 3 items passed, 2935 s
   PASS  mutants      2 of 2 items passed, 3261 s
   PASS  exceptions   3 of 3 items passed, 4181 s
   PASS  constrained  33 of 33 items passed, 4183 s
   PASS  clocks       32 of 32 items passed, 4183 s
   PASS  sdc          40 of 40 items passed, 4185 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it wrote are in ``runs/signoff.csv``, against which the next
run's record check compares.

.. list-table:: Worst slack by mode (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Hold FF
     - Hold TT
     - Hold SS
   * - func, bist
     - +0.066
     - +0.223
     - +0.008
     - +0.015
     - +0.026
   * - shift, capture
     - +4.643
     - +4.737
     - +0.008
     - +0.015
     - +0.026

The worst setup path is ``mem_fill_valid`` to the fill data register of the
memory port, a port path with 625 ps of input budget. The worst hold paths
are scan paths from one flip-flop's QN to the next one's SI.

Other items from the report:

::

   ir        drop/VDD: 1.3004 % (at most 2.4), 9.1 mV at u_tag_b2.u_macro (156.076, 40.8)
   ir        drop/VSS: 1.669 % (at most 2.4), 11.7 mV at u_tag_b3.u_macro (214.612, 40.8)
   power     total: 88.62 mW on the run test=workload, mode func, corner TT
   coverage  lines: 96.897 % (at least 90), 843 of 870 covered
   coverage  branches: 96.578 % (at least 90), 508 of 526 covered
   mutants   all: 100 % (at least 85), 30 of 30 caught
   mutants   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   clocks    port_skew/func/SS/core_clk: 0.0054757 ns (at most 0.0625); 0 of 1535 port registers over
   clocks    slew/func/TT: 28.967 ps (at most 60); 0 of 20774 pins over
   drc       deck: ran 258 rules
   lvs       opens: 0 of 98058 nets open

What the command left out, in its own notes: the DRC deck ran on 87 of the
die's 432 windows, and 107,096 markers in 13 rules that stock blocks also
break were not judged. The SRAMs are black boxes taken as their LEF pins in
DRC and LVS, and ASAP7 has no LVS deck, so LVS traced the GDS's metal to the
cells' pins without extracting devices. The two control mutants that survive
are the tag chip enable of a bank held at 1 and ``op_rows`` taken as
``operating``, which the mutants record argues to be equivalent. The antenna
check is not applicable, since the kit has no antenna rules, so the flow's
own antenna check (0 violations) is the only one. No view is listed for the
rebuilt check and no fault for the faults check.

Own checks
----------

::

   PASS scan shift through all sixteen chains of build/flow/final/sae.v
   PASS 16 chains traced in build/flow/final/sae.v, 20772 flops and 2 lockup latches, lengths 1298 to 1299
   PASS control outputs of build/flow/final/sae.v known after reset
   PASS BIST on all twelve macros of build/flow/final/sae.v
   PASS SLVT share of logic cells (593 of 96078) 0.6%, bound <= 35.0%
   PASS utilization of the core of the L at the start of placement 53.7%, bound 53.0% +/- 3.0
   INFO utilization of the core of the L on the final layout 58.3%, no bound
   PASS clock slew at tree cell pins in mode func at corner typical, worst clkbuf_1_1__f__021486_/A 47.7 ps, bound <= 60.0 ps

The clock-tree check passed in all four modes at the typical corner, and
wrote insertion and skew at every corner. Each own check rejected each of its
bad inputs (15 cases).

.. list-table:: Clock insertion at the registers, func mode (ps)
   :header-rows: 1

   * - Corner
     - core_clk
     - cfg_clk
     - scan_clk (test port)
   * - SS
     - 333 to 347, mean 340
     - 354 to 372, mean 369
     - 312 to 330, mean 326
   * - TT
     - 248 to 259, mean 253
     - 261 to 273, mean 271
     - 229 to 242, mean 240
   * - FF
     - 199 to 210, mean 204
     - 207 to 216, mean 214
     - 182 to 192, mean 190

The balance buffers of the clock tree stage left cfg_clk 12.7 ps late at
the flow's estimate, and after routing it is 29 ps late at SS (18 at TT,
10 at FF), since the six balance buffers and their wires scale with the
corner more than the shared trunk does. Paths between the two clocks meet
setup and hold with this skew, so it was left. At SS the worst tree pin in
the test modes reaches 66 ps, against the 60 ps that is judged at TT only.

The IR report at 1.25 times power, ``make ir-report``, uses the platform's
resistances with M8 and M9 from the extraction rules, and reads higher than
sign-off scaled by 1.25 (1.63% and 2.09%):

::

   Power 110.8 mW over the instances of the sign-off power report; 0 cells without a figure
   VDD worst drop 14.2 mV, 2.02% of 0.7 V
   VSS worst drop 16.1 mV, 2.29% of 0.7 V

Both are under the specification's 3%.

Hold buffers
------------

The final netlist holds 8,410 hold buffers (6,171 BUFx2, 2,237 BUFx4 and
2 BUFx3), 9% of its 96,078 logic cells. The tree stage inserted 6,924 of
them (32 during setup repair and 6,892 in hold repair), and the global-route
stage 1,486. To see where they go, the
tree stage of this build was run again up to the hold repair and the test
modes' hold paths at FF were sorted by start and end:

.. list-table:: Hold paths under the 10 ps repair margin before repair, shift mode, FF
   :header-rows: 1

   * - Start, end
     - Under 0 ps
     - 0 to 10 ps
   * - Input port, D pin
     - 893 (worst -51.3 ps)
     - 5
   * - Input port, SI pin
     - 7
     - 2
   * - Flip-flop, SI pin
     - 75
     - 2,547
   * - Flip-flop, D pin
     - 79
     - 45
   * - Flip-flop, macro input
     - 25
     - 175

In the test modes every input port counts from the mean arrival of scan_clk,
and the register nearest that mean is one of the test port's, on scan_clk's
own tree. Its path shares only the root buffer with the core tree behind the
clock multiplexer, so the 5% OCV applies in full to about 200 ps on each side.
In the worst path the ingress register is clocked 58 ps after the reference
register, and a BUFx2 adds about 10 ps at FF, so each of these port paths
needs about five buffers. The scan paths between neighbouring flip-flops need
one each, mostly for the repair margin. In the functional mode the ports
count from a core_clk register, whose clock path shares the trunk with
theirs, so only the skew below the trunk is charged. We kept the constraint as
it is: in capture mode the ports are driven by other blocks' flip-flops on
scan_clk, so a zero minimum delay is what the chip will see.

Not checked: the hold sorting is from a rerun of the tree stage before its
hold repair, not from the final database.
