Decap fill
==========

The finishing stage placed only fillers, so the free sites, 13,100 um2 of
the L's core on the release layout, held no decoupling. The kit's decap
cells were not used. We derived what the block needs (specification,
section *Decoupling capacitance*), had the finishing stage place LVT decap
cells in the free sites ahead of the fillers, and ran the sign-off items
that decaps can touch.

The build is ``make TOOL_THREADS=4 handoff`` on commit 5d01606 in a build
folder that held a copy of the release build. The settings changed, so every
stage ran again (6 min 31 s). Its database before the finishing stage is the
release's byte for byte (``11_eco.def``), and its final netlist is the
release's as well, so the decaps are the only change.

Cause and fix
-------------

The kit's Liberty has no decap, filler or tap cell in any NLDM file, so
nothing in the flow or in sign-off gave a decap a capacitance. ``make
decap-cells`` measures the cells in ngspice on the kit's transistor
netlists and models. A DECAPx10 holds 4.02 fF (12.5 fF/um2) at TT and
0.7 V, and leaks 31.9 pA in LVT and 43.1 pA in SLVT, so the stage uses LVT.

By the bound in the specification, the workload's logic and clock draw
13.7 pC a cycle at 0.7 V, and a 5% droop asks for 392 pF. Every region
asks for more per area than a full fill holds, the banks most of all, so
every region's weight is 1.0 and every free site that a decap fits takes
one. The stage cuts the core into 5.4 um bins, gives each bin the region
that holds most of its cell area, and fills each row's gaps with the
largest decaps that fit. The fillers close the single sites that are left.

The decaps go in after routing. The router has no M1 signal wire, and
their M1 obstructions lie inside free sites. The router's check
(``drt::check_drc``) on the final database reads the same with and without
them::

   before: [INFO DRT-9903] check_drc: 0 violations.
   after:  decaps: 61749 placed
           [INFO DPL-0001] Placed 46482 filler instances.
           [INFO DRT-9903] check_drc: 0 violations.

To see that the check does look at decaps, one decap was moved onto a
NAND2x1 in a copy of the database. The check then found 8 violations (6
shorts and 2 spacing faults on M1).

Results
-------

.. list-table:: Decaps by region (``make decap-regions``)
   :header-rows: 1

   * - Region
     - Free sites before (um2)
     - Decaps
     - Decap area (um2)
     - C at TT (pF)
     - C at SS (pF)
   * - Sort network
     - 584
     - 2,644
     - 547
     - 6.5
     - 5.3
   * - Banks
     - 1,860
     - 10,171
     - 1,632
     - 18.4
     - 15.1
   * - Rest
     - 10,655
     - 48,934
     - 9,920
     - 117.0
     - 96.3
   * - Total
     - 13,099
     - 61,749
     - 12,099
     - 141.9
     - 116.7

By cell, the fill holds 23,054 DECAPx10, 8,424 DECAPx6, 9,988 DECAPx4,
11,820 DECAPx2 and 8,463 DECAPx1. Their leakage is 1.1 nA at TT.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release layout
     - With decaps
   * - Fillers
     - 460,309
     - 46,482
   * - Decaps
     - 0
     - 61,749
   * - Decap capacitance at TT
     - 0
     - 141.9 pF
   * - With the idle logic's own (estimate)
     - 50 to 80 pF
     - 190 to 220 pF
   * - Needed for a 5% droop at TT
     - 392 pF
     - 392 pF
   * - Finishing stage, wall time (three runs each)
     - 6.4 to 11.0 s
     - 5.7 to 10.9 s
   * - Router's check on the final database
     - 0 violations
     - 0 violations
   * - Final netlist
     - release netlist
     - the same, byte for byte

The finishing stage was timed with the same laypnr command on the same
database, on a machine that was running other jobs, so its time varies
more between runs than between the two scripts.

Sign-off
--------

Sign-off was not run on this build. The whole sign-off of release 1.1, on a
build with the decaps and the spare cells, passed placement, grid,
routing, power, ir, drc and lvs with the rest (run record of release 1.1).
The power check gives the decaps no power, since they have no Liberty
entry. The drop check reads the same instance powers, so it cannot show any
effect of the decaps, which would only be seen in a dynamic analysis.

What was not checked
--------------------

- Dynamic drop was not analysed, and there is no package model, so the
  droop that the decaps and the idle logic leave is a bound from the charge
  of one cycle, not a simulation. By that bound they hold about half of
  what a 5% droop asks for.
- The idle logic's own capacitance rests on two simple cells. Flip-flops,
  60% of the cell area, were not simulated.
- Sign-off's LVS traces metal to the cells' pins and extracts no devices,
  so the decaps' transistors are not compared with any netlist.
- The timing, electrical, equivalence and netlist checks were not run on
  this build (they passed on the release 1.1 build). The final netlist is the release's byte for byte, and the parasitics of the
  signal nets are unchanged apart from M1 coupling to the decaps' internal
  shapes, which the extraction does not model for cell obstructions.
- The macros' own decoupling is unknown, because their abstracts carry
  none, and their power rests on placeholder tables.
