Service-class ECO of sbs_bank, first patch
==========================================

The service-class ECO was run on the bank through placement, global route
and repair (``make eco-place-bank``), on a copy of the routed bank of
``make signoff`` at commit 937661f, in a build folder of its own. The
detailed route, final views and sign-off were not run.

The patched RTL was synthesized with the frozen script, and
``eco/cone_patch.py`` compared the patched netlist with the routed
database by simulation (4,096 random vectors, half of them with equal
buses, so that the compares see ties). It found 1,250 changed registers,
all in the selection tree: 768 ``stage1_timestamp``, 128 ``stage1_index``,
64 ``stage1_priority``, 192 ``stage2_timestamp``, 64 ``stage2_index``,
16 ``stage2_priority`` and the 18 candidate registers. Every register and
port of the patched database then matched the patched netlist on the same
vectors. This is a simulation, not a proof, so the sign-off's equivalence
check has to decide.

The patch is far too large. The frozen synthesis flattens the bank and
maps the whole tree again, so the patched tree shares little structure
with the routed one, and the cones were copied nearly whole:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - patched
     - after repair
   * - cells
     - 21,458
     - 23,318
     - 24,420
   * - cells added, removed (against the goal of 534 added)
     - -
     - 9,413, 6,451
     - -
   * - setup WNS at SS (ps)
     - +19.3
     - -254.0
     - -105.2
   * - setup TNS at SS (ps)
     - 0
     - -117,057
     - -6,958.5
   * - hold at FF (ps)
     - +6.3
     - -0.6
     - +5.5

The frozen column is timed on its extracted parasitics, the others on
global-route estimates. The 8,311 new cells were legalized with no
failure (largest move 8.4 um), 25,077 of the 27,878 fill cells had to come
out, and the global route had no overflow. The incremental global route
stopped with signal 11 when nets were destroyed while it was open, and it
had not ended after 31 minutes on the 12,899 changed nets, so the bank is
now routed globally in full, which means a full detailed route.

46 of the 48 leaf compares of the patched tree exist in the routed
database as nets or their inverses. The next patch corrects the compare
points in place (the class terms folded into the last gate of each age
compare, as the specification's Selection loop section plans) instead of
copying the cones, which should bring the patch to a few hundred cells and
keep the tree's timing; a first greedy attempt with 224 corrections did
not make the registers match and was not kept. The top's patch, counted on
the synthesized netlists only, adds about 524 cells against the goal of
135 (``u_merge.winner_slot`` and the eight new ``merge_priority``
registers).

Second patch: class terms at the compare points
-----------------------------------------------

The second patch leaves the routed trees in place and adds the class terms
right after each pair compare. For every compare of the bank, the script
``eco/cone_patch.py`` computes the frozen ``older`` result from the
simulated timestamp registers and looks for it in the routed database. The
patched result is ``ahead = (pa & !pb) | ((pa ~^ pb) & older)``, which is
the majority of ``pa``, ``!pb`` and ``older``. Because majority is
self-dual, a compare that exists only inverted takes ``!pa`` and ``pb``
instead, so each compare costs one ``MAJx2`` in either polarity. The class
bits come from the priority registers of the slots and of stages 1 and 2.
Where a register has no net of the needed polarity, one inverter is shared
by all its compares.

The bank has 145 compares that count: 48 on the leaf groups, 96 in the
stage 1 groups, and the one compare of the last group (its other five see
inputs that are tied off as invalid). The script found them in three ways:

* 106 compares exist as a net or its inverse, and one majority gate is
  placed behind each such net (113 nets in all). Buffers and inverters
  behind it carry the new value.
* 43 compares were merged by synthesis into the gates that read them, as
  the AND or OR of two or three of their pins. The script checks on the
  vectors that such a gate depends on those pins only through that AND or
  OR. It then rebuilds the AND or OR as a new cell, adds the majority gate
  and feeds the result to all those pins (45 rebuilt terms).
* No compare was left without a net or a gate. A deeper fallback (the
  reading gate's output is rebuilt from the class bit where the classes
  differ) exists for the top and was not needed on the bank.

The class bit of the last group is the requested link's stage 2 priority,
which the frozen netlist does not hold as a net. It is built from four
``AO22`` cells on frozen sub-muxes of ``candidate_link_q``.

The result was checked by simulation, as for the first patch. The patched
database matches the patched netlist at all 2,471 register inputs and
ports on 4,096 vectors (half of them with equal buses, so that the
compares see ties), and 1,250 of those inputs differ from the frozen
netlist. This is a simulation, not a proof. The sign-off's equivalence
check must still decide. ``make eco-patch-fail`` shows that the check can
fail: with the inverting ``MAJIxp5`` in place of ``MAJx2``, all 1,250
changed inputs differ and the script stops.

.. list-table:: Cells of the second patch on sbs_bank
   :header-rows: 1

   * - cells
     - count
   * - majority gates (MAJx2)
     - 158
   * - rebuilt AND and OR terms
     - 45
   * - inverters on class bits
     - 72
   * - AO22 for the last group's class bit
     - 4
   * - added, of which spare cells reused
     - 279, 18
   * - removed
     - 0
   * - goal for cells added
     - 534

The 261 new instances were legalized with a largest move of 1.1 um, 16,094
fill cells were taken out around them, and 733 pins were moved to new
nets. The run took about three minutes with two threads, and OpenROAD
used about 1.1 GB when it was sampled.

The first attempt kept the bank's global route incremental. The patch
routed, but ``repair_design`` then stopped on a net that the patch does
not touch::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place910/Y'
   and net 'net910' at grid (44175, 58995): found route to 2 pins, expected 5

The bank is therefore still routed globally in full (``ROUTE_MODE=full``),
which takes under a minute and ended without overflow. The detailed route
that follows is then a full one.

Before repair, the worst endpoints were the tree's own registers
(``u_tree.candidate_priority`` at -91.7 ps, ``candidate_index[3]`` at
-80.3 ps), with 880 setup violations in all. Repair inserted 208 buffers,
resized 140 cells (103 of them by threshold voltage), swapped pins on
three and cloned one, and found no hold violation.

.. list-table:: Timing of sbs_bank, setup at SS and hold at SS and FF (ps)
   :header-rows: 1

   * - figure
     - frozen
     - first patch, repaired
     - second patch, before repair
     - second patch, repaired
   * - cells
     - 21,458
     - 24,420
     - 21,719
     - 21,928
   * - setup WNS at SS
     - +19.3
     - -105.2
     - -91.7
     - +4.1
   * - setup TNS at SS
     - 0
     - -6,958.5
     - -18,979.5
     - 0
   * - hold WNS at SS
     - +25.2
     - +28.9
     - +28.9
     - +28.9
   * - hold WNS at FF
     - +6.3
     - +5.5
     - +6.5
     - +6.5

The frozen column is timed on its extracted parasitics and the others on
global-route estimates, so the gap between them is partly that of the
estimate. Setup at FF is not reported by this stage.

The top's patch was previewed with ``make eco-preview-top`` against the
frozen synthesized netlist of ``sbs``, not against its routed database.
The merge's 28 compares were found in the same ways: 11 as nets, 19 taken
into other gates, and 2 only deeper, where five reading gates are rebuilt
from the class bit behind an ``XOR2`` and ``XNOR2`` select. The fallback
keeps the frozen lowest-bank encoder and replaces each of its outputs by
``first1 | (!any1 & lowest)``, where ``first1`` marks the lowest valid
class-1 bank (44 cells). With 31 majority gates, 20 rebuilt terms, 22
inverters and the eight ``merge_priority`` flops, the top's patch adds 125
cells against the goal of 135 and removes none. All 10,605 register inputs
and ports match the patched netlist on 4,096 vectors. The frozen netlist has
no scan chains, clock tree or hold buffers, so the count on the routed top
can change slightly.

The following steps were not run: the bank's detailed route, its final
views and sign-off, the top's patch on its routed database (including the
scan hook-up of the new flops, which the new script keeps from the first
patch but has not run), and the equivalence check.

The ECO on the signed-off bank
------------------------------

The ECO stage ran on the bank of commit 2ecc1f7 after that bank's SIGNOFF
PASS (``make eco-final-bank eco-gds-bank eco-abstract-bank ECO_THREADS=1
ECO_CPUS=14``, one thread beside the top's route). The patch added 261
cells and took 18 spares (279 nets, 1,672 pins, none removed). The detailed
route started at 6,340 violations and ended at 0, and the final stage read
setup +6.5 ps at SS and hold +8.4 ps at FF. ``signoff run
signoff/sbs_bank_eco.toml -j 1`` then failed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 77 s
   FAIL  equiv        5 of 6 items passed, 323 s
         fail registers: 93 of 2065 registers' next states differ from the synthesised netlist: u_tree.stage2_index[10], ...
   FAIL  rtl          5 of 6 items passed, 973 s
   FAIL  gatesim      8 of 10 items passed, 1300 s
         fail final/test=ties: ... BENCH FAIL 9 errors
         fail final/test=classes: ... BENCH FAIL 20 errors
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sbs_bank_eco (not signed off): 26 passed; failed: gatesim, equiv, rtl, record

Slack, electrical, routing, DRC, LVS and the frozen pins, pin order and
outline passed. The sign-off counted 457 cells added (goal 534), 0 removed,
103 resized, 17 moved and 15,442 nets rerouted, so the route redrew most of
the partition. The 93 registers are ``u_tree.stage2_index`` and
``u_tree.stage2_priority``, which the stage 1 trees load. The ``ties`` run
shows the fault on the gate netlist::

   ERROR cycle 389 candidate for link 3: got slot 152 ts 4095 pri 0, expected slot 232 ts 4095 pri 1

With equal timestamps the class-0 cell won. The patch finds each compare
in the frozen netlist by its value on 4,096 vectors, and drew the shared
part of the vectors by bus bit. The stage 1 timestamps are packed in one
bus (``u_tree.stage1_timestamp``, 12 bits a node), so two nodes never tied
on the vectors, and the patch took nets that equal the compare everywhere
except on a tie. Its own check against the patched netlist passed for the
same reason. ``eco/cone_patch.py`` now draws the shared words by 12-bit
field and stops when any compare ties on fewer than 1 in 16 vectors. A
copy with the vectors drawn by bus bit as before stops at that check::

   cone_patch: FAIL, stage1_tree[0].stage1_group[0] older_1_0 ties on only 3 of 4096 vectors

With
those vectors the patch finds 91 compares as nets, 57 taken into other
gates and 1 only deeper, and then stops::

   cone_patch: FAIL, no cell gives the class side of _21049_ for stage1_tree[7].stage1_group[1] older_3_0

That compare lies inside an OA221 (``_21049_``) with no net of its own,
and its class side is a function of four inputs that no single cell gives.
Two of the kept pins also carry other compares (``older_2_0`` and
``older_1_0``) that the patch rewires, and the class side had been built
from frozen nets of the same value, which read those compares unpatched.
The deep takers are now patched after every other compare, read their kept
pins as rewired, and, where no single cell fits, build the class side as
two halves joined by an AO22 on the first class bit. The patch then ends::

   cone_patch: 91 compares have a net of their own, 57 are taken into other gates, 1 deeper, 0 found in no way
   cone_patch: 157 majority gates, 59 rebuilt compares and 1 deep takers patched, 300 cells in all, 751 pins moved
   cone_patch: all 2471 sinks of the patched database match the patched netlist on 4096 vectors

That check is a simulation on vectors, not a proof. The top's preview
(``make eco-preview-top``) also passes it on its 10,605 sinks, with 127
cells added. The sign-off's ``record`` item also needs a row for
``sbs_bank_eco`` in ``runs/signoff.csv``, written by a run with
``--record`` once the rest passes.

The ECO stage was run again on the same signed-off bank with that patch
(``make eco-final-bank eco-gds-bank eco-abstract-bank ECO_THREADS=3
ECO_CPUS=12-14``). Global route and repair read setup +2.2 ps at SS and hold
+6.3 ps at FF on estimates. The detailed route started at 6,410 violations
and ended at 0, and the final stage read setup -15.0 ps at SS (TNS -61.1 ps)
and hold +0.6 ps at FF. ``signoff run signoff/sbs_bank_eco.toml -j 8``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 48 s
         fail setup/func/SS: -0.014955 ns, candidate_link_q[0]$_DFF_P_/QN to u_tree.candidate_index[0]$_DFF_P_/D; 10 of 4322 endpoints miss
   OPEN  equiv        5 of 6 items passed, 70 s
         fail registers: 5 of 2065 registers' next states differ from the synthesised netlist: u_tree.stage2_index[44], u_tree.stage2_index[45], u_tree.stage2_index[47], u_tree.stage2_timestamp[142], u_tree.stage2_timestamp[143]
   OPEN  rtl          5 of 6 items passed, 103 s
   FAIL  gatesim      10 of 11 items passed, 160 s
         fail pending/*: nothing fails under the pending row sbs_bank_eco:gatesim: remove the row
   FAIL  goals        1 of 2 items passed, 0 s
         fail cells_added: 561 (at most 534)
   SIGNOFF FAIL sbs_bank_eco (not signed off): 24 passed; failed: gatesim, slack, goals; open: equiv, rtl, record

The gate-level bench now passes every run, ``ties`` and ``classes``
included, so its pending row was removed. The registers that differ fell
from 93 to 5, all of one stage 2 node (node 11: index bits 44 to 47 and
timestamp bits 142 and 143), so one compare of that node's stage 1 group
still takes a term that agrees with the RTL on all 4,096 vectors but not on
every input. Which input that is, the sign-off's equivalence points do not
say; a counterexample from a formal check of that one cone is the next
step. Setup misses by 15.0 ps on the selection path through the patched
trees, where the global route had read +2.2 ps, because the route redrew
most of the partition. The patch itself added 300 cells, and the sign-off
counts 561 added against the goal of 534; the rest come from the ECO
stage's repair, and were not broken down. None of these was fixed in this
session.

The 5 registers of node 11 differ in the index and the top two timestamp
bits only, so the missed inputs are candidates whose timestamps agree in
their low 10 bits and differ in the top two (a quarter or half the range
apart). The field-wise vectors chose one pool for all 12 bits of a field,
so they never drew such a pair. The top two bits of each field now draw
their pool apart from the low bits, and the patch's check also stops when a
compare lies whole quarters apart on fewer than 1 in 16 vectors. With the
vectors of the run above that check fails::

   cone_patch: FAIL, leaf_group[0] older_1_0 ties on 1020 and lies whole quarters apart on 1 of 4096 vectors

On the new vectors one more compare is found only deeper (56 taken into
other gates, 2 deeper), and the patch adds 305 cells. The ECO stage was run
a third time on the same bank (``ECO_THREADS=8 ECO_CPUS=4-11``): global
route setup +4.4 ps, detailed route 6,513 violations at its first
iteration and 0 at its end, final setup +4.1 ps at SS and hold +0.5 ps at
FF. ``signoff run signoff/sbs_bank_eco.toml -j 8``:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 44 s
         fail pending/*: nothing fails under the pending row sbs_bank_eco:slack: remove the row
   FAIL  equiv        6 of 7 items passed, 66 s
         fail pending/*: nothing fails under the pending row sbs_bank_eco:equiv: remove the row
   FAIL  rtl          6 of 7 items passed, 100 s
         fail pending/*: nothing fails under the pending row sbs_bank_eco:rtl: remove the row
   PASS  gatesim      10 of 10 items passed
   OPEN  goals        1 of 2 items passed, 0 s
         fail cells_added: 572 (at most 534)
   figures: ... cell_area_um2=2815.8 ... setup_slack_ns=0.004149 hold_slack_ns=0.000503 ...
   SIGNOFF FAIL sbs_bank_eco (not signed off): 25 passed; failed: equiv, rtl, slack; open: goals, record

Every check of the partition now passes but the cell goal: equivalence
with the patched netlist and the RTL, every slack, the gate-level bench,
DRC, LVS and the frozen pins, pin order and outline. The three FAIL lines
only ask for the pending rows of the earlier runs to be removed, which
was done. The sign-off counts 572 cells added against the goal of 534,
the patch's own 305 and the rest from the ECO stage's repair and route,
not broken down. The hold margin at FF is 0.5 ps. The top's preview on
the same vectors matches all 10,605 sinks with 128 cells added. The top's
ECO has not been run on these partition views.

Cells added: the setup repair without buffering
-----------------------------------------------

The 572 cells that the sign-off counted on the third run were read off
the two databases (the frozen bank and the ECO's final, by instance name,
fill, decap and tap cells aside): 285 from the patch (``eco_*``), 286
buffers from the setup repair's rebuffering (``rebuffer*``) and one clone.
The bank is routed globally in full in the ECO stage, so the repair with
its 5 ps margin worked across the whole partition, not only the patched
cones. The setup repair (``eco/eco_place.tcl``) now sizes and swaps cells
and adds none (``-skip_buffering -skip_gate_cloning``).

Fourth run (``make eco-final-bank eco-gds-bank eco-abstract-bank
ECO_THREADS=3 ECO_CPUS=12-14``, on the same bank and patch):

.. code-block:: text

   figure                   frozen      patched     repaired
   cells                     21238        21523        21522
   hold_buffers                442          442          442
   setup_wns_ss_ps            14.4       -137.3          5.3
   hold_wns_ff_ps             10.2          6.3          6.3
   final: setup_wns_ss_ps -3.5
   final: hold_wns_ff_ps 0.5

The databases now differ by 285 cells added (the patch) and one removed,
against the goal of 534, but the final stage reads setup -3.5 ps at SS on
one endpoint (``u_tree.stage1_timestamp[535]``): the detailed route took
8.8 ps from the global route's estimate, and no stage repairs after the
route. The sign-off was not run on it. The ECO's setup margin at global
route is now 12 ps (``eco_place`` in ``eco/eco.mk``), for both levels.

Fifth run (same command, setup margin 12 ps at global route):

.. code-block:: text

   figure                   frozen      patched     repaired
   cells                     21238        21523        21523
   setup_wns_ss_ps            14.4       -137.3         11.6
   hold_wns_ff_ps             10.2          6.3          6.3
   eco: sbs_bank route violations 0
   final: setup_wns_ss_ps 12.1
   final: hold_wns_ff_ps 0.6

``signoff run signoff/sbs_bank_eco.toml -j 3 --record`` passed every check
and wrote the ECO's row in ``runs/signoff.csv``; its only failures asked
for the pending rows ``sbs_bank_eco:goals`` and ``sbs_bank_eco:record`` to
be removed:

.. code-block:: text

   PASS  frozen       ports, pins, pin_order, outline: 0 changes
         cells_added=285 cells_removed=0 cells_resized=298 cells_moved=23 nets_rerouted=15242
   FAIL  goals        2 of 3 items passed
         cells_added: 285 (at most 534)
         fail pending/*: nothing fails under the pending row sbs_bank_eco:goals: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row sbs_bank_eco:record: remove the row
   figures: ... cell_area_um2=2791 ... setup_slack_ns=0.012092 hold_slack_ns=0.000565 timed_endpoints=8820
   SIGNOFF FAIL sbs_bank_eco (not signed off): 28 passed; failed: goals, record

The ECO changes the one bank master, so all eight partition instances of
the top change with it. The hold margin at FF is 0.6 ps. The mutant run
kept one survivor that the run notes as a control
(``u_sram.read_address[7]`` stuck at 0 in the SRAM's macro select).

With the two rows removed, ``signoff run signoff/sbs_bank_eco.toml -j 3``
on the same build:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=21136 die_area_um2=6508.5 core_area_um2=6198.7 cell_area_um2=2791 wire_length_um=1.3181e+05 power_mw=22.089 period_ns=0.941 setup_slack_ns=0.012092 hold_slack_ns=0.000565 timed_endpoints=8820 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS sbs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The partition's service-class ECO is signed off on its own level. The
top's ECO on these views has not been run.

Metal spacing at short edges
----------------------------

Commit b644072 adds two own decks to every sign-off configuration (the
bank's routing record, section *Metal spacing at short edges*, says why).
The partition's ECO was rebuilt on the rebuilt bank with the same scripts
(``make eco-gds-bank eco-abstract-bank``, 3 threads on CPUs 12 to 14): 285
cells added with 20 spares taken, the route clean (0 violations). ``make
signoff-eco-bank`` on it:

.. code-block:: text

   OPEN  drc          5 of 9 items passed, 654 s
   figures: synth_cells=21136 ... cell_area_um2=2791 ... power_mw=22.089 period_ns=0.941 setup_slack_ns=0.012092 hold_slack_ns=0.000565 ...
   SIGNOFF OPEN sbs_bank_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults

``own/metal_spacing`` passes. ``own/short_edge_spacing`` fails as on the
bank, at via landing pads: M1.S.2 3,859 markers (gaps 18 to 24 nm, 3,350
of them 18 nm), M1.S.4 1,603 (1,725 edge pairs at 19 to 25 nm), M1.S.5 605
(18 to 30 nm) and M3.S.2 960 (all 21 nm). The pending row
``sbs_bank_eco:drc`` lists the miss. Every other check, setup +12.1 ps at
SS and hold +0.6 ps at FF among them, is as before.

``make signoff`` at commit 58a2a99 ran ``signoff-eco-bank`` on the same
layout with the decks of commit 9b9d412, which add M1 to M3 corners, M4
to M7 line ends and M8 and M9 spacings by edge length (the bank's routing
record, section *Metal spacing at short edges*), in 11 minutes:
``SIGNOFF OPEN sbs_bank_eco (not signed off): 29 passed; open: drc``, with
the same figures (setup +12.1 ps at SS, hold +0.6 ps at FF, power
22.089 mW, estimate). Besides the four rules above, with the same counts,
``own/metal_spacing`` fails on 5,336 M1.S.6 corners under 20 nm (19.3 nm,
5,324, or 19.7 nm, 12) and ``own/short_edge_spacing`` on 10 M4.S.3 line
ends on adjacent tracks (15 or 21 nm along x), as on the bank.
