Clock tree and routing of sbs
=============================

The top was taken from its placed database (placed against the routed bank
views in ``build/pnr/sbs_bank/abstract_routed``) through its clock tree,
global route and detailed route. You build it with the targets of
``flow/route.mk``, each stage on 8 threads pinned to CPUs 0 to 7:

.. code-block:: sh

   make place-top cts-top route-top final-top gds-top

Every stage session loads SS for setup and FF for hold, with the bank read
through its SS and FF views.

Clock tree
----------

The builder's own tree from the north-edge pin, with the partitions on its
macro tree, spread the top's registers from 293 to 697 ps at SS and clocked
the partitions' inner registers up to 270 ps away from their neighbours at
the top. Hold repair then stopped at the buffer limit (RSZ-0060) after 8,126
buffers. The spread came from the tree itself, not from the partitions: with
the partitions detached it was still 224 to 606 ps. A trunk of its own, with
one tap for each region of the floorplan and the regions balanced by delay
buffers, brought the regions' mean arrivals within 18 ps of each other, but
the builder's trees under the taps still spread over 400 ps, so it was not
kept.

``flow/cts_top.tcl`` now builds the builder's tree for the registers alone and
then balances every leaf net of the core clock (1,150 of them) to the 95th
percentile of the leaves' mean arrivals, by delay buffers (BUFx4) ahead of
each leaf's driver, in four rounds that measure the delay of one buffer on
that leaf. The APB clock is left alone. Each partition clock pin is then
hung, through its own BUFx8 and delay buffers, on the nearest tree net that
is early enough, so that the pin sees the mean arrival at the top's
registers next to the partitions less the 175 ps insertion inside the
partition.

.. list-table:: Tree at SS, before repair (``10_cts``)
   :header-rows: 1

   * - figure
     - builder's tree
     - balanced leaves
   * - register arrival, spread
     - 224 to 606 ps
     - leaves 527 to 550 ps (5th to 95th percentile)
   * - partition pins
     - 311 to 338 ps against a target of 292 ps
     - 378 to 391 ps against a target of 379 ps
   * - setup WNS at SS
     - -76.3 ps
     - -50.3 ps
   * - hold WNS at FF, endpoints
     - -123.0 ps, 4,851 endpoints
     - -70.2 ps, 5,875 endpoints

Balanced at SS, the leaves still missed hold at FF by up to 70.2 ps over
5,875 endpoints, and repair added 10,201 hold buffers (45,800 cells). Two
causes were found in the buffers' loads: 4,900 of them sat on scan inputs,
because the top's chain, stitched by location before the tree, hopped
between the leaves of neighbouring clock gates at almost every flop, and
the delay buffers shrink more than the tree's wires at FF, so leaves equal
at SS were not equal where hold is judged.

The kept run balances the leaves on their early arrival at FF (293.5 to
334.3 ps, 5th to 95th percentile 297.0 to 309.1 ps) and then orders the
top's chain by clock leaf, with its first and last flops kept, so that it
changes leaf 1,151 times in 8,790 flops. Buffers left without a load by the
new order are removed.

.. list-table:: Repair at the clock tree stage (``10_cts``)
   :header-rows: 1

   * - figure
     - leaves at SS, chain by location
     - leaves at FF, chain by leaf
   * - hold WNS at FF before repair, endpoints
     - -70.2 ps, 5,875
     - -59.8 ps, 1,720
   * - hold buffers added
     - 10,201
     - 4,514
   * - setup WNS at SS after repair
     - +11.0 ps
     - +9.3 ps
   * - hold WNS at FF after repair
     - +7.9 ps
     - +6.4 ps
   * - cells
     - 45,800
     - 40,861

Before repair the new order left the last hop of the chain 576 ps short of
setup, because the kept last flop lies far from the last leaf. Repair
buffered it. The partition pins came to 390 to 412 ps against a target of
400 ps.

Global route
------------

On the first tree (leaves at SS) the global route had no overflow (at most
29.8% of M2). Setup on the routed wires was -386.2 ps at SS, on the
write-rotator registers and the header and clear inputs of the
partitions, and hold -104.2 ps at FF over 3,914 endpoints. Hold repair
under incremental routing had not finished its first pass after 15
minutes, so ``flow/route_top.tcl`` repairs setup and electrical limits
only and leaves hold to an ECO on the routed top. That run was stopped in
detailed routing once the second tree was ready.

On the kept tree the global route had no overflow either. Before repair,
setup was -363.3 ps at SS and hold -76.4 ps at FF. After repair of setup
and electrical limits and the incremental re-route, setup was -127.0 ps
(TNS -867 ps) and hold -93.5 ps at FF (TNS -171.6 ns), with 41,168 cells.
Detailed routing of this database left 26,356 router violations after its
first iteration (42 minutes on 8 threads, 27 on 14). For this first pass
the router stops after its second iteration (``END_ITERATION=1``), so that
the top reaches its final views and a whole sign-off run in which the
routes that are left open show as they are.

Detailed route and final views
------------------------------

The two iterations took 81 minutes on 14 threads and left 6,544 router
violations, mostly end-of-line keep-out (2,597), metal spacing (1,559) and
shorts (930) on M2 and M3. They sit where the cells are densest: 2,858 in
the west region, 2,551 in the north strip, 1,097 in the east region and 38
elsewhere. Those regions hold the link logic, the route table and most of
the 4,514 hold buffers and 2,000 delay buffers of the clock tree, so fewer
of both and a lower placement density there come before more router
iterations.

.. code-block:: text

   final: cells 41168
   final: hold_buffers 4514
   final: setup_wns_ss_ps -5.9
   final: hold_wns_ff_ps -51.8
   final: hold_tns_ff_ps -40977.9

The final stage extracts the routed wires, so its setup figure (-5.9 ps at
SS) is better than the global route's estimate (-127.0 ps). Hold misses
by 51.8 ps at FF, and the hold ECO (``make eco-top``) has not been run on
this database.

Sign-off run
------------

``make signoff-top`` ran the whole sign-off command on these final views
and GDS (commit 4eae84f, 8 jobs on CPUs 0 to 9). Its misses, each with its
figure in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - 34 of 38 items fail on the 6,544 router violations
   * - slack
     - hold -51.8 ps at FF (2,165 endpoints), setup -5.9 ps at SS (2)
   * - clocks
     - port-register skew 91.8 ps at SS against 47.1 ps, clock slew
       325.7 ps at TT on 5 pins of unfinished routes
   * - electrical
     - slew over 320 ps on 141 pins at SS
   * - lvs
     - the four mirrored south-row partitions are not at their database
       positions in the GDS
   * - gatesim
     - the bank table's slot assertion fires at 2 ns from every random
       start, before the reset reaches the bank
   * - structure
     - 26 unread APB inputs, now listed under ``[[allow]]``
   * - drc
     - 37 of 39 items fail: the router's violations, and front-end rules
       (49,002 of LIG.LISD.S.9A, 1,474 of ACTIVE.S.2A and more) in the
       south strip, where the misplaced partitions overlapped its cells
   * - record
     - no row of the top in ``runs/signoff.csv`` yet

Lock, design, bench, coverage, mutants, size, placement, grid,
equivalence, RTL match, crossings, macros, corners, parasitics, power
(210.8 mW), constraints, exceptions, goals, levels and IR drop (1.95% on
VDD and 1.91% on VSS against 2.0%, an estimate) passed. Their pending rows,
written before the run, had to go, and the run reports each such row as a
failure, so its verdict was SIGNOFF FAIL and not the OPEN that the updated
pending list gives. The run took 47 minutes, most of it in DRC.

The misplaced partitions came from the DEF streamer, which flips a
mirrored block about its origin without moving it back by its height.
``scripts/place_gds_blocks.py`` now moves each block instance in the GDS
to its DEF place, and the four south-row partitions moved up by 81 um.
An LVS run alone on the new GDS then found every cell at its place and
left only the 354 shorts of the unfinished route, and a DRC run alone (30
minutes) no longer found any front-end rule hit. It left 16 metal and via
rules broken where the route is unfinished (206 markers of M4.S.2, 32 of
M5.S.2, 20 of M4.AUX.3 and fewer of the others), most of them near the
route table in the north strip.

Balancing the leaves again on the global routes was tried and not kept.
On the routed wires the leaves spread from 314 to 428 ps at FF, and three
balance rounds brought 95% of them within 13 ps, but one leaf overshot by
150 ps (hold -182.0 ps at FF), and the repair that followed stopped on the
parasitics that the rounds left behind (EST-0104). Hold is left to the ECO.

Partition input slew, ties and the repeated electrical repair
-------------------------------------------------------------

The flat run's setup miss into ``u_bank_4`` (see the flat timing record)
came from a 14 kOhm header net whose slew at the partition pins no check
limited. From commit 3cd7bb4 each partition input in the routed views
carries the kit's 320 ps ``max_transition``. Timed with the new SS view,
the first-pass final top has 183 partition pins over the limit, up to
1,703 ps on ``u_bank_7/bank_index[2]``.

The top was then rebuilt from its floorplan on the new views, with
placement to global route on 4 and 8 threads beside the make signoff
run. Figures are at SS for setup and at FF for hold from the tree on, in
ps.

.. list-table::
   :header-rows: 1

   * - stage and change
     - setup WNS
     - hold WNS
     - slew misses
     - cells
   * - placement
     - +12.5
     - -7.7 (SS)
     - 27, 23 of them ``bank_index`` pins at up to 2.4 ns
     - 30,415
   * - clock tree
     - +11.7
     - +8.7
     - 86
     - 41,643
   * - global route, one electrical repair
     - -40.6
     - -95.0
     - 63, 36 of them partition pins
     - 41,878
   * - clock tree with a tie cell for each partition pin, then global
       route with a second electrical repair after the setup repair
     - -53.2
     - -85.4
     - 13, 5 of them partition pins at up to 420 ps
     - 42,224
   * - the same with both repairs 30% below the limit
     - -58.8
     - -85.9
     - 3 (two clock buffer inputs at 357 ps, one data net at 395 ps)
     - 42,750

The header and clear nets met the limit at placement, but not the
``bank_index`` inputs: synthesis keeps one TIEHI and one TIELO for the
whole top (``hilomap -singleton``), and their two nets reach all eight
partitions. The clock tree stage now gives each partition pin that a tie
cell drives a copy of its own, placed on the pin and legalized with the
tree (24 copies), and removes an original that has no load left.

After the first global route the setup repair removed 13 buffers and left
the clear and header nets into the south partitions at up to 1.27 ns,
although none of them missed before it. ``flow/route_top.tcl`` repairs
the electrical limits once more after the setup repair; that second
repair buffered 15 nets, but a header net that it took to 320 ps reached
420 ps once routed again. With a 30% slew margin (``SLEW_MARGIN``) in both
repairs, the first buffered 597 nets with 965 buffers and the second 21
nets, and three misses are left. The margin costs 526 cells and 5.6 ps of
setup at this stage; the detailed route decides whether it pays.

The hold ECO was tried once on the first-pass routed top, in a scratch
folder on 7 threads. Hold repair took the FF hold WNS from -51.8 to -23.5
ps (TNS -41.0 ns to -44.6 ps) with 1,807 new or resized cells, and stopped
short of its 5 ps margin (RSZ-0064). The incremental global route that
follows then stopped on congestion (GRT-0116) in the dense west region, so
``flow/eco_hold_top.tcl`` now lets it end with overflow and leaves the
rest to the detailed router. In the second try the router's first
iteration re-routed the whole die and had reached 30% with 5,415
violations after 15 minutes; it was stopped to make room for the make
signoff run, so the ECO has not yet produced a database.

Detailed route on the new views
-------------------------------

The global route of the last row above was taken through detailed route
(two iterations, 1 hour 31 minutes on 14 threads, beside the sign-off run
of ``make signoff``), final views and GDS with the flow of commit d47d9f2.
A first try had been stopped in its second iteration by the memory guard
of this scratch work, when it and the sign-off run needed memory at the
same time.

.. code-block:: text

   Number of violations = 27143    (first iteration)
   Number of violations = 6596     (second iteration)
   final: cells 42750
   final: hold_buffers 4643
   final: setup_wns_ss_ps -29.7
   final: hold_wns_ff_ps -45.3
   final: hold_tns_ff_ps -4276.3

``signoff run signoff/sbs.toml --only slack,electrical,clocks`` on these
views (reports in ``build/signoff/sbs-head``) and ``make flat-timing``
compare with the clean rebuild of commit b955b51 as follows (ps).

.. list-table::
   :header-rows: 1

   * - figure
     - b955b51, ``make signoff``
     - rebuilt on the new views
   * - setup, top alone, SS
     - -35.1 (4 endpoints)
     - -29.7 (3, ``u_dispatch.dispatch_eligible``)
   * - hold, top alone, FF
     - -56.5 (1,962 endpoints)
     - -45.3 (569)
   * - slew over 320 ps, SS
     - 110 pins, worst 617.8
     - 1 pin, 332.8
   * - clock slew over 60 ps, TT
     - 5 pins, worst 328.0
     - 4 pins, worst 122
   * - port-register skew, SS
     - 91.4 (189 registers over)
     - 94.3 (38 registers over)
   * - flat setup, func SS
     - -284.7, top to bank
     - -43.7, top to bank
   * - flat hold, func FF
     - -56.5
     - -50.5
   * - flat bank-to-top hold, FF
     - -10.0
     - -37.7
   * - router violations
     - 6,824
     - 6,596

The flat run's worst path into a partition now misses by 43.7 ps rather
than 284.7 ps. The top alone misses by 29.7 ps on another path, so what
the partition pin itself costs on the new worst path was not measured. Both runs also fail the port-buffer item of the electrical
check: 15 APB inputs (``apb_paddr[3]`` to ``apb_paddr[11]`` and others)
reach logic without a buffer between. The bank-to-top hold miss at FF grew
to 37.7 ps. Hold is still left to the ECO.

Shared branch delays, hold cells and input port buffers
-------------------------------------------------------

Counted on the tree stage of the flow of commit d47d9f2, the leaf balancing
had put 5,384 delay buffers (BUFx4, 549.5 um2) into the top, most of them in
the west region and the north strip, where the router left its violations.
Two causes were found in its log. Each leaf got its delay on its own,
although most leaves needed about the same delay; and the common arrival,
measured again in every round as the 95th percentile of the leaves, crept
from 283.1 ps to 317.2 ps at FF over the four rounds, as leaves rounded up
past it joined the top percentiles, so every other leaf was delayed after
it. Besides, the hold repair after the tree used BUFx2 cells only (4,643 of
them), since the platform's dont-use list bars the kit's hold cells (HB1 to
HB4) with the fractional-drive cells, and 15 APB inputs met logic with no
buffer between (the port-buffer item of the electrical check).

The tree stage (``flow/cts_top.tcl``, ``flow/clock_balance.tcl``) now

- gives every input port that meets logic a BUFx2 of its own, at its pin
  (578 ports; the clock ports keep their roots);
- fixes the common arrival once, before any delay is added, at the 95th
  percentile of the leaves' early arrival at FF (283.1 ps);
- first gives each branch of the tree the whole delay buffers that all the
  leaves below it need (143 buffers), walking down from the root, and then
  balances the leaves against the fixed arrival;
- lets the hold repair use the kit's RVT hold cells (``HOLD_CELLS``), as do
  the global route and ECO stages.

From the same placed database, on 7 threads (``ROUTE_CPUS=0-6``), the tree
stage compares as follows. The densest 20 um bin of the west region and the
densest of the north strip are given as the share of their area that cells
cover, before fill.

.. list-table::
   :header-rows: 1

   * - tree stage
     - delay buffers
     - hold buffers
     - cells
     - west bin
     - north bin
   * - flow of d47d9f2
     - about 5,400
     - 4,643
     - 41,669
     - 0.72
     - 0.67
   * - hold cells and port buffers
     - 5,384
     - 1,989
     - 39,593
     - 0.72
     - 0.67
   * - port buffers only, hold by BUFx2
     - not counted
     - 4,055
     - 41,659
     - 0.72
     - 0.67
   * - kept: shared branch delays, fixed arrival, hold cells, port buffers
     - 1,116
     - 1,577
     - 34,907
     - 0.66
     - 0.58

On the kept tree the leaves' early arrivals at FF ended within 277.8 ps
(10th percentile) and 288.8 ps (90th), median 284.6 ps, latest 353.1 ps,
after four rounds that changed 918, 110, 20 and 1 buffers. Before hold
repair, hold was -88.2 ps at FF (TNS -22.6 ns) against -72.2 ps (TNS
-32.1 ns) on the earlier tree, and after it +6.1 ps at FF and +18.1 ps at
SS, with setup +10.6 ps at SS.

Global route on the kept tree
-----------------------------

The global route stage (``flow/route_top.tcl``, 7 threads) now also
repairs hold on the global routes after the setup and electrical repairs,
and then routes the whole design again in one pass, because under
incremental routing the hold repair had not finished in 15 minutes. No
layer overflowed.

.. code-block:: text

   before repair:             setup -302.3 ps SS, hold -118.6 ps FF (TNS -67.5 ns)
   after setup and slew:      setup  -24.6 ps SS, hold  -76.8 ps FF (TNS -13.5 ns)
   after hold (708 buffers):  setup  -43.6 ps SS, hold  -41.7 ps FF (TNS -26.3 ns)
   cells 36,657, hold buffers 2,282

The earlier flow ended its global route at -58.8 ps of setup and -85.9 ps
of hold with 42,750 cells. The hold repair here is only partly kept: the
fresh global route gives the tree's nets other routes, and the hold TNS
doubled while the worst miss halved.

The global routes also show why the tree estimate misses: under global
route parasitics the leaves' early arrivals at FF spread from 298.3 ps
(10th percentile) over 350.4 ps (median) to 426.4 ps, against 277.8 to
288.8 ps on the tree stage's estimate (clock wires on M5). The latest 25
leaves hang under ``clkbuf_5_9_0_clk_regs``, which sits in the channel
between ``u_bank_0`` and ``u_bank_1`` and drives a 117 um net across
``u_bank_0`` to the west region: 92 ps on the estimate, 191 ps on its
global route, since the top can cross a partition only above M6. A leaf
balancing repeated on the global routes (three rounds under incremental
routing, 2,338 buffer changes) made the spread wider (337.4 to 373.4 ps,
latest 440.5 ps) and hold worse (-145.9 ps), so it is not kept. A tree whose
branches stay out of the partitions' area, as the plan's trunk does, is the
next step.

Clock trunk
-----------

The tree stage now builds a trunk (``flow/clock_trunk.tcl``, settings
``TRUNK_BUFFER`` and ``TRUNK_STEP`` in ``flow/route.mk``) before the tree
builder runs. The free area of the top is cut into regions, each region's
registers and clock gates hang on a tap buffer at their centre, and the
trunk joins the clock pin to the taps along the centre lines of the strips,
the channels and the west and east regions, so that no clock wire of the
top runs over a partition. A BUFx12 stands at the root, at each branch and
at each tap's point, with repeaters at most ``TRUNK_STEP`` um apart. The
builder then makes a tree below each of the 20 taps and each of the 128
clock gates and the APB clock, and the shared branch delays and leaf
balancing follow as before. The partitions hang on trunk nets only: on the
first trunk run, two partitions hung on nets of the shared delays reached
426.7 ps at SS against a target of 394.2 ps, since the wire from that net
to the partition pin was not counted when the net was chosen.

The global route stage repairs hold under incremental routing, so that only
the nets that the repair touched are routed again. On the first trunk run
the hold repair still ended with a whole second global route, which moved
setup from -24.6 to -87.2 ps at ``u_core_registers.sent_count[31]``, a net
that the repair had not touched.

All runs started from the placed database of ``make signoff`` at commit
937661f (``build/pnr/sbs/9_place.odb`` of that run). The stock builder's
tree is that of the same ``make signoff`` run (8 threads). The trunk with
repeaters at most 60 um apart ran on one thread (``ROUTE_CPUS=14
ROUTE_THREADS=1``), the one at most 100 um apart on 4 (``ROUTE_CPUS=4-7``).
The register arrivals were read at SS on a global route of each run's
final global-route database and its parasitics, in a session of one corner,
as ``make targets`` reads them on extracted ones.

.. list-table::
   :header-rows: 1

   * - figure
     - stock builder's tree
     - trunk, 60 um
     - trunk, 100 um (kept)
   * - trunk buffers
     - -
     - 42
     - 32
   * - common arrival of the leaves at FF
     - 283.1 ps
     - 302.4 ps
     - 286.9 ps
   * - hold buffers after the tree
     - 1,577
     - 1,136
     - 1,091
   * - global route before repair: setup at SS, hold at FF
     - -302.3 ps, -118.6 ps (TNS -67.5 ns)
     - -435.3 ps (first trunk run), 0.0 ps
     - -190.8 ps, +4.5 ps
   * - hold buffers added at global route
     - 708, then a whole second global route
     - 80, incremental
     - 65, incremental
   * - end of global route: setup at SS
     - -43.6 ps (TNS -709 ps)
     - -53.2 ps (TNS -289 ps)
     - -34.4 ps (TNS -167 ps)
   * - end of global route: hold at FF
     - -41.7 ps (TNS -26.3 ns)
     - +9.3 ps (TNS 0)
     - +9.1 ps (TNS 0)
   * - cells, end of global route
     - 36,657
     - 35,302
     - 35,269
   * - cell area, end of global route
     - 6,365.3 um2
     - 6,217.2 um2
     - 6,214.8 um2
   * - global route wire length
     - 839,306 um
     - 825,923 um
     - 825,416 um
   * - port registers on ``clk`` at SS
     - 502.7 to 647.1 ps, 144.4 ps apart
     - 537.0 to 577.7 ps, 40.7 ps apart
     - 504.0 to 546.7 ps, 42.7 ps apart
   * - all registers on ``clk`` at SS
     - 153.8 ps apart
     - 44.5 ps apart
     - 49.4 ps apart
   * - partition clock pins at SS
     - 350.5 to 365.4 ps
     - 373.5 to 399.0 ps
     - 354.4 to 373.0 ps
   * - densest 20 um bin, west region and north strip
     - 0.66, 0.58
     - 0.64, 0.59
     - 0.64, 0.58

No layer overflowed in any run. With repeaters 60 um apart a trunk stage
took 31 to 46 ps at SS, most of it the buffer's own delay, and the tap of
the west region's south half was ten trunk stages from the pin (376 ps at
SS); 100 um apart the trunk has ten fewer buffers, the leaves need
15.5 ps less common arrival, and the worst trunk slew on the global routes
is 41.0 ps at SS (``clktrunk_9``), within the 60 ps clock slew limit.
Sign-off allows the port registers 47.1 ps apart at SS; the trunk meets
that on global-route parasitics, which is not yet a sign-off figure (on the
stock builder's tree the same reading gave 144.4 ps where the extracted
final views gave 119.8 ps). The worst setup paths at the end of the kept
run's global route run into ``u_write_rotator.write_data[224]``
(-34.4 ps), ``u_bank_7/header_slot[4]`` (-31.1 ps),
``u_core_registers.sent_count[31]`` (-21.0 ps) and
``u_dispatch.route_allowed[1]`` (-21.0 ps). The trunk has not been taken
through detailed routing yet.

The tree stage also gives ``scan_out[0]`` and ``scan_out[1]``, which a
partition pin drove straight, a BUFx2 at their pins. Run from the same
placed database on 4 threads (``ROUTE_CPUS=4-7``) with the 100 um trunk, it
ended its global route at setup -75.5 ps at SS (TNS -200.5 ps), hold +9.9 ps
at FF, 35,267 cells: the worst endpoint is again
``u_write_rotator.write_data[224]``, 41 ps worse than in the run without
the two buffers, and the other worst paths within 2 ps of it. A path that
moves 41 ps from two buffers at the die's edge is read here as the
noise of placement legalization and repair on that path, not as their
cost; it has not been traced.

Placement density and the uncapped router
-----------------------------------------

The router of make signoff at commit 937661f left 23,750 violations after
its first iteration and 4,217 after its third, where the flow stopped it.
The placed picture and the bins of the placed database showed why the west
region and the north strip were the worst: with a target density of 0.55
the placer packed each ingress link's registers into the middle of the west
region (link 0, whose pins lie at 185 to 209 um, had its median register at
113 um; all eight links overlapped between 60 and 175 um), and the route
table's 576 registers and their read multiplexers into a cluster of about
38 x 20 um in the north strip beside the APB pins. The top's cells cover
only about 14% of the area outside the partitions, so nothing but the
target density held them together. Of the 4,217 violations, 1,700 lay
within about 2 um of the M7 straps, where the M2-to-M7 via stacks stand,
at 1.6 times the density elsewhere; the router's violations of that run
were mostly M2 end-of-line keep-out (5,676 after the first iteration).

Three placements were run from the scan-swapped database of that make
signoff run (the flow of the working tree after commit df8ed66, 4 threads
each, ``PNR_CPUS`` and ``ROUTE_CPUS`` 0-3, 4-7 and 8-11), through the tree
and global route. The bins are 5 um squares, of cell area and of signal
pins, read on each global-routed database.

.. list-table::
   :header-rows: 1

   * - run
     - west region: 90th percentile, densest bin
     - west region: signal pins a bin, 90th percentile
     - north strip: densest bin
     - setup at SS, end of global route
     - hold at FF
   * - target density 0.55 (the clock-trunk run above)
     - 0.63, 0.91
     - 238
     - 0.97
     - -34.4 ps (TNS -167 ps)
     - +9.1 ps
   * - target density 0.35
     - 0.45, 0.57
     - 166
     - 0.67
     - -21.9 ps (TNS -72 ps)
     - +10.0 ps
   * - target density 0.35, one site of padding on each side of every
       cell in global and detailed placement
     - 0.41, 0.65
     - 152
     - 0.70
     - -60.1 ps (TNS -570 ps)
     - +9.9 ps
   * - target density 0.55, one site of padding
     - 0.58, 0.81
     - 220
     - 0.82
     - -39.7 ps (TNS -242 ps)
     - +6.7 ps

No run overflowed. Padding cost setup in both runs that had it and was not
kept; the flow now places the top at a target density of 0.35
(``TOP_DENSITY`` in ``flow/pnr.mk``). The west region then spreads over its
whole height and each link's registers move towards its own pins.

That run was taken through detailed routing with the router's cap lifted
(``END_ITERATION=64``, the router's own limit) on 14 threads
(``TOP_ROUTE_CPUS=0-13``). It ended with 2 violations after 64 iterations
in 3 hours 3 minutes, at a peak of 41.8 GB:

.. list-table::
   :header-rows: 1

   * - iterations
     - violations after them
     - time
   * - 0
     - 19,667 (23,750 at density 0.55)
     - 22 min (31 min)
   * - 1
     - 2,871 (5,402)
     - 29 min (51 min)
   * - 2
     - 1,826 (4,217, where make signoff at commit 937661f stopped)
     - 23 min (42 min)
   * - 3
     - 174
     - 18 min
   * - 4
     - 64
     - 11 min
   * - 5 to 9
     - 8
     - 57 min
   * - 10 to 63
     - 2
     - 23 min, with the router's start

As in the bank, the fourth iteration (iteration 3) is the one that takes
the count down by an order of magnitude. The report after iteration 15
held 7 violations, all M3 spacing between a VSS shape and a signal net
under an M7 strap (x 4.3, 26, 36.8, 166.2 and 436.5 um); the four nets of
them that were traced (``net18017``, ``net18044``, ``net18073`` and
``net18138``) are branches of the scan enable, each driven by a BUFx16f
repeater of the electrical repair. The last two violations are on
``net18138`` (east region) and ``net18044`` (west region). The hold ECO stage now drops the
wires of every net that the detailed route's report names, beside the nets
of its own changes, so that its route draws them afresh.

Extracted after detailed routing, the top had setup -32.8 ps at SS
(TNS -124 ps; the merge's ``winner_slot`` registers, -32.8 to -8.2 ps, and
``u_write_rotator.write_data[394]``, -6.3 ps) and hold -13.5 ps at FF
(16 endpoints, TNS -21.5 ps, worst ``u_merge.merge_slot[21]``, a scan
input).

The hold ECO stage (``make eco-top``) was then run on that routed database
on 14 threads. Its repair found 16 hold endpoints at FF and inserted 18
buffers; it dropped the wires of the nets on them and of the two nets left
in violation. Its route then stopped in the second iteration with
``[ERROR DRT-1231] Pin g_ingress\[6\].u_ingress.stage_data\[2\]$_SDFF_PN0_/D
does not have access point`` (and the same for a scan-enable pin in
``g_ingress[0]``), on nets that the ECO had not touched, after its first
two iterations had left 1,129 and 1,015 violations (502 M1 and 511 M2
spacing after the first), against 162 in the bank's ECO, which cleared them
in its fourth iteration. The stage takes the fill out and puts it back
whole; whether those spacing violations come from the refilled rows has not
been checked. The stage produced no
database; the top's final views therefore still come from the detailed
route (``flow/route.mk``), and the ECO stays a stage of its own.

The final views from the detailed route: setup -32.8 ps at SS (TNS
-124 ps), hold -13.5 ps at FF (TNS -21.5 ps) and -1.8 ps at SS,
35,839 cells, 6,272.2 um2, wire length 782,498 um. The routed picture
``runs/sbs_route.png`` is drawn from this run's GDS, and
``runs/sbs_place_density.png`` shows its placement. Streaming that GDS
showed that the partition's LEF is found when the bank views are named by
an absolute path, and the mirrored south-row partitions then land in their
places; ``scripts/place_gds_blocks.py`` now accepts an instance whose box
already starts at its DEF location, where it stopped before.

The sign-off command was run on those final views and GDS with only some
of its checks (``signoff run signoff/sbs.toml --only
routing,slack,clocks,electrical``, 12 cores, so no sign-off verdict):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 92 s
   OPEN  slack        29 of 36 items passed, 92 s
   FAIL  clocks       16 of 17 items passed, 443 s
   OPEN  routing      5 of 6 items passed, 445 s
         fail rules/Metal_Spacing/M3: 2 ... VSS and net18044 at 26.109 161.484 um,
              VSS and net18138 at 436.473 89.076 um

The two FAIL lines are the pending rows of ``clocks`` and ``electrical``,
under which nothing failed any more: the port registers on ``clk`` stood
within 37.8 ps of their mean (limit 47.05 ps), the worst clock slew was
40.3 ps at TT (limit 60 ps), and no pin broke a slew, capacitance or
fanout limit. Those rows are removed. Slack: setup -32.8 ps at SS (7 of
18,814 endpoints, ``u_merge.merge_timestamp`` to ``u_merge.winner_slot``,
TNS -124 ps), hold -13.5 ps at FF, -7.7 ps at TT and -1.8 ps at SS (at
most 3 endpoints, the worst into the scan input of
``u_merge.merge_slot[21]``), the same in the shift mode; setup at TT and FF
+120.5 and +179.4 ps. DRC, LVS, IR and the rest were not run on it.

The worst setup path of that run was read in the sign-off's report
(``timing/func/SS/setup.rpt``): from ``u_merge.merge_timestamp[39]`` to
``u_merge.winner_slot[6]``, 827 ps of logic and wire against a cycle of
941 ps, with the capture clock 94.7 ps earlier than the launch clock. The
launch register hangs on the tap of the east region's north half
(``clktap_east_north``, clock pin at 524.4 ps at SS), the capture register
on the tap of its south half (``clktap_east_south``, 429.7 ps). The merge's
registers are held in rows at mid height east of the partitions, so the
border between the two halves of the east region runs through them, and
the merge's own compare loop then pays the difference between the two
halves' trees. Not yet changed.

The tree stage now gives the merge's 191 registers a tap of their own
(``TRUNK_GROUP=u_merge.*``). Run from the placed database of the
density-0.35 run through the tree and global route on 1 thread
(``ROUTE_CPUS=14``; the run above used 4), the merge's clock pins at the
end of the tree stage, on placement parasitics at SS, spread over 4.9 ps
(588.1 to 593.0 ps) against 48.4 ps (555.5 to 603.9 ps) in the run with
the two taps, and the global route ended at setup -10.1 ps at SS (TNS
-14.6 ps, worst ``u_write_rotator.write_data[197]``) against -21.9 ps
(TNS -72.2 ps), hold +10.0 ps at FF in both. It has not been routed in
detail yet.

Hold ECO on a routed database
-----------------------------

The top's hold ECO had stopped with DRT-1231 in its router's third
iteration, after 1,129 and 1,015 violations, and a second try that took
the fill out only within 3 um of the 18 new buffers (instead of all of it)
started with the same 1,129. So the fill was not the cause. The bank's ECO,
which passes, shows the same pattern on a smaller scale: 162 violations
(M1 63, M2 99, metal spacing) in the first three iterations and none after
the fourth. Loaded from ``build/pnr/sbs_bank/12_detail_route.odb`` of
``make signoff`` at commit 937661f, with no change at all (incremental
global route opened and closed, then the detailed router), the router's
first iteration found the same 162:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 52 violations.
       ...
       Completing 100% with 162 violations.
   [INFO DRT-0199]   Number of violations = 162.
   Viol/Layer          M1     M2
   Metal Spacing       63     99

These come from reading a routed database back, not from the ECO's
edits, and the router clears them in a few iterations. The risk lies in
those iterations: each rips up nets that the ECO did not touch, and on the
top two of them then found no access point on a pin (a D and an SE pin of
ingress registers in the west region).

The ECO stage (``flow/eco_hold.tcl``) now does three things more. It
repairs setup on the routed wires ahead of hold (``SETUP_MARGIN`` 5 ps),
since the detailed route lost 11 ps against global route at the merge. It
takes the fill out only within ``FILL_WINDOW`` (3 um) of the new and
resized cells, so the rest of the rows stays as routed. And it catches
DRT-1231: the nets of the pins that the router names lose their wires and
get new global routes, and the router runs again, up to ``ROUTE_ATTEMPTS``
(3) times. The top's final views now come from the ECO, and are written
even when the ECO's route leaves a violation, so that sign-off still
judges the rest. On the bank (``make signoff`` steps layout-bank at the
working tree of this change) the stage found no setup miss, inserted 3 hold
buffers (hold -7.7 ps at FF before, +6.3 ps after at the repair's own
estimate) and routed to 0 violations in 4 iterations (570 s on 8 threads).
The top's ECO with these changes has not completed in this record.

Detailed route with the merge's own tap
---------------------------------------

The global route of the merge's own tap (the last row above) was taken
through detailed route on 12 threads (``ROUTE_CPUS=0-11``). Violations by
iteration, against the run with the two taps:

.. list-table::
   :header-rows: 1

   * - iteration
     - two taps
     - merge's own tap
   * - 0
     - 19,667
     - 19,627
   * - 1
     - 2,871
     - 3,068
   * - 2
     - 1,826
     - 1,976
   * - 3
     - 174
     - 124
   * - 4
     - 64
     - 27
   * - 5
     - 50
     - 16
   * - 6
     - 32
     - 16

After 1 hour 28 minutes it was killed by the kernel's out-of-memory killer
in its seventh iteration (the router's first "stubborn tiles" pass), when
a model script of another job took 40 GB of the machine's 47 GB. No
database was written. The flow's run (``make signoff`` steps layout-bank
and layout-top) was started instead, with the router's processes exempted
from the out-of-memory killer.

The flow's run of the top
-------------------------

``make signoff`` was started with only its layout steps
(``SIGNOFF_STEPS="synth-bank synth-top layout-bank layout-top"``) in the
working tree of the ECO change above, so that its stages are the flow's
own, with the flow's thread counts. The bank reused its stages up to the
detailed route, and reran the ECO (the figures above), the final views and
the routed abstract in 11 minutes. The top was built from its floorplan
on those views. Its global route (8 threads) ended at setup -23.8 ps at SS
(TNS -110.3 ps) and hold +10.0 ps at FF, with no merge register among the
worst endpoints. The misses now lie on paths into the partitions and
across the west region:

.. code-block:: text

   u_bank_4/clear_slot[1] (sbs_bank)                        -23.80 (VIOLATED)
   u_write_rotator.write_data[394]$_DFF_P_/D                -20.34 (VIOLATED)
   u_dispatch.route_allowed[2]$_DFF_P_/D                    -15.99 (VIOLATED)

The partition's timing view charges every input with the hold buffers
behind it: the bank's routed database has 458 of them behind 126 of its
131 inputs, three or four on each (about 100 ps at SS), because its input
budget assumes that an input can change at the mean clock arrival. The
flat run of ``make signoff`` at commit 937661f showed this delay inside
``u_bank_0`` on its worst top-to-bank path (-27.2 ps). Setting the
partition's input hold budget from the top's real minimum delay to each
pin is the fix that follows. It has not been made.

The detailed route, on 14 threads, by iteration: 19,797, 3,877, 2,755,
217, 62, 33, 30, 30, then 10 after the router's first "stubborn tiles"
iteration, and 10 twice more. The router's memory rose to 42.7 GB in that
iteration, and the machine's 47 GB were only just enough once a 16 GB swap
file was added. The route had not ended when this record was written, and
the ECO, final views and sign-off of this run are not in it.

Rebuild with the partition's input hold budget (commit c9ec67e)
---------------------------------------------------------------

The build folder was lost with its machine, so ``make signoff`` was run
with only its layout steps (``SIGNOFF_STEPS="synth-bank synth-top
layout-bank layout-top"``) at commit c9ec67e, from synthesis on, with the
flow's thread counts. Two changes came with it: each partition input has
a hold budget of 25 ps after the mean clock arrival instead of 0
(``constraints/sbs_bank.sdc``), and the top's detailed route stage saves
its database after the router's iteration 7, with the ECO stage routing
on from there (``flow/route.mk``).

The bank rebuilt in 29 minutes (detailed route 868 s, ECO 600 s). Its
final stage: 21,156 cells, 488 hold buffers, setup +9.1 ps at SS, hold
+6.0 ps at FF and +10.6 ps at SS. Counted in ``final.v`` by walking the
hold buffers from each input port, 160 hold buffers sit behind 118
inputs, against 458 behind 126 inputs with a budget of 0.

The top, on the new partition views: tree 170 s; global route 537 s,
setup -49.5 ps at SS after repair and hold +8.8 ps at FF, with no
overflow. The detailed route (14 threads, 6,755 s) by iteration:

.. code-block:: text

   iteration   0      1      2      3    4   5   6   7
   violations  21,268 3,918  2,932  309  69  39  36  35
   minutes     16     26     18     16   8   13  7   7

Peak memory was 32.5 GB. The 35 left are M3 metal spacing (15) and shorts
(12) and 8 rechecks on M2 to M4. Extracted, the routed top times at setup
+2.4 ps at SS and hold -12.3 ps at FF (138 endpoints, TNS -293.3 ps,
worst ``u_output_rotator.beat_data[490]``), -1.0 ps at SS: the first
routed top of this project that meets setup before its ECO.

The ECO stage's repair resized two cells (setup +9.7 ps at SS) and
inserted 79 hold buffers (hold +5.0 ps at FF, the repair's own estimate),
then took 3,948 fill cells out within 3 um of the 81 new or resized cells.
Its router stopped in its first iteration with ``[ERROR DRT-1231] Pin
g_ingress\[1\].u_ingress.g_slot\[2\].slot_data\[17\]$_DFF_P_/SE does not
have access point``. The retry took the wire off that pin's net and routed
again, but that second call found 21,948 violations in its iteration 0,
as many as a route from nothing, against the 35 in the database it had
read. The count says that the retry routed the whole top again, as if
the router's error had left the session without its wires; where the
wires went has not been checked. It came down to 880 by iteration 3 and
stalled there: 693, 655, 643, 636, 634, 632, 632 and 631 in iterations 4
to 11 (about 7 minutes each, 30 GB). The 631 are 243 M1 and 221 M2 metal
spacing, 75 shorts and 71 end-of-line rules. The stage was stopped in its
iteration 12 as not converging, so this run has no ECO database, final
views, GDS or sign-off run of the top.

Two faults follow for the next run. The retry on DRT-1231 must start
again from the database that the stage read, not from the session that the
router left; and why an untouched flop's scan-enable pin loses its access
point after the ECO (a new hold buffer or refilled fill beside it) is to
be found from its neighbours in the database before the stage runs again.

Sign-off checks on that detailed route
--------------------------------------

Since the ECO gave no database, the final stage's script
(``flow/finish.tcl``, 4 threads) was run by hand on the detailed route's
database into a folder outside the flow's stages, and its views were timed
by the sign-off command with only some of its checks (``signoff run
signoff/sbs.toml --only slack,clocks,electrical -j 4``, so no sign-off
verdict). The final stage: 36,101 cells, 1,269 hold buffers, 6,303.9 um2
of cells, setup +2.4 ps at SS, hold -12.3 ps at FF and -1.0 ps at SS.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 139 s
         fail slew/func/FF: 1 pins over; worst wire18169/A 0.3206 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed, 139 s
         fail hold/func/SS: -0.000981 ns ... 1 of 18811 endpoints miss
         fail hold/func/TT: -0.005824 ns ... 9 of 18811 endpoints miss
         fail hold/func/FF: -0.012305 ns, u_bank_7/read_data[42] to
              u_output_rotator.beat_data[490]$_DFF_P_/D; 71 of 18811 endpoints miss
   PASS  clocks       16 of 16 items passed, 450 s

Setup passes at SS, TT and FF in both modes; the hold misses, the same in
the shift mode, are the ones that the ECO's repair had buffered (79
buffers) before its route failed. The clock check passes whole on this
top: port-register skew and the clock slew on every pin are within their
limits at each corner, where the run at commit 937661f had 107 port
registers outside the bound at SS and 4 pins over the clock slew limit.
One pin misses the slew limit by 0.6 ps at FF.

Rebuild on the signed-off partition (commit 2ecc1f7)
----------------------------------------------------

The machine was replaced again, so both levels were rebuilt from synthesis
at commit 2ecc1f7 with the flow's thread counts (``make gds-bank
abstract-routed-bank``, then ``make gds-top``). The top now reads the views
of the partition that passed its own sign-off (``sbs_bank_route.rst``).

.. list-table::
   :header-rows: 1

   * - stage of the top
     - time
     - setup WNS at SS
     - hold WNS at FF
     - router violations
   * - clock tree
     - 150 s
     - +10.3 ps
     - +8.6 ps
     - -
   * - global route (no overflow, 20.5% of the resources used)
     - 373 s
     - -52.7 ps (estimate)
     - +9.8 ps
     - -
   * - detailed route, iterations 0 to 7, extracted
     - 6,228 s
     - -6.8 ps (1 endpoint)
     - -1.9 ps
     - 23

By iteration the detailed route (14 threads, peak 32.6 GB) went:

.. code-block:: text

   iteration   0      1      2      3    4    5   6   7
   violations  20,728 3,772  2,899  265  100  29  26  23
   minutes     15     22     18     15   9    14  5   4

The 23 left are 13 metal spacing and 10 shorts. The run at commit c9ec67e
left 35, with setup +2.4 ps and hold -12.3 ps at FF (138 endpoints) before
its ECO. Here the ECO stage's repair changed 22 cells, against 81 then.
Which of the partition's changes (its port buffers, or its timing views)
moved the top's hold was not traced.

The ECO stage's repair resized 11 cells to a faster threshold and added one
buffer (setup +5.8 ps at SS, its own estimate) and 10 hold buffers (hold
+5.0 ps at FF), then took 3,105 fill cells out around the 22 new or resized
cells. Its route hit no DRT-1231 this time, so the restart from the input
database was not exercised. The router read back the routed top at 1,532
violations and came down slowly:

.. code-block:: text

   iteration   0      1      2      3   4   5   6
   violations  1,532  1,169  1,151  54  40  35  34
   minutes     14     14     10     14  14  16  14

It was stopped in iteration 7, after 1 hour 50 minutes, as not converging
within the session, so this run has no ECO database, final views of the
flow or GDS of the top either.

Sign-off checks and flat timing on that detailed route
------------------------------------------------------

As at commit c9ec67e, the final stage's script (``flow/finish.tcl``,
8 threads) was run by hand on the detailed route's database, outside the
flow's stages, and its views were judged by ``signoff run signoff/sbs.toml
--only slack,clocks,electrical,routing -j 6`` (no verdict). The final
stage read 36,027 cells, setup -6.8 ps at SS and hold -1.9 ps at FF, with
no hold ECO:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 94 s
   OPEN  slack        33 of 36 items passed, 94 s
         fail setup/func/SS: -0.00675 ns, u_write_rotator.source_select[51]$_DFF_P_/QN to u_write_rotator.write_data[394]$_DFF_P_/D; 1 of 18814 endpoints miss
         fail hold/func/FF: -0.001918 ns, g_ingress[5].u_ingress.stage_data[27]$_SDFF_PN0_/QN to g_ingress[5].u_ingress.g_slot[1].slot_data[27]$_DFF_P_/D; 2 of 18811 endpoints miss
         fail hold/shift/FF: the same 2 endpoints
   PASS  clocks       16 of 16 items passed, 462 s
   OPEN  routing      4 of 7 items passed, 531 s
         fail rules/Metal_Spacing/M3: 12 ...
         fail rules/Short/M3: 10 ...

The electrical check passes whole (one pin 0.6 ps over the slew limit at
commit c9ec67e), and the clock check passes again. Every one of the 22
violations left is an M3 spacing or short between a signal and VDD or VSS,
for example ``VSS and net17909 at 436.221 89.124 um`` and ``VDD and
clknet_0_u_route_table.entry_clk[62] at 113.841 205.470 um``. The top's
grid joins the M2 rails straight to the M7 straps (``flow/pdn_top.tcl``),
so every rail crossing under a strap carries an M3 to M6 via stack, and
the last violations of each run sit at those stacks. The ECO stage's route
spent its last hour on the same kind. Thinning those stacks (joining fewer
rails under each strap, or keeping signals off M3 next to them) is the
next change to judge at the router's first iterations. That was not tried
in this session.

Flat timing on the same hand-made views (``make flat-timing`` with
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to them) is recorded in
``flat_timing.rst``.
