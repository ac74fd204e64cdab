First whole sign-off run
========================

The routed block of commit 7cef404 (run 4 of the first route) went through the
whole sign-off command, all four modes at the SS, TT and FF corners, with
``signoff run signoff/sae.toml -j 4``. The run took over an hour with four
jobs beside other work. Its lines as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  crossings    10 of 10 items passed, 188 s
   PASS  placement    4 of 4 items passed, 198 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  bench        16 of 16 items passed, 732 s
   PASS  rtl          6 of 6 items passed, 1784 s
   PASS  macros       11 of 11 items passed, 2060 s
   PASS  power        5 of 5 items passed, 2098 s
   PASS  equiv        6 of 6 items passed, 2254 s
   PASS  parasitics   3 of 3 items passed, 2361 s
   PASS  electrical   25 of 25 items passed, 2362 s
   PASS  corners      17 of 17 items passed, 2375 s
   PASS  slack        72 of 72 items passed, 2376 s
   PASS  coverage     3 of 3 items passed, 2459 s
   FAIL  ir           0 of 2 items passed, 2972 s
           fail drop/VDD: 3.4331 % (at most 2.4), 24 mV at u_tag_b2.u_macro (156.076, 40.8)
           fail drop/VSS: 4.1057 % (at most 2.4), 28.7 mV at u_data_b3_m1.u_macro (227.794, 29.52)
   PASS  routing      6 of 6 items passed, 4052 s

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold FF
     - Hold SS
   * - func, bist
     - +0.086
     - +0.008
     - +0.026
   * - shift, capture
     - +3.332
     - +0.008
     - +0.019

Timing is met in every mode at every corner on extracted parasitics. The
miss is the static drop. The workload's power came to 88.6 mW, three times the
28.5 mW of the early estimate, which took a uniform activity and left out the
clock tree. At that power the drop is 3.43% on VDD and 4.11% on VSS, so at
1.25 times the power (the specification's case) it is 4.3% and 5.1% against
3%. Both worst points lie at macros of the south strip (the tag macro of bank 2
and data macro 1 of bank 3), where every one of the twelve macros draws its
1.5 mW or 0.4 mW and the nearest bumps of the net are 45 um away. The fix is
in the grid: more M8 straps over the south strip and M7 and M6 straps dropped
onto the macros' supply pins, judged by a run of the ir check alone on the
routed database before the next whole run. It stays listed in signoff/pending.

The checks that were still running when this record was written (drc, gatesim,
mutants, clocks, sdc, exceptions, constrained, goals, faults and
record) are not reported here, and nothing is claimed for them.
