Release 1.1 review: SLVT cells, the worst setup path and the phase of cfg_clk
=============================================================================

Release 1.1 left three figures unexplained: the SLVT cells nearly doubled,
the worst setup path lost 11.9 ps, and the hold margin of the paths from
core_clk to cfg_clk at FF came down to 13 ps. We traced all three on the two
builds that the release record compares, without running the flow again and
without any change to the base layers:

- the 1.0 build, the rebuild of commit b11532d that gave the "1.0" column of
  the release record (its cell counts, slacks and power equal release
  1.0's);
- the 1.1 build, the release build of commit f071033, whose final DEF is the
  release's (sha256 7384e8f2...).

Both builds keep every stage's DEF, which the stage writes beside its
database from the same state. Their global placement and scan chain DEFs are
the same files, so the two flows part at detailed placement, where the spare
clusters join.

Method
------

Everything ran in openroad on the stages' DEF files, with the tech and cell
LEFs, the Liberty of ``flow/settings.tcl`` and the mode constraints of
``constraints/``, one corner per session (``FLOW_HOME=/opt/orfs/flow``):

- ``scripts/cell_list.tcl`` lists the standard cells of a DEF with master,
  class, unit and place. ``scripts/slvt_stages.py`` counts the SLVT logic
  cells of each stage in both builds, the swaps between stages, and where
  the builds part.
- ``scripts/slvt_paths.tcl`` finds the worst setup path through each cell of
  a list, and ``scripts/slvt_path_groups.py`` sums up its slack and the
  register group at its end.
- ``scripts/path_trace.tcl`` writes one register-to-register path pin by pin,
  with each cell's master and place, and ``scripts/path_compare.py`` sets
  the two builds' paths side by side with the cells' places per stage.
- ``scripts/crossing_paths.tcl`` reports the worst paths between core_clk and
  cfg_clk with their insertion at each end, the insertion at the flip-flops
  of each clock, the crossing ends near the limit, and the slacks with
  cfg_clk shifted at its pin.

``scripts/timing_session.tcl`` loads a DEF for the three timing scripts,
which take their inputs from the environment, for example::

   env CELLS_DEF=$BUILD/flow/8_clock_tree.def CELLS_LIST=build/cells/int2_8_clock_tree.txt \
       CELLS_UNITS=1 openroad -no_splash -exit scripts/cell_list.tcl
   python3 scripts/slvt_stages.py --lists build/cells --before rel10 --after int2 \
       --names build/cells/slvt_int2_only_8.txt
   env TIMING_DEF=$BUILD/flow/12_final.def TIMING_SPEF=$BUILD/flow/final/sae_fast.spef \
       TIMING_CORNER=FF CROSSING_SHIFTS="-15 15" CROSSING_REPORT=build/crossing/int2_FF.txt \
       openroad -no_splash -exit scripts/crossing_paths.tcl

Here ``$BUILD`` is a build folder, and ``rel10`` and ``int2`` name the lists
of the 1.0 and 1.1 builds. Units were traced from the scan chain stage on,
and each session on a final layout took 3 to 15 minutes.

The final layouts are timed with the flow's final SPEF
(``flow/final/sae_slow.spef`` and ``sae_fast.spef``). Detailed placement and
the tree stage are timed on placement estimates with the flow's wire
settings, and detailed placement with ideal clocks, as the flow times them
there. The worst setup path was also timed with sign-off's own SPEF of each
build, which gives the release record's figures to within 0.1 ps.

SLVT cells
----------

The repair of the tree stage (``repair_timing -setup`` in
``flow/clock_tree.tcl``) is where the builds part. Up to detailed placement
both hold the same 1,537 SLVT cells, since the repair there runs before the
spare step and sees the same netlist and placement. The tree stage's repair
then swapped 860 of them back to LVT in 1.0 but only 349 in 1.1, and swapped
210 other cells to SLVT where 1.0 swapped 74. The later stages move each
count by a few dozen::

   SLVT logic cells per stage
     Stage              1.0 build        change   1.1 build        change
     5_global_place     1628 of 59549         -   1628 of 59549         -
     6_scan_chains      1628 of 59535     +0 -0   1628 of 59535     +0 -0
     7_detail_place     1537 of 62421  +605 -696  1537 of 64068  +605 -696
     8_clock_tree        710 of 69990  +109 -936  1409 of 70941  +286 -414
     9_global_route      712 of 70004  +156 -154  1381 of 70973  +166 -194
     10_detail_route     712 of 70004     +0 -0   1381 of 70973     +0 -0
     11_eco              712 of 70004     +0 -0   1380 of 70978     +0 -1
     12_final            712 of 70004     +0 -0   1380 of 70978     +0 -0

A change is the cells swapped to SLVT or added as SLVT, against those swapped
back to LVT or removed. The final counts are those of the release record.

After the tree stage, 789 cells are SLVT in 1.1 and not in 1.0. Of these, 693
are cells of the netlist that both builds share at detailed placement, 534 of
them already SLVT there, and 497 differ from their 1.0 twin in threshold
flavour alone. Most are small gates of synthesis (650), the rest buffers of
the repairs (95) and cones that the repair rebuilt (37), and the commonest
masters are INVx1 (153), AND2x2 (92), OR2x2 (69) and INVx2 (56). By unit they
lie in the combine stage (246), the banks (240), the map (152) and the arbiter
and crossbar (66). The worst setup paths through the 693 end in the FP32
adders' alignment and sum registers, in the banks
(``u_adder.stage_magnitude``, 125, and ``u_adder.sum``, 58) and in the combine
stage (``u_fpadd.stage_magnitude``, 108, and ``u_fpadd.sum``, 93), in the
arbiter's ``order[*].lanes`` (97) and the map's ``ev_drop_bounds`` (86) and
``grp_line`` (34).

They are not where the spares are. The legalizer placed 4.7% of them
differently in the two builds, against 5.6% of all logic cells. Their median
distance to the nearest spare cluster is 10.3 um, against 9.9 um for all logic
cells, and 4.1% of them lie within 3 um of one, against 5.1%. They follow the
adders: the combine stage on the west leg, the bank adders along the south
strip, the map west of the notch and the arbiter south of it.

Nor did timing need them. At the tree stage the worst path through each of the
693 has at least 43.3 ps of slack in 1.1 (median 120.5 ps), and at least 45.6
ps in 1.0, where most of them are LVT (median 98.5 ps). On the final layout
the least is 32.1 ps, on the worst path of the block. The layout tool's repair
sizes every cell for slack and area before routing, on met paths as well, and
which SLVT cells it takes back to LVT depends on the whole placement and tree
it starts from. The spares changed that start: the legalizer placed 3,489 of
the 62,421 logic cells differently, by up to 26.5 um, the tree came out 41 to
43 ps longer, and the tree stage's repair began at +6.5 ps instead of +11.0 ps
at ``rx_tready``. The tool's log gives the outcome only (``Resized 3669
instances: 713 up, 0 up match, 1509 down, 1447 VT`` in 1.1 against ``3593
instances: 893 up, 0 up match, 844 down, 1856 VT`` in 1.0), not its reasons,
so this is as far as the cause can be followed from outside. The share is 1.9%
against the specification's 35%, and the leakage 0.5% higher, so nothing needs
mending.

The worst setup path
--------------------

The worst path at SS in func mode runs in both releases from
``u_back.banks[3].u_bank.a1_select[4]`` to
``u_back.banks[3].u_bank.u_adder.stage_magnitude[25]``. Timed with sign-off's
SPEF of each build::

                                1.0       1.1    change
   launch insertion          410.35    450.11    +39.76
   data path                1110.16   1143.73    +33.57
   capture insertion         356.37    394.91    +38.54
   pessimism removal          24.45     44.20    +19.75
   uncertainty               -35.00    -35.00     +0.00
   setup time                -18.05    -14.87     +3.18
   slack                      57.26     45.40    -11.86

With the flow's final SPEF the same path reads +47.0 and +32.2 ps (14.9 ps
lost), since the flow's extraction puts up to 0.9 fF more on its nets (25.5
against 24.6 fF on the launch register's output in 1.1).

The legalizer did not cost this path its slack. At detailed placement both
builds hold the same cells with the same masters. Of the 26 cells of the 1.1
path, 25 exist there (``rebuffer21018`` comes from the tree stage). The
legalizer placed 23 of them alike in both builds and moved two for spare
cluster 22, which stands beside them (x 144.2 to 147.7 um, y 29.6 to
31.2 um): ``_088802_`` 0.27 um to the west and ``_089026_`` 0.32 um to the
east and 0.26 um up. Timed through those cells at that stage, the path has
+174.37 ps in 1.1 against +174.10 ps in 1.0, and the worst path between the
two registers there (through other cells) +99.69 against +99.67 ps.

The loss arose at the tree stage and after. The new tree clocks both
registers about 39 ps later, and shares more of its path between them, which
gives back 19.75 ps of pessimism. The repairs of the tree and global-route
stages then sized and rebuilt the path differently in the two builds. The
paths share 22 of their 26 cells, and the 33.57 ps of data path divide as
follows (cell arc and the wire into it, ps):

.. list-table::
   :header-rows: 1

   * - Cells
     - 1.0
     - 1.1
     - Change
   * - Full adder chain ``_093677_``, ``_093680_``, ``_093682_`` and
       ``_093686_``: SLVT in 1.0 from the tree and global-route stages, LVT
       in 1.1
     - 115.66
     - 140.23
     - +24.57
   * - ``_089026_`` and ``_089028_``: taken back to LVT by 1.0's tree stage,
       SLVT in 1.1
     - 53.77
     - 44.33
     - -9.44
   * - After ``_077899_``: ``remap26212``, ``rebuffer26340`` and
       ``_077901_`` (LVT) in 1.0, ``_077900_``, ``rebuffer21018`` and
       ``rebuffer20595`` (SLVT) in 1.1
     - 165.22
     - 175.45
     - +10.23
   * - ``remap26275`` in 1.0, ``_089080_`` in 1.1
     - 34.41
     - 36.18
     - +1.77
   * - The other 16 shared cells, most of it at ``_077046_`` and
       ``_077047_``
     - 741.13
     - 747.53
     - +6.40

So the path lost 33.6 ps of data path to the repairs' different choices,
mostly threshold flavour, got 18.5 ps back from the tree and 3.2 ps from a
faster capture setup time. The choices differ for the reason of the
previous section, and this path is one of those on which 1.0's repair spent
SLVT cells that 1.1's did not.

The phase of cfg_clk
--------------------

``scripts/crossing_paths.tcl`` on both final layouts, func mode, with the
flow's SPEF. The worst hold path of each direction, with the insertion of its
launch and capture clock pins (ps)::

   core_clk to cfg_clk         launch  capture   data   slack
   1.0 SS  core_down        ->  347.98   408.05  112.00   43.39
   1.0 FF  core_down        ->  211.22   239.22   59.59   21.45
   1.1 SS  count[14]        ->  386.68   472.75  143.02   43.43
   1.1 FF  count[14]        ->  225.47   275.53   76.12   12.87

   cfg_clk to core_clk
   1.0 SS  request          ->  354.45   401.79  137.72   76.57
   1.0 FF  request          ->  207.73   240.31   71.72   25.99
   1.1 SS  descriptor size  ->  409.23   451.11  161.43  104.47
   1.1 FF  descriptor size  ->  240.55   260.12   83.02   49.48

The 1.0 paths end at ``core_down_cfg`` and ``u_csr.desc_load_valid``, the 1.1
paths at ``u_csr.read_data[14]`` (from ``u_csr.g_counter[0].count[14]``) and
``u_csr.desc_load_size[9]`` (from ``u_csr.g_descriptor[5].size[9]``). In
1.1 ``core_down`` to ``core_down_cfg`` reads 12.95 ps at FF, 0.08 ps behind.
Our 12.87 ps agrees with the integration notes' 13.0 ps. The release 1.0
build had 21.45 ps, not 41.1 ps: the 41.1 ps that the README compares with
is the build of commit 96403fb, before the core domain had its clock gates.

Mean insertion at the flip-flops (mean of early and late arrival, ps)::

              core_clk   cfg_clk   cfg_clk later by
   1.0 SS      380.68    378.95       -1.73
   1.0 FF      227.68    220.59       -7.09
   1.1 SS      421.45    441.90      +20.45
   1.1 FF      244.88    257.45      +12.57

The cause is the balance buffers of cfg_clk (specification, section *Clock
trees*). The spares made core_clk's tree longer (the tree builder gave 405 to
425 ps in 1.0 and 448 to 465 ps in 1.1 at SS), and the balance step followed
it with whole BUFx4 buffers, 25.5 ps each at SS and 14.8 ps at FF. Its log at
the tree stage::

   1.0  clock balance: cfg_clk 21.0 ps ahead of core_clk after 7 buffers
        clock balance: cfg_clk -4.6 ps ahead of core_clk after 8 buffers
        clock balance: last buffer taken back, cfg_clk 21.0 ps ahead
   1.1  clock balance: cfg_clk 23.8 ps ahead of core_clk after 8 buffers
        clock balance: cfg_clk -1.7 ps ahead of core_clk after 9 buffers

Both stopped within half a buffer of the 10 ps target, but on opposite sides
of it: 1.0 11 ps short with 7 buffers, 1.1 11.7 ps past it with 9. The two
more buffers add 29.5 ps at FF (103.5 ps of chain in 1.0, 133.0 ps in 1.1)
and 50.7 ps at SS. On the worst core_clk to cfg_clk path at FF the capture
clock came 36.3 ps later and the launch clock 14.3 ps later. The data path
there is 16.5 ps longer and the hold time 3.1 ps larger, so the slack fell
by 8.6 ps, to 12.87 ps, and the other direction gained 23.5 ps.

A phase error at the pins moves the slacks one for one. With cfg_clk's
source latency shifted in the timer, the worst slacks at FF read (ps)::

   cfg_clk shift     1.0 hold      1.0 hold      1.1 hold      1.1 hold
                   core->cfg     cfg->core     core->cfg     cfg->core
     -15 (early)       36.45         10.99         27.87         34.48
       0               21.45         25.99         12.87         49.48
     +15 (late)         6.45         40.99         -2.13         64.48

Setup between the clocks is over 320 ps at SS in both directions and both
releases, and hold at SS over 43 ps, so hold at FF sets the limit. The two
hold slacks at FF leave a window of 47.4 ps on 1.0 and 62.4 ps on 1.1. The
balance step can leave the trees up to half a BUFx4 (7.4 ps at FF) from its
target on either side, so with the narrower window the block can be held
to 47.4 / 2 - 7.4 = 16.3 ps either way. We give the specification 15 ps in
both directions, at every corner (section *Phase between core_clk and
cfg_clk*). Release 1.0 meets it, with 21.4 ps late and 26.0 ps early.
Release 1.1 does not: it accepts cfg_clk 12.9 ps late and 49.5 ps early.
Metal-only change 1 keeps the clock trees of the base layers, so these
figures stand for it, and the chip must keep to the integration notes'
limits for both.

At FF two crossing ends of 1.1 are under 15 ps, both from core_clk to
cfg_clk, ``u_csr.read_data[14]`` (12.87 ps) and ``core_down_cfg`` (12.95 ps),
and a third, ``u_csr.write_response[1]``, has 15.62 ps. The next ones have
over 25 ps. In 1.0 no crossing end is under 20 ps.

Fix for the next base-layer release
-----------------------------------

The balance step aims the mean arrivals at each other, which places the hold
window only to within a buffer, and nothing asks the hold repair to keep the
window open for the chip. The fix is to carry the specification's 15 ps into
the constraints: a hold uncertainty of 8 + 15 = 23 ps on the paths between
core_clk and cfg_clk in both directions (``set_clock_uncertainty -hold -from
... -to ...`` in ``constraints/clocks.sdc``), and setup uncertainties of 50
and 90 ps on them. The tree and ECO stages' hold repair then pads the few
crossing ends that need it, whichever way the balance lands. On the 1.1 layout
that would be the three ends above, since the tree stage adds its 3 ps margin.
The setup slacks of these paths (over 320 ps at SS) absorb both the padding
and the larger uncertainty. A finer last balance step would keep the window
nearer its centre as well, but would not alone hold the figure.

Other findings
--------------

- The specification's section *Clock trees* said that on the final layout the
  mean arrivals of the two clocks lie within 5 ps at every corner. That held
  for the third route, not for release 1.1 (20.5 ps at SS, 12.6 ps at FF).
  The sentence now names its layout.
- The same section says that the ECO stage repairs every endpoint under
  2 ps, while ``flow/settings.tcl`` sets ``eco_hold_margin`` to 5 ps. It was
  left as it stands.
- Two spare clusters, 21 and 23, had their cells spread by the legalizer
  over 29 um (width and height of the spread added), where the other 87 span
  at most 6 um. The placed-design check passed, and this was not looked into
  further.

What was not checked
--------------------

- Timing is our own openroad reading. Sign-off was not run, TT was not
  timed, and the crossing paths were timed in func mode only, not in bist
  mode, whose clocks are the same.
- The phase error is modelled as a source latency on cfg_clk, the same for
  every edge. Jitter between the two clocks and cfg_clk's falling edge were
  not looked at.
- The layout of metal-only change 1 was not timed. Its RTL changes the
  register block's ID constant and the test port's counter. The ID's bit
  ends at ``u_csr.read_data[0]``, which is not among the ten crossing ends
  under 30 ps at FF in 1.1.
- The tree-stage repair's choices were followed from their outcome, with
  openroad's placement estimate standing in for the layout tool's. Its own
  reasons could not be read.
- The proposed constraint was not tried on a build.
