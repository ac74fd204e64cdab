Runs
====

Each row is one run of the flow that decided something. Timing is setup and
hold slack at the SS corner (hold at FF once the clock tree is built), with 5%
OCV, 35 ps of setup uncertainty on ``core_clk`` and the macros derated by 10%.
Before the clock tree, clocks are ideal and parasitics are estimated. Area is
the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `Trial synthesis <trial-synthesis.rst>`_, window 8
     - d3e9c40
     - synthesis
     - +15 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 18,616
   * - `Trial synthesis <trial-synthesis.rst>`_, window 4
     - d3e9c40
     - synthesis
     - +51 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 14,518
   * - `First placement <first-placement.rst>`_, window 8, 264 x 198 um
     - before 93fb0f1
     - detailed placement
     - -129.2
     - -1,253
     - +12.0
     - n/a
     - n/a
     - not kept
   * - `First placement <first-placement.rst>`_, window 4, 234 x 175.5 um
     - d3e9c40 RTL, flow of 3b3f488
     - detailed placement
     - +35.4
     - 0
     - +12.0
     - n/a
     - n/a
     - 16,696
   * - `First route <first-route.rst>`_, run 2
     - before 7cef404
     - detailed route
     - -61.3 (global route)
     - -61.3
     - +9.0
     - 0
     - 694
     - not kept
   * - `First route <first-route.rst>`_, run 3
     - before 7cef404
     - detailed route
     - +58.3 (global route)
     - 0
     - +10.0
     - 0
     - 99
     - not kept
   * - `First route <first-route.rst>`_, run 4
     - 7cef404
     - ECO, GDS
     - +65.7 (extracted)
     - 0
     - +8.3
     - 0
     - 0
     - see `first sign-off <first-signoff.rst>`_
   * - `Second route <second-route.rst>`_, M6 band over the strip
     - before 23aa9d4
     - ECO (route not closed)
     - n/a
     - n/a
     - n/a
     - 0
     - 160
     - not kept
   * - `Second route <second-route.rst>`_, macro straps, balanced cfg_clk
     - before 23aa9d4
     - GDS
     - +46.7 (extracted)
     - 0
     - +8.5
     - 0
     - 0
     - see the record
   * - `Second route <second-route.rst>`_, trunks at most 40 um, M8 and M9 1.8 um
     - 92bba98
     - GDS; its sign-off run was cut short when the machine stopped
     - +43.4 (extracted)
     - 0
     - +8.4
     - 0
     - 0
     - 17,571 at global route; see `second sign-off <second-signoff.rst>`_
   * - `Second sign-off <second-signoff.rst>`_, clean checkout, ``make signoff``
     - d24bffb
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +65.9 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 14,928 (sign-off cell area, macros out)
   * - `Third route <hold-cells.rst>`_, delay cells for hold, cfg_clk balance target
     - 4eef4f6
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +64.4 (sign-off, SS)
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0
     - 14,677 (sign-off cell area, macros out)
   * - `Repeat of the sign-off run <repeat-signoff.rst>`_, clean checkout
     - e2c7196
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +64.4 (sign-off, SS)
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0
     - 14,677 (same figures as 4eef4f6)
   * - `Clock slew at the slow corner <clock-slew.rst>`_, buffers after muxes and gates, BUFx24 at the macros
     - 2764ee3
     - GDS, sign-off slack and electrical
     - +52.8 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0
     - see the record
   * - `Hold repair at its causes <hold-repair.rst>`_, chains stitched on the built trees, 3 ps margin
     - 67e0feb
     - GDS, sign-off slack
     - +73.5 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
     - see the record
   * - `Placement held to the plan <placement-regions.rst>`_, sort network in its region
     - 2c4a816
     - GDS, sign-off power and IR
     - +39.8 (extracted)
     - 0
     - +9.1
     - 0
     - 0
     - see the record
   * - `Clock gating in the core domain <clock-gating.rst>`_, synthesis and CI flow
     - 33ad326
     - global placement (CI flow, equivalence proved)
     - +7 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 12,419 (synthesis)
   * - `First layouts with clock gates <gated-layout.rst>`_, run A
     - 01fa702
     - GDS (hold repair stopped at its buffer limit)
     - +31.7 (extracted)
     - 0
     - +5.5
     - 0
     - 0
     - not kept
   * - `First layouts with clock gates <gated-layout.rst>`_, run B
     - 92ebb05
     - GDS, sign-off slack and electrical (own clock-tree check failed)
     - +27.8 (extracted)
     - 0
     - +5.6
     - 0
     - 0
     - not kept
   * - `First layouts with clock gates <gated-layout.rst>`_, run C
     - af1f05d
     - GDS, sign-off slack, electrical and power (workload failed on the netlist, hold -0.4 ps)
     - +21.0 (extracted)
     - 0
     - +2.5
     - 0
     - 0
     - not kept
   * - `First layouts with clock gates <gated-layout.rst>`_, run D
     - 25f1f5a
     - GDS, netlist workload in the simulator
     - +23.1 (extracted)
     - 0
     - +9.2
     - 0
     - 0
     - rebuilt by the sign-off run of 234fd88
   * - `Release 1.0 <release-1.0.rst>`_, first attempt, clean checkout
     - 234fd88
     - GDS, sign-off stopped after crossings failed (synchronizer stage before a lockup latch)
     - +28.9 (sign-off, SS)
     - 0
     - +9.8 (sign-off, FF)
     - 0
     - n/a
     - not kept
   * - `Release 1.0 <release-1.0.rst>`_, clean checkout, ``make signoff``
     - b11532d
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +57.3 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0
     - 12,591 (sign-off cell area, macros out)
   * - `Release 1.0 <release-1.0.rst>`_, ``signoff run --release`` on the same build
     - b11532d
     - whole sign-off with the release bars and the record compared (SIGNOFF PASS)
     - +57.3 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0
     - 12,591 (sign-off cell area, macros out)
   * - `Decap fill <decap.rst>`_, finishing stage only
     - 5d01606
     - GDS, router's check; sign-off not run
     - n/a (netlist of release 1.0)
     - n/a
     - n/a
     - 0
     - 0 (router's check)
     - 12,591 (decaps out)
   * - `Release 1.1 <release-1.1.rst>`_, first build with spares and decaps
     - 1c049b2
     - GDS; ECO stage padded 1,584 hold cells; an ``--only`` sign-off run stopped after seven checks passed
     - +32.1 (layout tool, before ECO)
     - 0
     - +0.2 (layout tool, before ECO)
     - 0
     - n/a
     - 12,818 (logic, hold and spare)
   * - `Release 1.0 <release-1.0.rst>`_ rebuilt, ``signoff run --only slack,power``
     - b11532d
     - GDS, slack and power
     - +57.3 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - n/a
     - 12,591
   * - `Release 1.1 <release-1.1.rst>`_, ``signoff run --record``
     - 75a5e3e
     - GDS, whole sign-off (SIGNOFF PASS)
     - +45.4 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0
     - 12,727 (sign-off cell area, macros out)
   * - `Release 1.1 <release-1.1.rst>`_, clean checkout, ``make signoff SIGNOFF_RECORD=--release``
     - f071033
     - GDS, whole sign-off with the release bars and the record compared (SIGNOFF PASS), IR report, own checks but one report case (fixed in 22dfc19)
     - +45.4 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0
     - 12,727 (sign-off cell area, macros out)
   * - `Metal-only change 1 <eco1.rst>`_, ``signoff run signoff/sae_eco1.toml --record``
     - ECO stage of 45baf5b on the 1.1 database
     - ECO, GDS, whole sign-off of the change (SIGNOFF PASS), own checks
     - +45.4 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0
     - 12,727 (sign-off cell area, macros out)
   * - `Metal-only change 1 <eco1.rst>`_, clean checkout, ``make signoff SIGNOFF_RECORD=--release``
     - c1cd5c7
     - release 1.1 rebuilt, the change applied, both sign-off configurations with the release bars and records compared (SIGNOFF PASS sae_eco1 and sae), own checks of both but the race at the start of 1.1's (fixed in a4fab55, passed when run again)
     - +45.4 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0
     - 12,727 (sign-off cell area, macros out)
   * - `Release 1.3 <release-1.3.rst>`_, ``signoff run --record`` (layout, logic and timing checks, then bench)
     - 690ce5e RTL and constraints, bench of 4aeab2f
     - whole flow, 22 layout, logic and timing checks and the bench with records written, own checks
     - +75.5 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 12,824 (sign-off cell area, macros out)
   * - `Release 1.3 <release-1.3.rst>`_, clean checkout, ``make signoff SIGNOFF_RECORD=--release``
     - b8c8af5
     - rebuilt to the record build's DEF, whole sign-off with the release bars and the record compared (SIGNOFF PASS sae, record 20 of 20), every own check passed, IR at 1.25x 1.93% / 2.14%
     - +75.5 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 12,824 (sign-off cell area, macros out)
   * - `Release 1.4 <eco2.rst>`_, ``signoff run signoff/sae_eco2.toml --record`` (size, placement, routing, power and timing checks, then design and bench), with the logic, decks, grid, macros and drop checks in a run beside it
     - change 2 stage of 2ef5ceb on the 1.3 database, bench of 3ac4a69
     - change stage, GDS, 24 checks passed across the three runs (coverage, mutants and gate simulation left to the release run), records written, own checks of the change
     - +75.4 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 12,824 (sign-off cell area, macros out)
   * - `Release 1.4 <eco2.rst>`_, clean checkout, ``make signoff SIGNOFF_RECORD=--release``
     - 269f764
     - rebuilt to 1.3's DEF and the record build's change 2 DEF, every own check of both passed; the two sign-off runs were still running when this landed (23 and 23 checks passed, none failed), so no verdict
     - +75.4 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 12,824 (sign-off cell area, macros out)
   * - `Release 1.4 <eco2.rst>`_, clean checkout, ``make signoff SIGNOFF_RECORD=--release`` (second attempt)
     - c150e5d
     - rebuilt to 1.3's DEF and the change 2 DEF again; lock failed on both levels, since the lock had gained the limits of a third metal-only change, so the run was stopped after 19 checks passed
     - +75.4 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 12,824 (sign-off cell area, macros out)
   * - `Release 1.4 <eco2.rst>`_, ``signoff run signoff/sae_eco2.toml --release`` and ``make eco-checks`` on the build of that checkout
     - adf975a (c150e5d with the third limits file)
     - SIGNOFF PASS sae_eco2 (30 passed, record 21 of 21), every own check of the change passed, IR at 1.25x 1.93% / 2.14%; ``sae`` not run again, its layout being 1.3's
     - +75.4 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 12,824 (sign-off cell area, macros out)
   * - `Release 1.5 <release-1.5.rst>`_, first layout, 4 threads
     - 055d4a6 (before the status path bound)
     - GDS, sign-off slack and electrical passed; not kept, since the constraints changed
     - +64.4 (sign-off, SS)
     - 0
     - +2.9 (sign-off, FF)
     - 3 (global route)
     - 0
     - n/a
   * - `Release 1.5 <release-1.5.rst>`_, record build, ``signoff run signoff/sae.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,goals --record``
     - b007b59 (records committed in 0fe4839)
     - GDS, nine checks passed, records written; every own check passed
     - +35.3 (sign-off, SS)
     - 0
     - +3.9 (sign-off, FF)
     - 1 (global route)
     - 0
     - 12,863 (sign-off cell area, macros out)
   * - `Release 1.5 <release-1.5.rst>`_, clean checkout, ``make signoff SIGNOFF_RECORD=--release``
     - 0fe4839
     - built to the record build's DEF (9b1279f3...), whole sign-off with the release bars (SIGNOFF PASS sae, 29 passed, record 21 of 21); the make recipe was stopped by a mistaken kill, so the own checks (all passed) and the IR report at 1.25x (1.94% / 2.14%) were run again on the same build
     - +35.3 (sign-off, SS)
     - 0
     - +3.9 (sign-off, FF)
     - 1 (global route)
     - 0
     - 12,863 (sign-off cell area, macros out)

Other records
-------------

These records have no row in the table, because they made no new layout:

- `Hand-off views <handoff-views.rst>`_, the views read back with a test top
  and the drop report at 1.25 times power
- `BIST start race in the bench <bench-race.rst>`_
- `Capture simulation of the final netlist <capture.rst>`_
- `Surviving mutants <mutants.rst>`_ and their proofs
- `Event counters across a core reset <reset-events.rst>`_: test=reset_events
  and the one-line fault that it finds
- `Release 1.1 review <release-1.1-review.rst>`_: SLVT cells, the worst setup
  path and the phase of cfg_clk

The limits that these records and the runs above leave open are gathered in
*Sparse accumulate engine: known limitations*.
