Sparse accumulate engine: known limitations
===========================================

Release 1.5 of the engine, base-layer revision 2, is described here
(run record *Release 1.5*). Some of its figures still rest on estimates, some
checks could not be run in full, and a few faults are known. Each is given
below with the run or record that shows it. Where a figure is quoted, it is
release 1.5's unless a release is named.

SRAM estimates
--------------

The SRAMs are the kit's abstract-only memories. Their timing views are
typical only and sign-off derates them by 10%. Every figure that rests on
them is an estimate: the workload's power, both drop figures, the slack of
every path into or out of a macro, and BIST on the final netlist, which runs
on the project's behavioural models of the macros. In DRC and LVS the macros
are black boxes.

The macros' Liberty views carry placeholder power tables, a fixed energy per
clock edge and 128.9 uW of leakage for a data macro. From them, sign-off's
power report gives each data macro 4.4 mW and each tag macro 2.3 mW in the
workload, and it adds the specification's 1.5 mW and 0.4 mW on top. The
macros therefore count 58.3 mW of the workload's 65.6 mW. The decaps have no
Liberty entry, so the power and drop checks give them nothing.

DRC, LVS and antennas
---------------------

Sign-off's DRC deck ran on the die's sampled windows only, as the command
samples them, and found no violation there. ASAP7 has no LVS deck, so LVS
traced the metal to the cells' pins without extracting devices. The kit has
no antenna rules, so the router's own antenna check (0 violations) is the
only one.

Static drop
-----------

The hand-off report at 1.25 times the workload's power (``make ir-report``)
reads 1.94% on VDD and 2.14% on VSS. Sign-off's figures at the workload's
power, scaled by 1.25, read lower, 1.52% and 1.93%. Both analyses get the
same instance powers and feed points, and both are under the 3% limit. The
difference lies in the two tools' solvers (run record *Hand-off views*,
section *IR drop report at 1.25 times power*), and the integration notes
give the hand-off report as the figure to budget against.

Hold cells
----------

The release build holds 4,310 hold cells, 6.0% of the logic cells (``make
hold-classes``): 1,201 on scan hops, 1,408 on port paths, 503 at macro
inputs, 110 between ``core_clk`` and ``cfg_clk`` and 1,088 register to
register. The port paths, mostly in the test modes,
count from the register nearest the mean scan_clk arrival, which shares only
its root with the core tree, and we keep that constraint. The worst hold at
FF is +3.9 ps, with the 8 ps hold uncertainty already taken (23 ps on the
paths between ``core_clk`` and ``cfg_clk``). The repair margins are 3 ps at
the tree stage and 5 ps in the ECO stage, from the measured change to
extracted wires (run records *Hold repair at its causes*, *Release 1.0* and
*Release 1.1*). Release 1.3 pads a bus of about 230 paths in the combine
unit that sits within a few ps of the repair margin (run record *Release
1.3*).

Clock-path slew
---------------

Every mode's constraints limit clock-path slew to 60 ps. The own clock-tree
check judges every tree pin at SS, TT and FF against the limit that it reads
from the constraints, and the worst is 56.0 ps at SS. Sign-off's electrical
check passes, but its report names a data pin as its worst slew item and
does not show the clock-path limit, so that limit is judged by the own check
alone (run record *Clock slew at the slow corner*).

Surviving mutants
-----------------

Five mutants survived sign-off's mutant check in release 1.0's run, which
caught 29 of 30 in all and 16 of 20 control mutants. A new bench run,
test=sort_order, which test=burst also runs, now catches the sort network's
comparator bit, and the runs of releases 1.1, 1.2 and 1.3 read 100% (30 of 30) and
80% (16 of 20). The four survivors are the lane tail enable's ``count ==
2'd2`` stuck at 0, the window's ``spill`` term, a bank's tag chip enable and
the reset term of a map descriptor gate. ``make proofs`` proves all four
equivalent (run record *Surviving mutants*).

The proofs take the first reset cycle as leaving both designs in one common
state. They rest on rules of the neighbouring units that no proof covers:
the bank's interface rules and the arbiter's pop rule, which assertions check
in bench runs, the back end's push rule, which is combinational in
``sae_back``, the tag walk and BIST timing as read from the RTL, and the
register block's reload of every descriptor after a core reset. Sign-off's
own proof of the ``spill`` mutant is decided in some runs and not in others.
The sort windows make each index bit decide an order, but the key's position
and invalid bits have no such test.

Clock gate mutants
------------------

Two clock gate mutants survive ``make gate-mutants`` and are listed with
their reason in ``tests/gate_survivors.csv``: the reset terms of the map's
descriptor gates and of the closed window's gate. ``make proofs`` proves both
equivalent at the unit's outputs, the map's under the register block's
reload rule (run record *Surviving mutants*).

The top-level bench from a random start state (``make bench-random``) does
not see a BIST fail-bit gate without its reset term. The gate mutants catch
that one through test=bist_fault.

Scan enable timing
------------------

``scan_en`` is held by case analysis in every mode, so its change between
shift and capture is not timed. The specification (section *Enable timing
at the gate*) requires the test program to change it only with scan_clk held
low.

Capture simulation
------------------

``make check-capture`` closed the gap that release 1.0 left for capture
with gated register groups. On the final netlist of commit 1c049b2, and
again in the release runs, every one of the 20,772 chain flip-flops captured
as in the synthesized netlist in each of 21 loads, and each of the 173 clock
gates was open in one load and closed in another (run record *Capture
simulation of the final netlist*). The 178 spare flip-flops and 45 spare
clock gates are left out. The simulation is zero-delay with one capture edge
per load, 45 gates were opened by one load only, the macros' contents are
set by the testbench, and the reference is the synthesized netlist, not the
RTL. Scan shift is checked through all sixteen chains of the final netlist.

Test port in parts of earlier releases
--------------------------------------

The base layers of releases 1.0 and 1.1 miss 4 of the 17 cases of
test=tport_reset (design review, G24), so a test controller of those parts
should drop ``tp_sel`` together with ``tp_rst_n``. Metal-only change 1 fixed
it in release 1.2, and release 1.3 has the fix in its RTL, where
test=tport_reset and test=tport_review run in sign-off's bench list with no
listed miss.

The interface document's *Test port reset* section now gives the one-edge
spread that the port's synchronizers leave at each boundary (G27 to G29).
Parts of every release behave alike there, so a test program written from
the revised document serves them all. The late take of ``tp_rst_n`` is
simulated by a bench model that holds the pin's change back by one edge at
the port.

The bench's models of ``sae_sync`` and ``sae_reset_sync`` (``make
bench-sync-late``) let a first stage take a change that lands up to 250 ps
before its edge one edge late, at random from a seed or as a case forces it.
They decide late or on time, not where in the window a real flop resolves,
and the window rests on the register-to-register delays of release 1.1's
layout. At the bench's fixed clock phases the seeded runs took changes late
only in the start request, core-down and status synchronizers of the test
port, so late takes in the acknowledgement, reset-flag and reset
synchronizers are not exercised (design review G41).

Test port review of release 1.3
-------------------------------

A second reading of release 1.3's test port added design review rows G33 to
G40. Release 1.4's revision of the interface document settles G33 to G37
and G39 for every 1.3 and 1.4 part, and test=tport_review2 now passes all
46 of its cases on both with no listed miss, in sign-off's bench list.
Metal-only change 2 fixed G38 in release 1.4, and release 1.5 has the fix
in its RTL, so BIST_FAIL is final beside BIST_DONE in every word of those
parts, while a program testing 1.3 parts takes BIST_FAIL from two
successive words that both have BIST_DONE set and agree. G38's cases
(test=tport_sync with the bench's synchronizer models, and
test=tport_bist_order, which forces the synchronizer's first stage) pass on
the RTL with no listed miss. Sign-off's bench cannot run them, since its
bench must not reach inside the design and its gate simulation runs the
same bench on flat netlists, so they run in CI (``make bench-sync-late``
and ``make bench-tport-bist-order``). A start frame cut by a test port reset
in test mode is still not described, and no case runs one (G36). The lag
bound of three edges after ``mem_clear`` rests on reasoning and on the
synchronizer models' runs.

BIST status at the test port in release 1.4
-------------------------------------------

A reading of metal-only change 2 and of the interface document as revised
for release 1.4 added design review rows G50 to G55. With the change, a
status word can show BIST_BUSY beside the previous run's fail bits for one
take after a start, even with every bit taken on time and in test mode
(G50), and both parts show it when the fail bits are taken late (G51). The
two-word rule for parts without the change could be read to take 0x000
after a run that found a fault (G52), and a core reset after a failing run
can show BIST_DONE with cleared fail bits on the change (G53). A further
revision of the interface document settles the four for both releases, and
test=tport_review3 (``make bench-tport-review3``, in CI's four-state line,
and at c150e5d ``make eco-bench-tport-review3`` on the change) passes every
case on both parts, and on release 1.5, with no listed miss. Its cases cannot bound the three-edge window
of a start from CTRL, because the bench does not see the edge on which
BIST_BUSY sets, so RTL that cleared BIST_FAIL a cycle later than change 2
would still pass them. Only the cases of a start from the test port hold
the window to its edges. G54 proposes a held status word with a handshake
for the next base layers. Release 1.5 was made for G56 to G59 alone and
does not have it. Its constraints hold the 15 status paths within 500 ps of
one another, clock latency included (G58), which keeps the order that the
core makes a cycle apart, but BUSY against BIST_BUSY keeps the bound of
1,250 ps without latency. The register port was read and not simulated for
these cases, and the gate-level change was read in its record only.

Spare choice of change 1
------------------------

Metal-only change 1 used 18 spares. Its stage took the nearest free spare of
each type to a point near its loads, not by the nets that it made, so the
counter's new term ran 97 um to OR gates in five clusters, and the router
routed anew every net that gained a pin, so M4 changed as well (run record
*Metal-only change 1*, section *Layers*). The spare library kept on head
(``eco/spares.tcl``) still takes spares by distance alone.

Phase between core_clk and cfg_clk
----------------------------------

The specification gives the phase error between the ``core_clk`` and
``cfg_clk`` pins that the block accepts as 15 ps either way at every corner
(section *Phase between core_clk and cfg_clk*). Release 1.5 accepts at least
29.9 ps late and 43.8 ps early, at FF (release 1.3, 38.2 and 51.9 ps), and
``make check-phase`` holds every layout to 15 ps. The base layers of release 1.1, and so release 1.2, accept
cfg_clk only 12.9 ps late at FF (49.5 ps early), and release 1.0 21.4 ps, so
a chip that takes parts of those releases must keep within their figures
(integration notes, section *Clocks*). The check reads timing with the
block's own derates and parasitics. It does not model the chip's clock
distribution, whose phase error the chip must budget.

Placement at the inner corner
-----------------------------

The lanes, arbiter and crossbar are not held at the inner corner of the L,
since a region there cost about 20 ps of setup at global route. The sort
network is held to its region, and the half-pitch straps cover 74% of its
area (run record *Placement held to the plan*).

Bench races
-----------

Up to release 1.0, test=bist failed with two errors in the four-state
simulator and passed in sign-off's bench. The cause was a race in the bench,
not in the RTL. Its register channel polled for requests at the falling edge
on which the test queued them, so a write began a cycle early or late
depending on the simulator's process order (run record *BIST start race in
the bench*, design review G23). Since commit 6a6b070 test=bist passes in
both. ``make bench-four-state`` passes all twelve runs of sign-off's bench
list, and ``signoff run signoff/sae.toml --only bench -j 3`` passes 17 of 17
items.

The bench's cycles moved with the fix, so the same sign-off run now measures
2.714 updates per cycle over 566 cycles in the workload run, against 2.788
over 551 in release 1.0's run (limit 2.5). The four-state simulator draws
other random values and measures 2.783. The ingress driver and the memory
agent still take requests at the falling edge on which a test makes them,
which is the same race in principle. No run was seen to differ because of
them, but nothing orders them.

Descriptor words written during a reload
----------------------------------------

From release 1.5 a BASE_LO, BASE_HI or SIZE write during the reload of the
descriptors is answered at once and reaches the core's copy of every
descriptor that is reloaded after it. The interface document leaves the
order of the reload open, and the bench's reference model takes the core's
copies from the register block when the core enters reset. The bench
therefore writes such a word during a reload only to a disabled descriptor
(test=reload_writes), and checks that the reload takes a new word only for a
write made while the core is still in reset. That a descriptor reloaded after
a write during the reload itself takes the new word is not checked by the
top-level bench.

Event strobes at a core reset
-----------------------------

The ingress and the map register their event strobes, and the register
block registers every event once more before its counters. test=reset_events
takes a framing drop, an empty packet and a packet data beat in the last
cycle before a core reset and then checks every counter, which catches the
ingress's three strobes and the register block's event register without
their reset values (design review G60; ``make bench-faults`` keeps the first
in CI). The map's two drop strobes (disabled descriptor, out of bounds) have
no such case, since no test places a window's mapping in that cycle. Without
their reset values they start unknown at power-up, and the four-state runs
read their counters as unknown; that was seen in one probe run of
test=burst with test=reset_events for each of the two, which was not kept.

Hand-off views
--------------

The Liberty views give the reset and scan ports ordinary setup and hold
checks, since the timing model leaves out the exceptions that end inside the
block, so the chip must treat those ports as asynchronous. The three SPEF
files hold the same parasitics, because the kit has one set of extraction
rules. The abstract was read back but never placed and routed in a chip, and
no scan tool read the scan DEF (run record *Hand-off views*, section *Not
checked*).

Slot writes in the RTL
----------------------

Variable-start part-select writes in the RTL were rewritten as loops over
constant slots (commit 8ad9542), because the mutant check's simulator read
the flattened form's partly out-of-range selects from the wrong bits. The
logic is the same, and was shown equal module by module.

Decoupling and dynamic drop
---------------------------

The finishing stage fills every free site that a decap fits with LVT decap
cells, 139.6 pF at TT from the kit's transistor netlists in ngspice, since
the kit's Liberty has no decap cells. With the idle logic's own 50 to 80 pF,
an estimate, that is about half of the 392 pF that a 5% droop asks for when
a whole cycle's charge of the workload's logic and clock comes from local
capacitance (specification, section *Decoupling capacitance*). Whether the
chip's bumps and package deliver the rest within the cycle is not shown,
since there is no package model, and dynamic drop is not analysed.
Sign-off's LVS extracts no devices, so the decaps' transistors are not
compared (run record *Decap fill*).
