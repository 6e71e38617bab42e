Whole sign-off from a clean checkout
====================================

Commit 937661f
--------------

``make signoff`` ran from a fresh clone of commit 937661f in a build folder
of its own, with an empty home folder and the flow's default CPU sets and
thread counts (placement 4 threads, tree and global route 8, the top's
detailed route 14). It started at 11:17 UTC and ended at 15:53 UTC,
4 hours and 36 minutes, and rebuilt every result of the flow from
committed files on a new machine. Its summary::

   make signoff at commit 937661f68d44, started 2026-12-21 11:17 UTC, finished 15:53 UTC

   step             verdict  time     log
   synth-bank       PASS     0:00:21  build/signoff/logs/synth-bank.log
   synth-top        PASS     0:00:28  build/signoff/logs/synth-top.log
   layout-bank      PASS     0:36:07  build/signoff/logs/layout-bank.log
   layout-top       PASS     2:42:28  build/signoff/logs/layout-top.log
   signoff-bank     PASS     0:15:45  build/signoff/logs/signoff-bank.log
   signoff-top      OPEN     1:17:22  build/signoff/logs/signoff-top.log
   targets          PASS     0:01:35  build/signoff/logs/targets.log
   flat-timing      OPEN     0:11:07  build/signoff/logs/flat-timing.log
   scan-shift-bank  PASS     0:00:14  build/signoff/logs/scan-shift-bank.log
   scan-shift-top   PASS     0:03:54  build/signoff/logs/scan-shift-top.log
   four-state-bank  PASS     0:00:06  build/signoff/logs/four-state-bank.log
   four-state-top   PASS     0:01:27  build/signoff/logs/four-state-top.log

   result: OPEN, not signed off, and the misses stand in signoff/pending

The bank: ``SIGNOFF PASS sbs_bank: 28 passed``, with the same figures as
before to the last digit (setup +19.3 ps at SS, hold +4.1 ps at FF).
Its routed layout picture, ``runs/sbs_bank_route.png`` (M2 to M6, from this
run's GDS, by ``make runs/sbs_bank_route.png``), shows the two SRAMs as
empty outlines, since the kit has no layout for them.

The top: ``SIGNOFF OPEN sbs (not signed off): 23 passed; open: routing,
drc, lvs, slack, clocks, electrical, record``. The gate-level simulation
passed its 22 runs. The top's tree and global route repeated, to the last
digit, the same flow run stage by stage on 7 threads in the build folder
(tree: 34,907 cells, setup +10.6 ps, hold +6.1 ps; global route: setup
-43.6 ps, hold -41.7 ps), and the router again left 23,750, 5,402 and
4,217 violations after its three iterations. Final views: setup -67.5 ps
at SS, hold -19.5 ps at FF (TNS -265 ps), 36,657 cells.

.. list-table:: Open checks of the top
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -57.6 ps at SS (16 of 18,814 endpoints, ingress into
       ``u_dispatch.route_timestamp``); hold -19.5 ps at FF (40
       endpoints, ingress ``in_data`` to ``stage_data``), -17.8 ps at SS,
       -13.4 ps at TT, the same in the shift mode
   * - clocks
     - port registers up to 67.4 ps from their mean at SS against 47.05 ps
       (107 of 1,086), 47.7 ps at TT; clock slew 234.2 ps at TT on 4 pins
       against 60 ps
   * - electrical
     - slew over 320 ps on 4 pins at SS (worst 382.8 ps at
       ``u_merge.merge_timestamp[72]``); ``scan_out[0]`` and ``scan_out[1]``
       driven by a partition pin with no buffer
   * - routing
     - 33 of 37 items, the router's 4,217 violations: 2,084 in the west
       region, 1,449 in the north strip, 682 in the east region
   * - drc
     - 16 of 19 items, on 207 of 1,035 windows: V6.S.1-2-3 with 32,875
       markers at the top grid's M2-to-M7 via stacks, whose V6 cuts stood
       34 nm apart against 45 nm, and metal and via rules where the route
       left violations (M4.S.2 108, V4.S.1-2-3 55 and fewer)
   * - lvs
     - 243 shorts of the unfinished route
   * - record
     - no baseline row for the top

Figures of the top's run: power 206.7 mW (177.3 mW in the eight bank
partitions, each counted with the 22.17 mW of its own run, an estimate on
the typical-only SRAM model), static IR drop 1.95% against
2.0%, fed over the M9 pins (an estimate), wire length 755,274 um. Flat
timing (``runs/flat_timing.rst`` describes the script): setup -57.6 ps
at SS, hold -19.5 ps at FF, bank-to-top hold -11.5 ps at FF, top-to-bank
setup -27.2 ps at SS. Targets, scan shift through every chain and the
four-state simulations passed at both levels.

The V6 markers come from the grid, not the route: the stack that joins the
M2 rails to the M7 straps put its V6 cuts 0.066 um apart. The grid now
spaces every cut of that stack 0.078 um apart (V6 cuts 46 nm apart, read
off the vias of the new grid stage); no sign-off run has seen it yet.

Commit b955b51
--------------

``make signoff`` ran once from a fresh clone of commit b955b51 in a build
folder of its own, with an empty home folder and the flow's default CPU
sets and thread counts (the top's detailed route on 14 threads). It
rebuilt both levels from synthesis to GDS, ran the sign-off command on
the bank and on the top, and then the project's own scripts. It started at
01:59 UTC and ended at 06:06 UTC, 4 hours and 7 minutes. Its summary
(``build/signoff/summary.txt``)::

   make signoff at commit b955b5125934, started 2026-12-21 01:59 UTC, finished 06:06 UTC

   step             verdict  time     log
   synth-bank       PASS     0:00:32  build/signoff/logs/synth-bank.log
   synth-top        PASS     0:00:47  build/signoff/logs/synth-top.log
   layout-bank      PASS     0:45:19  build/signoff/logs/layout-bank.log
   layout-top       PASS     1:39:10  build/signoff/logs/layout-top.log
   signoff-bank     PASS     0:14:32  build/signoff/logs/signoff-bank.log
   signoff-top      OPEN     1:41:53  build/signoff/logs/signoff-top.log
   targets          PASS     0:02:00  build/signoff/logs/targets.log
   flat-timing      FAIL     0:14:26  build/signoff/logs/flat-timing.log
   scan-shift-bank  PASS     0:00:10  build/signoff/logs/scan-shift-bank.log
   scan-shift-top   PASS     0:03:36  build/signoff/logs/scan-shift-top.log
   four-state-bank  PASS     0:00:06  build/signoff/logs/four-state-bank.log
   four-state-top   PASS     0:01:25  build/signoff/logs/four-state-top.log

   result: FAIL, a step failed or could not run

The result is FAIL because flat timing fails on the first-pass top, a miss
that ``signoff/pending`` lists (``flat_timing``); ``make signoff`` does not
read that list for the project's own scripts. The top's sign-off run took
1 hour 42 minutes, against 47 minutes alone, because a detailed route of
the next top ran beside it from 05:11 UTC.

Bank
----

``SIGNOFF PASS sbs_bank: 28 passed``, with the same figures as the run at
commit 9f6042f, to the last digit::

   figures: synth_cells=20602 die_area_um2=6508.5 core_area_um2=6198.7 cell_area_um2=2775.2
   wire_length_um=1.2875e+05 power_mw=22.167 period_ns=0.941 setup_slack_ns=0.019262
   hold_slack_ns=0.00414 timed_endpoints=8820 exceptions=2 excepted_endpoints=0

Top
---

``SIGNOFF OPEN sbs (not signed off): 22 passed; open: gatesim, routing,
drc, lvs, slack, clocks, electrical, record``. The placement and the clock
tree repeated the earlier build exactly (placement WNS -1.6 ps; tree:
40,861 cells, 4,514 hold buffers, setup +9.3 ps at SS, hold +6.4 ps at FF).
The global route stage did not: setup -228.8 ps at SS against -127.0 ps
in the earlier build, with 6,639.7 against 6,639.0 um2 of cells. The stage
checksums do not record the thread count, so the earlier build's global
route may have run on other threads; this is not settled. The detailed
route left 26,605 violations after its first iteration (26,356 before)
and 6,824 after its second (6,544 before).

.. list-table:: Open checks of the top
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -35.1 ps at SS (``u_dispatch.dispatch_link[2]`` into
       ``u_bank_4/header_link[2]``, 4 endpoints); hold -54.0 ps at SS and
       TT, -56.5 ps at FF (1,962 of 18,811 endpoints), ingress and scan
       paths
   * - clocks
     - port-register skew 91.4 ps at SS against 47.1 ps (189 of 1,086
       registers), 61.8 ps at TT, 47.4 ps at FF; clock slew 328.0 ps at TT
       on 5 pins against 60 ps
   * - electrical
     - slew over 320 ps on 110 pins at SS, worst 617.8 ps at
       ``u_write_rotator.write_data[439]``
   * - routing
     - 34 of 38 items, the router's 6,824 violations
   * - drc
     - 16 of 19 items on metal and via rules, most near the route table in
       the north strip (236 of M4.S.2)
   * - lvs
     - 362 shorts of the unfinished route
   * - gatesim
     - the bank table's slot assertion (``sbs_bank_table.sv`` line 85) from
       every random start, before the reset reaches the bank
   * - record
     - no row of the top in ``runs/signoff.csv``

Lock, size, design, placement, structure, crossings, grid, equivalence,
bench, RTL match, parasitics, corners, macros, power (210.9 mW),
exceptions, constraints, SDC, coverage, IR drop, mutants, levels and goals
passed.

Own scripts
-----------

Targets, scan shift through every chain and the four-state checks passed
on both levels (``runs/targets.rst`` is the targets run of this build).
Flat timing failed, as on the earlier build:

.. code-block:: text

   figure              func_SS  func_FF   shift_SS  shift_FF
   setup_wns           -284.7   -38.5     83.5      382.1
   hold_wns            -54.0    -56.5     -54.0     -56.5
   top_to_bank_setup   -284.7   -38.5     4635.7    4759.1
   bank_to_top_hold    23.3     -10.0     23.3      -10.0

The setup miss runs from ``u_dispatch.dispatch_link[2]`` into
``u_bank_4/header_link_q[2]``, through the same kind of slow header net
that the flat timing record explains. This build predates the slew limit
on the partition's inputs (commit 3cd7bb4).

Gate-level simulation of the top after the run
----------------------------------------------

The top's gatesim miss came from the bench, not the RTL. A random start
leaves the registered resets at random values, so for a cycle or two a
bank can leave reset while the top's requests are still random: the table's
slot assertion and, from the all-ones start, the SRAM wrapper's read and
write assertion fired before the real reset arrived. The top's bench now
holds the design's assertions off (``$assertoff``) until the core reset has
been low for 80 cycles, and turns them on (``$asserton``) before it
releases the reset. The RTL is unchanged: a guard register in the RTL,
tried first, changed the bank's synthesized netlist, and a guard that only
simulation reads fails the design check's tool_switches item.

``signoff run signoff/sbs.toml --only gatesim`` on the netlists of the top
in ``build/`` (flow of commit d47d9f2) then passed all 22 runs on the
synthesized netlist and on the final netlist, from three random starts and
from all ones. The top's function checks (lock, design, bench, coverage,
mutants) passed with the changed bench.

Commit 48cc91a, stopped
-----------------------

``make signoff`` from a fresh clone of commit 48cc91a, with ``build/``
linked to the build folder that held every stage, was stopped after a
minute. The clone gives every committed file a new time, and three rules
still went by dates: the extraction that the bank's ECO stage reads
(``12_detail_route.spef``, after ``flow/eco_extract.tcl``), the bank's
routed abstract and the top's GDS. The extraction ran again, and since
the parasitics file carries the time it was written, the checksum of the
bank's ECO stage changed and the stage started again, which would have
rebuilt the bank and then the whole top. Extracted twice from the same
database, the two files differ in their ``*DATE`` line only. Commit
007908e gives the three rules checksums of their inputs' content, as the
stages have; the stage's own checksum and the new ones were written from
the files as they stood, and the databases were kept. The run had also
removed the bank's ECO route report (``reports/eco_drc.rpt``), which the
stage removes before it runs; the bank's whole sign-off of commit 2ecc1f7
had found no routing violation.

Commit 007908e
--------------

``make signoff`` ran from a fresh clone of commit 007908e, with ``build/``
linked to the build folder that held every stage and an empty home
folder, at the flow's default CPU sets. It started at 20:51 UTC. Each
stage's checksum held, so no layout was rebuilt: the syntheses ran again
(their rule goes by dates) and gave the same netlists, and the top's
abstract and the ECO top's GDS, which had never been written, were
written. The steps that had ended by 22:30 UTC, as the run printed them::

   step             verdict  time     log
   synth-bank       PASS     0:00:24  build/signoff/logs/synth-bank.log
   layout-bank      PASS     0:00:01  build/signoff/logs/layout-bank.log
   synth-top        PASS     0:00:37  build/signoff/logs/synth-top.log
   layout-top       PASS     0:00:02  build/signoff/logs/layout-top.log
   scan-shift-bank  PASS     0:00:24  build/signoff/logs/scan-shift-bank.log
   targets          PASS     0:02:45  build/signoff/logs/targets.log
   scan-shift-top   PASS     0:06:08  build/signoff/logs/scan-shift-top.log
   four-state-bank  PASS     0:00:04  build/signoff/logs/four-state-bank.log
   four-state-top   PASS     0:01:36  build/signoff/logs/four-state-top.log
   views-bank       PASS     0:00:40  build/signoff/logs/views-bank.log
   flat-timing      PASS     0:14:14  build/signoff/logs/flat-timing.log
   views-top        PASS     0:06:54  build/signoff/logs/views-top.log
   signoff-bank     PASS     0:19:05  build/signoff/logs/signoff-bank.log
   eco-layout-bank  PASS     0:00:00  build/signoff/logs/eco-layout-bank.log
   eco-layout-top   PASS     0:00:30  build/signoff/logs/eco-layout-top.log
   eco-scan-shift   PASS     0:03:47  build/signoff/logs/eco-scan-shift.log
   eco-four-state   PASS     0:01:10  build/signoff/logs/eco-four-state.log
   eco-flat-timing  FAIL     0:15:13  build/signoff/logs/eco-flat-timing.log
   signoff-top      PASS     1:12:32  build/signoff/logs/signoff-top.log

The frozen design:

- ``SIGNOFF PASS sbs_bank: 28 passed`` (setup +14.4 ps at SS, hold
  +10.2 ps at FF, the figures of commit 2ecc1f7).
- ``SIGNOFF PASS sbs: 29 passed`` on the top's final database of commit
  1326069: setup +5.4 ps at SS, hold +5.9 ps at FF, routing, LVS and DRC
  clean, IR drop 1.945% of VDD (estimate), power 206.1 mW (estimate: 2.5 mW per
  SRAM, typical-only SRAM model).
- Flat timing: setup +5.1 ps at SS (func), hold +5.0 ps at FF (shift),
  top to bank hold +6.6 ps and bank to top hold +7.6 ps at FF.
- Targets: every judged figure passed (``targets.rst``, written by this
  run): SLVT share 19.8% in the bank, 2.9% at the top, 16.9% of the
  205,729 cells of the element.
- Scan shift through all four chains of the top (8,264, 8,256, 8,790 and
  59 flops) and both of the bank, and the four-state check of both
  levels: PASS.

The service-class ECO: scan shift (chain 2 now 8,798 flops) and
four-state passed on the ECO assembly; its flat timing failed on the
top's one setup miss, ``u_merge.winner_slot[5]`` at -1.5 ps in func at
SS (hold +0.6 ps at FF, the bank ECO's own margin), which no row of
``signoff/pending`` lists. ``signoff-eco-bank`` started at 22:23 and
``signoff-eco-top`` waits for it. The rest of the run, read off its
build folder before the machine was replaced (its summary file did not
survive, so the step times are not given):

- ``signoff-eco-bank``: PASS (SIGNOFF PASS on the bank's ECO, 9 minutes).
- ``signoff-eco-top``: FAIL, ``SIGNOFF FAIL sbs_eco: 25 passed``, failed
  routing (4 of 20 items), drc (3 of 5), lvs (6 of 7), slack (35 of 36)
  and record: the 65 router markers and 22 shorts on the patch's nets
  in the merge's cluster, the 1.5 ps setup miss, and no baseline row.
- Result: FAIL, since ``signoff/pending`` listed none of the ECO's misses
  at that commit; the rows now stand there with these figures.

The frozen levels' part of this run was signed off on the RTL before
commit 622897d; that commit changes the top, so its layout and sign-off
are run again.

Commit 58a2a99
--------------

``make signoff`` ran in the working checkout at commit 58a2a99, with
``build/`` linked to the build folder that held every stage, at the
flow's default CPU sets. It started at 19:09 UTC and ended at 23:23 UTC.
Each stage's checksum held but the top's route edit (new at that commit)
and its final views and GDS, which ``make gds-top`` had written before
the run; the top's ECO was laid out anew. Three changes landed while it
ran, each before the step that reads it: commit dcf8e11 took out the row
``sbs:routing`` before the top's sign-off step started (19:27); commit
9b9d412 gave the own decks their new rules before that step's drc began,
after the bank's sign-off step had read the old ones; and the rows of the
top's ECO were written in a pause of the run (22:09 to 22:26 UTC, the
scheduling make stopped by a signal between the ECO's layout and its
sign-off steps) from a partial sign-off run and ``make eco-flat-timing``
on the new ECO database (``eco_top.rst``, section *ECO on the layout
rebuilt at commit b644072*). Its summary::

   make signoff at commit 58a2a990a7de, started 2026-12-26 19:09 UTC, finished 23:23 UTC

   step             verdict  time     log
   synth-bank       PASS     0:00:01  build/signoff/logs/synth-bank.log
   synth-top        PASS     0:00:00  build/signoff/logs/synth-top.log
   layout-bank      PASS     0:00:01  build/signoff/logs/layout-bank.log
   layout-top       PASS     0:00:04  build/signoff/logs/layout-top.log
   signoff-bank     OPEN     0:17:44  build/signoff/logs/signoff-bank.log
   signoff-top      OPEN     1:16:47  build/signoff/logs/signoff-top.log
   targets          PASS     0:02:33  build/signoff/logs/targets.log
   flat-timing      PASS     0:11:54  build/signoff/logs/flat-timing.log
   scan-shift-bank  PASS     0:00:23  build/signoff/logs/scan-shift-bank.log
   scan-shift-top   PASS     0:03:35  build/signoff/logs/scan-shift-top.log
   four-state-bank  PASS     0:00:06  build/signoff/logs/four-state-bank.log
   four-state-top   PASS     0:01:55  build/signoff/logs/four-state-top.log
   views-bank       PASS     0:00:35  build/signoff/logs/views-bank.log
   views-top        PASS     0:07:48  build/signoff/logs/views-top.log
   eco-layout-bank  PASS     0:00:01  build/signoff/logs/eco-layout-bank.log
   eco-layout-top   PASS     2:38:24  build/signoff/logs/eco-layout-top.log
   signoff-eco-bank OPEN     0:11:21  build/signoff/logs/signoff-eco-bank.log
   signoff-eco-top  FAIL     0:56:43  build/signoff/logs/signoff-eco-top.log
   eco-flat-timing  OPEN     0:11:10  build/signoff/logs/eco-flat-timing.log
   eco-scan-shift   PASS     0:03:02  build/signoff/logs/eco-scan-shift.log
   eco-four-state   PASS     0:01:14  build/signoff/logs/eco-four-state.log

   result: FAIL, a step failed or could not run

The top's ECO layout (``eco-layout-top``), where the run of commit
5ca5c52 had stopped on ``invalid command name "NULL"``, ran to its end,
its repair on the extracted route included. ``make signoff`` still exits
with status 2: the ECO's sign-off failed on its cells-added goal (233
against 175), a miss that no row listed then; the row
``sbs_eco:goals`` now lists it, and ``make signoff-eco-top`` with it on
the same database ended ``SIGNOFF OPEN sbs_eco: 25 passed`` (28 minutes
on 14 CPUs). The whole run has not been repeated with that row.

- The frozen bank: ``SIGNOFF OPEN sbs_bank: 28 passed; open: drc`` (the
  decks before commit 9b9d412; setup +14.4 ps at SS, hold +10.2 ps at
  FF).
- The frozen top: ``SIGNOFF OPEN sbs: 28 passed; open: drc, levels``;
  routing 0 violations, LVS, slack (setup +1.9 ps at SS, hold +3.3 ps at
  FF), IR drop and every other check pass (``sbs_route.rst``, section
  *Route edit and the own decks' new rules*).
- Flat timing: setup +9.0 ps at SS (func), hold +5.2 ps at FF. Targets,
  scan shift through all four chains of the top and both of the bank,
  and four-state on both levels: PASS.
- The ECO bank: ``SIGNOFF OPEN sbs_bank_eco: 29 passed; open: drc``.
- The ECO top: ``SIGNOFF FAIL sbs_eco: 25 passed; failed: goals; open:
  routing, drc, lvs, levels, record``; slack passes (setup +5.5 ps at SS,
  hold +4.7 ps at FF). Flat timing on the ECO assembly: OPEN on its row,
  hold -4.3 ps at FF (func). Scan shift and four-state on it: PASS.
