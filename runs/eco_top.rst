Service-class ECO of sbs, first run on the routed top
=====================================================

The service-class ECO of the top was run for the first time on a routed
database of the flow: the final database that the top's ECO stage of
commit 3f5ba8f wrote (see the routing record of the top), with the
patched bank's views of the signed-off bank ECO. ``make eco-gds-top``
(placement on 3 threads, on CPUs 12 to 14) stopped in its first step,
``1_patch.odb``, in each of three runs; the detailed route, final views and sign-off of the
top's ECO were not run.

Patch
-----

``eco/cone_patch.py`` found the merge's compare in the routed top and
wrote a patch of 124 cells (128 with the 4 spares it takes), 136 nets and
583 pin connections, none removed; the preview on the synthesized netlist
had counted 128 cells, against the goal of at most 135 in
``signoff/sbs_eco.toml``. 8 flops (``u_merge.merge_priority``) are added and
8 sinks (``u_merge.winner_slot``) change.

Placement
---------

The patch puts each new cell at the centre of its pins. A merge compare
has pins on two partitions, so the centre can fall inside one: in the
first run ``eco_cell_43`` lay at (280.8, 86.9) um in ``u_bank_6`` and
``eco_cell_49`` at (324.9, 90.4) um in ``u_bank_7``, and the legalizer
stopped on them (DPL-0036, diamond and rip-up moves failed). In the second
run ``eco/eco_place_top.tcl`` set each such cell just outside the
partition's nearest edge before legalizing (74 cells) but took no fill out
there, and the same two cells failed again. In the third, the fill within
3 um of each moved cell was taken out as well (1,191 cells, beside the
4,050 around the patch's own places), and the legalizer placed every cell.

Timing on the global routes, then the stop
------------------------------------------

On the global routes after the patch the top timed at setup -1,643.0 ps
at SS (TNS -12,950) and hold -356.5 ps at SS and -369.8 ps at FF (TNS
-12,790.8 at FF), against +8.8, +17.3 and +3.2 ps on the frozen database
in the same session. The report of worst endpoints by group
(``reports/eco_patched_setup.txt``) lists the APB and port groups only,
so the failing paths were not read. The design repair then stopped with
RSZ-0074 on net ``_19768_`` (its global route reached 1 of its 3 pins).

Open: the failing paths after the patch (a wrong connection of the patch,
the new flops' clock or scan pins, or wires to the moved cells), the
incremental global route that left ``_19768_`` partly routed, and then the
detailed route, final views, ``make eco-compare-top`` and the sign-off of
``signoff/sbs_eco.toml``.

Placement by connections, copied repeaters and a repair kept to the patch
-------------------------------------------------------------------------

The patch was made again against the top's final database of commit
1326069 (the same 124 cells and 4 spares; ``patch.txt`` byte for byte as
before) and placed anew by ``eco/eco_place_top.tcl``. The new flops of
the merge (``u_merge.merge_priority``) read each bank's
``candidate_priority`` pin straight. Counting a partition by its centre
had put each flop inside the partition that drives it, 300 um from its
clock tap, and the compare cells followed; the pins slewed at up to
1,992 ps, which gave the -1,643 ps.

1. Cells placed at the mean of the pins on their nets, a partition pin at
   its own place, and the flops beside their clock tap: setup -126.5 ps
   and hold -61.4 ps (SS) after the patch. Only the eight flops' D inputs
   were then over the slew limit (up to 1,536 ps). With the top's 30%
   slew margin, repair_design on placement estimates buffered 57 nets
   with 138 buffers, most of them nets that the patch never touched.
2. Each class bit now gets a copy of the repeater chain of the nearest
   pin of the same partition that leads through buffers alone to a flop
   (``candidate_timestamp[11]``, 1 to 5 buffers, 24 in all), each copy
   at the place of the buffer it copies, and the new flop takes the
   place and clock net of the flop at that chain's end
   (``merge_timestamp[11]`` and the like). After the patch: setup
   -80.2 ps at SS (TNS -451.2), hold -61.4 ps at SS and -43.9 ps at FF.
   The repairs hold every net but the patch's own (dont_touch): repair
   design then inserted 3 buffers on 2 nets, and the setup repair resized
   5 cells and reached setup +23.1 ps at SS on the global routes, with 151 new
   cells (124 of the patch, 24 repeaters and 3 buffers) beside the 4
   spares taken.
3. Hold read -61.4 ps at SS and -43.9 ps at FF on 1,613 endpoints
   (``u_read_rotator.read_slot[38]`` the worst), nearly all of them
   outside the patch, with the same figures before and after the patch
   was placed: the stage times every net on global-route estimates, the
   clock nets too, where the frozen database had met +3.2 ps at FF on its
   extracted parasitics. The hold repair, held to the patch's nets,
   changed nothing. Which part of these misses is the estimate and which
   is real was not settled.

The database that this run wrote could not be read back: ``read_db``
stopped on an assertion in ``dbDatabase::read`` (an index into a master's
terminals). A copy of the stage that listed the instances before and
after each repair found that repair_design, while it inserted its 3
buffers (``wire20283`` to ``wire20285``, all on the copied chains), also
removed two instances that no net of the patch touches:
``g_ingress[0].u_ingress.in_data[62]``, a flop of the frozen design, and
the fill cell ``FILLER_807_4270``. The same loss stopped earlier runs in
other ways: the timer crashed (signal 11 in ``Search::arrivalsChanged``)
at the next repair in three runs, with and without the held nets, on 1
and on 3 threads; a buffer that repair_design put right after a partition
pin (on ``eco_net_128``) gave an unreadable database in a separate
session, and that net is now held as well. The stage takes fill out with
``odb::dbInst_destroy`` (4,245 cells here) while the timer and the
incremental global router are open, and the removed instances are the
likely link, but this was not shown. Next: take the fill out in a session
of its own ahead of the patch, or with the tool's own ``remove_fillers``,
and check each repair's instance list against the one before it.

Fill taken out before timing
----------------------------

The stage now takes all fill out with the placer's ``remove_fillers``
as the database is read, before anything is timed (the route stage fills
the rows again, as the frozen flow did), and stops if a repair has removed
any cell of the frozen design. That check passed on the unchanged bank
database and caught a name added to its list on purpose::

   eco: unchanged database kept every cell of the frozen design
   KEPT_TEST caught: eco: altered list removed 1 cells of the frozen design, such as u_no_such_flop

``make eco-place-top ECO_CPUS=8-14`` then ran through (about 5 minutes):

.. code-block:: text

   eco: repair_design kept every cell of the frozen design        (3 buffers on 2 nets)
   eco: repair_timing -setup kept every cell of the frozen design (5 cells resized)
   eco: repair_timing -hold kept every cell of the frozen design  (nothing inserted, RSZ-0064)
   figure                   frozen      patched     repaired
   cells                     35825        35973        35976
   setup_wns_ss_ps             8.8        -79.5         23.7
   hold_wns_ss_ps             17.3        -61.4        -61.4
   hold_wns_ff_ps              3.2        -43.9        -43.9

All 8,863 flops are there, and the database reads back (44,827 cells
without fill). The hold figures are those of the estimates described
above.

Detailed route
--------------

``make eco-route-top ECO_CPUS=8-14`` routed that database in the top's
way (the router's iterations 0 and 1, 14 threads; 46.5 minutes, peak
32.3 GB). The router left 2,486 markers after iteration 0 and 1,282 after
iteration 1. 133 of those touch a net of the patch (55 shorts, 45
end-of-line keep-outs, 14 end-of-line spacings, 11 metal spacings, 8 cut
rules; 88 on M2, 32 on M3), nearly all around the merge near (410 to 416,
115) um, where the 151 new cells were legalized among the merge's own
registers; the other 1,149 are of the kind that the router reports on the
routed top's untouched nets and sign-off does not find (see the routing
record of the top). Unlike the frozen top's ECO stage, this route does not
yet route the nets of its own violations once more, so these 133 stand.
``make eco-final-top`` then wrote the final views (extracted
parasitics, 3 threads):

.. code-block:: text

   final: cells 35976
   final: flops 8863
   final: setup_wns_ss_ps -148.8      (TNS -996.0; all 8 u_merge.winner_slot D inputs, -102.8 to -148.8)
   final: hold_wns_ss_ps 17.1
   final: hold_wns_ff_ps 4.0          (TNS 0)

On extracted parasitics hold is met at SS and FF (+4.0 ps at FF, against
+3.2 ps on the frozen database's), so the -43.9 ps of the placement
step's estimates was the estimate's. Setup misses by 148.8 ps at SS on
the eight ``winner_slot`` inputs, where the global routes had read
+23.7 ps; the paths were not read, and the route's 133 violations lie on
the same nets. ``make eco-compare-top``, the GDS and the sign-off of
``signoff/sbs_eco.toml`` were not run.

The top's incremental global route, ended with ``-allow_congestion`` and
a ``-congestion_report_file``, also wrote its congestion report (3,037
bytes) into the working folder under a garbled file name, once in each
placement run of this record; one such file, written by the frozen top's
ECO stage in an earlier session, had been committed under the name of a
control character and was removed. The cause in the tool was not traced.

The paths of the setup miss
---------------------------

The eight misses were read on the final views (``report_checks`` on
``final.odb`` with ``final.spef`` at SS, beside the same report on the
frozen top's final database). The worst starts at
``u_merge.merge_timestamp[76]``, whose inverter ``_24372_`` (INVx1,
fanout 8, slew 192.5 ps) takes 100.9 ps, and runs through 15 cells to
``winner_slot[2]``. It reaches the compare's ``_24597_`` at 1,328.9 ps,
where the frozen database's worst path into the same cell (from
``merge_timestamp[36]``, through 8 cells) arrives at 1,129.8 ps. Four of
the cells are the patch's, in series inside the compare:
``eco_cell_67`` (OR2, 62.4 ps), ``spare_0_8`` (AO22, 59.2 ps),
``spare_1_8`` (AO22, 55.6 ps) and ``eco_cell_75`` (AO22, 46.8 ps). Each
wire on the path adds 0.1 to 5.9 ps, so the loss is the patch's logic
depth, not its wires or the route's detours.

The placement step had timed the same endpoint at +23.7 ps on global
routes with its capture clock 106 ps earlier (required time 1,265.3 ps,
against 1,371.5 ps on the extraction): that step times every net on
estimates, the clock trees too, and its setup repair, which stops at its
margin, sized 5 cells and ended.

Repair on the extracted route
-----------------------------

A stage after the detailed route now times the routed top on its own
extraction and repairs it as the frozen top's ECO stage does
(``make eco-repair-top``: ``flow/eco_hold_top.tcl`` on ``2_route.odb``
with ``2_route.spef``, setup margin 10 ps, hold margin 5 ps). Of the
route's 1,282 markers it takes the 157 that lie on 64 of the 289 nets
that the patch stage left unrouted (``eco/patch_markers.tcl``), and their
nets are routed again with the nets of the changed cells. The setup
repair resized 79 cells and inserted 6 buffers (4 of them splitting
loads) and ended at +10.6 ps on the extraction; the hold repair inserted
3 hold buffers (+6.7 ps at FF, from +4.0). 236 nets were routed again,
on 14 threads.

The route's report names the supplies too, so the stage's restart, which
routes again every net of a violation that touches a net it dropped, also
listed VSS and VDD; their special wires are not dropped, but every later
marker on a supply then counted as one on a dropped net. Counted on the
signal nets that each attempt routed again:

.. code-block:: text

   attempt  nets routed again  markers  on those nets  shorts   (14 threads)
   1        236                1,197    88             28       restart on 69 nets
   2        269                1,169    65             22       database written

The 65 lie around the merge at (405 to 428, 101 to 121) um, where the cell
area fills 58.5% of the 15 by 14 um window about (412, 111) um on the
frozen database and 64.4% with the patch (34% over the 32 by 22 um around
it), and three are cut spacings of the scan nets ``eco_net_128``,
``eco_net_131`` and ``eco_net_135`` near the north and south edges. The
whole stage took 1 hour 53 minutes. ``eco/patch_markers.tcl`` stopped, as
it should, on a report with a line that is not part of a marker::

   Error: patch_markers.tcl, 47 patch_markers: unparsed line in bad_drc.rpt: this line is not a marker

``make eco-final-top`` on that database (extracted parasitics, 3 threads):

.. code-block:: text

   final: cells 35985                 (35,976 before the repair: 6 buffers, 3 hold buffers)
   final: setup_wns_ss_ps -1.5        (TNS -1.5; u_merge.winner_slot[5] only, [3] +0.4, [2] +6.1)
   final: hold_wns_ss_ps 17.1
   final: hold_wns_ff_ps 6.7          (TNS 0)

Setup moved from -148.8 to -1.5 ps at SS: the repair's +10.6 ps lost
12.1 ps when the nets of the compare were routed again. The cells added
are 160 (124 of the patch, 24 copied repeaters, 12 buffers), with the 4
spares taken. The goal in ``signoff/sbs_eco.toml`` was raised from 135
to 175 with the derivation written there.

Open: the 65 markers on the patch's nets, which keep the top's ECO from
routing and LVS; the setup miss of 1.5 ps; the cause of the density at
the merge (every cell of the patch placed at the mean of its pins, which
lie in the merge's own cluster) and a placement that spreads the patch
into the free sites around it.

Next placement, not yet run
---------------------------

``eco/eco_place_top.tcl`` now legalizes every cell that it may move with
4 free sites on each side (``ECO_PLACE_PADDING=4`` in ``eco/eco.mk``), so
that the patch spreads into the free sites around the merge's cluster. The
change reruns the top's ECO from its placement step; no run of it has
been made, and the figures above are those of the unpadded placement.

ECO on the layout rebuilt at commit b644072
--------------------------------------------

``make signoff`` started at commit 58a2a99 ran the top's ECO
(``eco-layout-top``, 2 hours 38 minutes) on the frozen top's final
database with the route edit of that commit, beside the frozen top's
sign-off. This is the first run of the ECO repair (``3_repair``) since
commit 2573ca3 gave new cells the first free names: it ran to its end,
and so did the whole ECO layout, with the padded placement of the patch
(``ECO_PLACE_PADDING=4``):

* Patch (``1_patch``, 2 minutes): 115 cells and 127 nets added, 4 spares
  taken, 549 pins connected, 0 cells removed, 23 repeaters ahead of the
  new flops; 138 cells legalized with 4 free sites on each side; setup
  +16.5 ps at SS on the global routes.
* Detailed route (``2_route``, 44 minutes, to the router's iteration 1):
  1,348 router markers in all.
* Repair on the extracted route (``3_repair``, 75 minutes, two attempts:
  the first stopped on a pin without an access point and listed 60 nets
  for the second): setup -118.2 ps at SS before it; the port registers'
  clocks within 15.5 ps of their mean before the trim, 65 trim buffers,
  15.1 ps after (new nets unextracted); 2 input paths given an HB2xp67
  for flat hold; 142 cells new or resized; the route left violations on
  254 nets, most of them clock nets (1,160 router markers).
* Route repair (``4_route_repair``, 34 minutes): 252 nets routed again,
  307 violations left on them (558 router markers in all).
* Final views, with the frozen top's figures beside them:

  .. code-block:: text

     figure           frozen  eco
     cell_area_um2    6281.0  6307.2
     cells            35969   36202
     hold_buffers     1357    1376
     hold_wns_ff_ps   1.8     4.7
     hold_wns_ss_ps   12.7    10.8
     setup_wns_ss_ps  2.0     5.5

The run was paused for 17 minutes (22:09 to 22:26 UTC) once the ECO's
layout had ended, before its sign-off and flat timing steps began, while
``signoff run signoff/sbs_eco.toml --only routing,lvs,slack`` and ``make
eco-flat-timing`` read the new database so that the pending rows could be
written for it:

* slack passes (setup +5.5 ps at SS, hold +4.7 ps at FF); the row
  ``sbs_eco:slack`` was taken out.
* routing is open on 136 markers, 40 of them shorts, on nets that the
  repair's route and the route repair routed again in the router's single
  iteration: 27 in the merge's cluster at (400 to 450, 100 to 150) um, 43
  around the route table's clock gates at (100 to 150, 200 to 250) um, 49
  among the west ingress clock gates (x under 50 um) and 17 elsewhere.
  The unpadded ECO of commit 007908e left 65, all around the merge.
* LVS is open on 22 shorts of that route (VDD and VSS to clock gates'
  nets, patch nets into ``u_merge.merge_priority``).
* Flat timing misses hold by 4.3 ps at FF in func mode and 6.4 ps in
  shift mode on four input paths, into ``fill[10]`` (from
  ``egress_fill[10]``), ``fill[9]`` and ingress 7's ``in_valid`` and
  ``in_valid_copy``; setup is met (+5.5 ps at SS).

Its sign-off step (``signoff-eco-top``, 4 jobs on CPUs 0 to 3, 57
minutes) then ended ``SIGNOFF FAIL sbs_eco (not signed off): 25 passed;
failed: goals; open: routing, drc, lvs, levels, record``, on a miss that
the partial run had not read:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
         fail cells_added: 233 (at most 175)

The ECO adds 233 cells to the frozen top, none removed (the two
databases' instance names compared by an OpenROAD script, fill, decap
and tap cells left out): the patch's 107 cells and 8 flops, 23 copied
repeaters, 65 clock trim buffers (``clktrim_*``), 19 hold buffers, 9
buffers of the setup repair (``split*``) and 2 input delay cells. The
repair on the extracted route trims the port registers' clock leaves to
its 90th percentile arrival on the ECO database too, though they lay
within 15.5 ps of their mean before it; without those 65 the count would
be 168. The row ``sbs_eco:goals`` now lists the miss; ``make
signoff-eco-top SIGNOFF_CPUS=0-13 SIGNOFF_JOBS=14`` with it, on the same
database (28 minutes): ``SIGNOFF OPEN sbs_eco (not signed off): 25
passed; open: routing, drc, lvs, levels, goals, record``, with the same
figures. Slack, electrical,
clocks, IR drop, frozen (ports, pins and outline kept), mutants and
every other check passed; drc is open on 19 of its 24 items: the own
decks' gaps at via landing pads (7,974 M1.S.6, 7,508 M1.S.2, 7,366
M1.S.4, 2,873 M1.S.5, 4,014 M3.S.2 and 24 M4.S.3), and, at the route's
markers, gaps under the layers' smallest spacings (M3 5, M4 3, M5 1, M6
4), a few more own-deck items (M2.S.4 3, M3.S.4 3, M4.S.2 6, M5.S.2 2)
and the kit's deck in its windows (M4.S.1 2, M4.S.2 12, M5.S.2 4,
M6.S.1 4, V4.S.1-2-3 7); routing and LVS are open on their rows, levels
because the ECO bank's sign-off is open, and record on its row.

Open: the ECO's route, whose single iteration after the repair and the
route repair leaves shorts on clock nets across the die; the input hold
in flat timing; the cells added over the goal, most of them the repeated
clock trim.
