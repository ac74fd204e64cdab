Third route: delay cells for hold, cfg_clk balance target
=========================================================

The second sign-off run (commit d24bffb) passed, and left two findings in its
record. The final netlist held 8,410 hold buffers, 9% of the logic cells, and
cfg_clk reached its registers 29 ps after core_clk at SS, against the 12.7 ps
that the tree stage had estimated. Both come from the clock tree stage, so
this run changed only that stage's repair and balance, on the RTL of commit
5fd6760 and the outline of 234 x 175.5 um. It is ``make signoff
SIGNOFF_RECORD=--record`` on a clean checkout of commit 4eef4f6.

Hold cells
----------

Hold was repaired with BUFx2 and BUFx4 only, since the kit's HB delay cells
are barred with the other xp cells. At FF an HB4xp67 gives 28.6 ps for 0.102
um2 and a BUFx2 11.0 ps for 0.073 um2, and an HB1xp67 gives 9.8 ps for
0.058 um2. Run again on the tree stage of d24bffb with the HB cells allowed
for hold repair alone, the repair needed 4,404 cells (+1.8% area) in place
of 6,892 (+3.3%). The flow now frees them for each hold repair and bars them
again after it.

cfg_clk balance
---------------

The balance loop stopped at the first gap under half a buffer. It read
12.8 ps before the sixth buffer and -12.7 ps after it, and the route then
added 16.5 ps at SS on the balance buffers' side. The loop now aims at
cfg_clk 10 ps ahead at the placement estimate, and takes back a buffer that
moves it further from that target. It stopped at five buffers, 12.8 ps
ahead. A first build with the target at zero (commit 2ecd764) kept six
buffers, since 12.8 and -12.7 ps are about equally far from zero, and its
sign-off run was stopped after the flow.

Results
-------

::

   SIGNOFF PASS sae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack     setup/func/SS: 0.064405 ns (at least 0), mem_fill_last to u_back.u_memport.fill_data[455]$_DFFE_PP_/D
   slack     hold/func/FF: 0.007481 ns (at least 0), u_back.banks[1].u_bank.w_key[3]$_DFF_P_/QN to u_data_b1_m0.u_macro/waddr_in[1]
   ir        drop/VDD: 1.2999 % (at most 2.4), 9.1 mV at u_tag_b2.u_macro (156.076, 40.8)
   ir        drop/VSS: 1.6689 % (at most 2.4), 11.7 mV at u_tag_b3.u_macro (214.612, 40.8)
   power     total: 88.49 mW on the run test=workload, mode func, corner TT
   mutants   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Every other check passed as in the second sign-off run, and every own check
passed (scan shift through all sixteen chains, outputs known after reset,
BIST on all twelve macros, SLVT 545 of 94,064 logic cells, utilization at the
start of placement 53.7% of the core of the L, clock slew at most 47.5 ps at
TT). The figures are recorded in ``runs/signoff.csv``.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Second sign-off (d24bffb)
     - This run (4eef4f6)
   * - Hold cells in the final netlist
     - 8,410 (6,171 BUFx2, 2,237 BUFx4, 2 BUFx3)
     - 6,411 (4,498 HB1xp67, 551 HB2xp67, 679 HB3xp67, 598 HB4xp67, 60
       BUFx2, 24 BUFx4, 1 BUFx3)
   * - Logic cells
     - 96,078
     - 94,064
   * - Cell area, sign-off
     - 14,928 um2
     - 14,677 um2
   * - core_clk less cfg_clk mean arrival at the registers, SS, TT, FF
     - -29.2, -17.7, -9.5 ps
     - -4.5, +0.5, +4.7 ps
   * - Setup, SS, func
     - +65.9 ps
     - +64.4 ps
   * - Hold, FF
     - +8.2 ps
     - +7.5 ps
   * - Workload power
     - 88.62 mW
     - 88.49 mW
   * - Drop, VDD and VSS
     - 1.30%, 1.67%
     - 1.30%, 1.67%
   * - Drop at 1.25 times power, hand-off report
     - 2.02%, 2.29%
     - 2.02%, 2.29%
   * - Router violations after the ECO stage
     - 0
     - 0

The worst hold path in func mode is now into a data macro's write address,
where the macro's typical-only view sets the hold requirement.

Mutants: the ``spill`` mutant of ``sae_window.v``, which the d24bffb run
proved equivalent, survived in this run with no proof, on the same RTL and
bench. The proof is therefore not counted on, and control mutants stand at
85% (17 of 20).

Not checked: the sorting of hold paths by start and end in the second
sign-off record was not repeated on this build, so how the 6,411 cells
divide between port and scan paths is not known here.
