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
