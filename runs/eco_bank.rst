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
