Placement and global route of sbs
=================================

The top level is placed on the abstract of the placed bank partition with
``make place-top`` and routed globally with ``make groute-top``, on 4 pinned
threads. Placement takes about 9 minutes, of which global placement takes 7,
and global routing another 2.

Floorplan
---------

The size of the top follows from the partitions and the strips, not from the
top's own cells. The figures below replace the first estimates of the plan
(416 x 208 um).

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - figure
   * - partition
     - placed bank at 52% utilization
     - 80.352 x 81.000 um
   * - north and south strips
     - about 400 signals on about 460 M4 and 340 M6 tracks
     - 22.14 um
   * - channels between columns
     - column step of 92.016 um (213 steps of 0.432 um), at most 12 um
     - 11.664 um
   * - channel between the rows
     - at most 12 um
     - 11.880 um
   * - die height
     - 2 x 81.0 + 12 + 2 x 22 + 2 x 1.08, rounded up to 1.08 um
     - 220.32 um
   * - die width
     - twice the height
     - 440.64 um
   * - west and east regions
     - 437.184 - 4 x 80.352 - 3 x 11.664 = 80.8 um, 57% west
     - 45.36 and 35.42 um

The top netlist has 26,815 cells and 8,855 flops. Placed, with scan twins
and repair buffers, they take 5,469 um2, which is 12.6% of the 43,300 um2
outside the partitions.
North-row partitions are placed R0 and south-row partitions MX, every
origin on the 0.432 um grid (sites and M5 tracks) and the 0.27 um row grid,
so the partition pins land on the top's M5 tracks. The channels carry soft
blockages, so that only repair buffers go there.

The links sit on the west and east edges in link order, link 0 at the north
end, 552 pins each at a 0.359 um pitch on M4. APB, scan and resets take the
west half of the north edge on M5, and ``clk`` is in the middle of it.

The grid has M1 and M2 rails joined straight to M7 straps (0.544 um every
10.8 um), so M3 to M6 carry no straps in the strips. M8 and M9 straps of 1.6 um
every 21.6 um carry the supply pins on M9, and the M7 straps meet the
partitions' M6 pins through a macro grid. The connections above M6 use cut
pitches of 0.078 um (V6, V7) and 0.114 um (V8) to keep the via spacing rules.

Scan
----

All flops except the six in the two reset synchronizers are swapped for SDFH
(8,849 of 8,855). Chains 0 and 1 run through the eight partitions in the
RTL, in the bank order 0, 4, 5, 6, 7, 3, 2, 1. Both chains enter at bank 0
and leave at bank 1, whose scan pins lie right below the top's scan pins,
and no hop crosses the die. The 8,790 scan flops on ``clk`` form chain 2 and
the 59 on ``apb_clk`` form chain 3, stitched by location with 30,469 and
132 um of wire between flops.

Partition abstract
------------------

The first top run used timing views written from the placed bank without a
clock tree. The views then carry the unbuffered clock net as insertion
delay::

   timing_type : min_clock_tree_path;
   values("873.13837");

and the top charged that delay to every path across a partition boundary::

   913.0 ^ u_bank_0/clk (sbs_bank)
  -873.1  39.9   macro clock tree delay
   -690.6   slack (VIOLATED)

The abstract stage now builds a trial clock tree in its own session
(BUFx4 to BUFx12, clock wires on M5) before it writes the views, and the
insertion became 184 to 244 ps at SS, 135 to 178 at TT and 111 to 145 at FF.
The placement database of the bank keeps no tree.

.. list-table::
   :header-rows: 1

   * - figure
     - views without a tree
     - views with the trial tree
   * - setup WNS after placement
     - -690.6 ps
     - -519.7 ps
   * - setup WNS after global route
     - -971.0 ps
     - -777.1 ps
   * - worst endpoint
     - ``u_bank_0/scan_in[1]``
     - ``u_output_rotator.egress_data[142]``

The first run was made on the previous top netlist (26,975 cells), so its
figures show the effect of the views only roughly.

Setup closure at placement
--------------------------

The netlist with a phase counter in each unit placed with a setup WNS of
-68.5 ps and a TNS of -909 ps. Each later run started again from synthesis
with the fixes that the paths of the previous run called for. Timing is at
SS with the functional constraints, derates, uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - 0
     - phase counter in each unit
     - -68.5
     - -909
     - ``u_dispatch.route_allowed[1]``
   * - 1
     - destination select copies, merge registers held east, bank chain order
     - -49.1
     - -97
     - ``u_dispatch.route_allowed[2]``
   * - 2
     - registered framer idle state for the header select
     - -139.4
     - -73,844
     - ``u_output_rotator.egress_valid[5]``
   * - 3
     - copy of the ingress valid register for the select, local stretch
       register in the core reset
     - +3.7
     - 0
     - ``u_dispatch.route_allowed[2]``

Route lookup
~~~~~~~~~~~~

In run 0 the one-hot ``phase_select`` register that picks the link being
looked up also selected the timestamp, priority and valid bits and the queue
releases, so it reached the destination multiplexer through 210 ps of
buffers and wire. The six destination bits then spread over the whole route
table through another 170 ps of buffers::

     0.0 ^ u_dispatch.phase_select[1]$_DFF_P_/CLK
    77.3 v u_dispatch.phase_select[1]$_DFF_P_/QN
   290.7 v _32756_/B (AO21x1_ASAP7_75t_R)
   526.6 v _32762_/Y (AND3x1_ASAP7_75t_SL)
   696.9 v place10420/Y (BUFx6f_ASAP7_75t_L)
   945.0 ^ u_dispatch.route_allowed[1]$_DFF_P_/D
   -68.5   slack (VIOLATED)

Dispatch now keeps eight copies of the lookup select
(``destination_select``), one for each bit of the route mask. Each copy
forms its own destination, which reads only its own mask bit of the 64
entries, so a select register drives six loads and a destination bit one
eighth of the table. The lookup stays in phase i + 5. This adds 64 flops.

The select then left the path, and the header itself became late. The
ingress picks the header from its register, its stage or its aligner by
``header_now``, which decodes four framer registers and loads every staged
data bit (run 1)::

    85.7 ^ g_ingress[4].u_ingress.in_cell$_SDFF_PP0_/QN
   246.1 v place13411/Y (BUFx2_ASAP7_75t_L)
   387.9 v _31433_/Y (AO21x2_ASAP7_75t_R)
   490.9 v _32958_/C1 (OA222x2_ASAP7_75t_R)
   920.2 ^ u_dispatch.route_allowed[2]$_DFF_P_/D
   -49.1   slack (VIOLATED)

Run 2 registered the framer's next idle state (``header_idle``) for the
select. The path then started at ``in_valid``, which also feeds the framer,
and still crossed 171 ps of buffers before the select (-35.4 ps). Run 3
forms ``header_select`` from ``header_idle`` and a copy of the ingress valid
register (``in_valid_copy``), and uses it for the destination bits alone.
The timestamp and priority go back to ``header_now``. The worst path now
starts at the header data and is lookup logic and the wire from the link to
dispatch::

    67.3 v g_ingress[7].u_ingress.in_data[16]$_DFF_P_/QN
   243.5 v _31477_/Y (AO31x2_ASAP7_75t_R)
   409.1 v place13017/Y (BUFx2_ASAP7_75t_L)
   870.9 ^ u_dispatch.route_allowed[2]$_DFF_P_/D
     3.7   slack (MET)

Assertions check every cycle that ``header_select`` equals ``header_now``
and that each select copy equals the lookup decode. Each was seen to fail
once on a scratch copy of the RTL with a fault put in: ``header_idle``
without the early-start term stops the framing run with
``Assertion failed in sbs_tb.dut.g_ingress[7].u_ingress``, and select
copies decoded one phase early stop the route run at
``sbs_dispatch.sv:126: Assertion failed``.

Merge
~~~~~

Without regions, global placement had put each merge input register next
to the candidate pins of its bank, so bank 7's timestamp sat at
(368.8, 20.8) um in the south strip and the winner at (197.5, 202.8) um in
the north strip. Of the 943 ps arrival, 290 ps was buffers and wire before
the compare and 573 ps the compare and winner select (run 0)::

    79.3 v u_merge.merge_timestamp[84]$_DFF_P_/QN
   265.4 v wire14640/Y (BUFx16f_ASAP7_75t_R)
   369.9 ^ _25488_/Y (INVx1_ASAP7_75t_R)
   942.8 ^ u_merge.winner_slot[4]$_DFF_P_/D
   -59.3   slack (VIOLATED)

The regions of the plan were not enforced. A trial that held the unit
flops in west and east fences (``dbRegion`` with a ``dbGroup``) had stopped
in global placement::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The logic alone fits the cycle, so the wire was moved instead of the logic
shortened. Global placement now starts with the 191 merge registers held
FIRM in rows 12 um wide, 2 um east of the partitions at the middle of the
die (``CLUSTER_FLOPS`` in ``flow/global_place.tcl``), and releases them to
detailed placement. The compare logic gathers between them. The paths from
the bank candidate registers carry wire alone for a whole cycle and take up
the distance. No stage was added, so the selection loop keeps its spare
cycle. The step stops global placement when the pattern matches no
register (``cluster: no register matches no_such_unit.*``) or when the rows
cannot take them all (``cluster: 191 of 191 registers found no row`` at a
width of 1 um), and each stop was seen once in a scratch session.

.. list-table:: Merge paths (worst slack in ps, a dash where not measured)
   :header-rows: 1

   * - endpoint
     - run 0
     - run 1
     - run 3
   * - ``u_merge.winner_slot``
     - -59.3
     - +53.6
     - +53.0
   * - merge input registers
     - -
     - +36.2
     - +89.2
   * - ``candidate_link`` and ``clear_*`` at the banks
     - -
     - +237.5
     - +216.9

The spare groups follow the merge and now sit at (410.8, 107.7 to 112.5) um.

Scan outputs
~~~~~~~~~~~~

Chains 0 and 1 ended at bank 7, whose scan outputs at (374.3, 104.1) um are
about 300 um from the scan pins at (191, 220) um, so the half-cycle output
budget was missed in the functional mode::

   168.5 v u_bank_7/scan_out[1] (sbs_bank)
   386.6 v place13606/Y (BUFx6f_ASAP7_75t_L)
   458.8 v scan_out[1] (out)
   -15.8   slack (VIOLATED)

The chain order fix under `Scan`_ ends both chains at bank 1, about 104 um
below the pins. The port budgets are unchanged. ``scan_out[0]`` and
``scan_out[1]`` now meet them with 139.6 and 163.9 ps, and the inputs into
bank 0 with 200.9 ps.

Core reset
~~~~~~~~~~

Run 2 failed on the synchronous core reset in 1,638 of its 3,000 worst
endpoints::

    97.2 v u_core_reset.reset_delayed$_DFF_P_/QN
   329.9 v _22893_/A (INVx2_ASAP7_75t_L)
   572.0 v _24083_/Y (AOI21x1_ASAP7_75t_R)
  1029.2 v u_output_rotator.egress_valid[5]$_SDFF_PP0_/D
  -139.4   slack (VIOLATED)

The core reset is formed from the synchronizer, the stretch count and
``reset_delayed``. ``reset_delayed`` also resets every link and bank, so it
is placed among them, and the gate waited 475 ps for it before the reset
tree even started. Runs 0 and 1 met these paths only because of where the
register happened to land. A register of its own (``stretching``) now
feeds the gate beside the synchronizer. In run 3 the worst path from the
core reset has 89.2 ps of slack.

Results
-------

Timing is taken on run 3 at SS with the functional constraints, derates,
uncertainty and ideal clocks, with placement parasitics after placement
and global route parasitics after global route.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after global route
   * - setup WNS
     - +3.7 ps
     - -200.0 ps
   * - setup TNS
     - 0
     - -766.6 ps
   * - hold WNS (ideal clocks)
     - -7.7 ps
     - not reported
   * - placed cells (no taps), flops, buffers
     - 30,273, 8,855, 5,841
     -
   * - utilization (cells, taps and partitions)
     - 60.6%
     -
   * - overflow
     -
     - 0 on every layer

After global route 19 endpoints fail. They are the write rotator, the route
lookup, the output rotator and ``scan_out[2]``, and in each the loss is in
long wires that placement repair drove with small buffers::

     0.0 ^ u_write_rotator.source_select[48]$_DFF_P_/CLK
   425.7 v place12377/Y (BUFx3_ASAP7_75t_L)
   627.5 v wire16756/Y (BUFx16f_ASAP7_75t_R)
   805.7 v place12376/Y (BUFx3_ASAP7_75t_L)
   981.7 v place12375/Y (BUFx3_ASAP7_75t_L)
  1070.3 v u_write_rotator.write_data[439]$_DFF_P_/D
  -200.0   slack (VIOLATED)

Three BUFx3 segments of about 30 fF each take 176 to 178 ps on route
parasitics. Timing repair after global route, which the flow does not run
yet, is the next step for these paths. A change of the RTL is not called
for by them.

Track use in the strips and channels, from the route guides:

.. list-table::
   :header-rows: 1

   * - region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - north strip
     - 33.5%
     - 17.4%
     - 40.4%
     - 4.6%
     - 30.3%
     - 0.1%
   * - south strip
     - 24.5%
     - 5.1%
     - 28.7%
     - 2.6%
     - 13.2%
     - 0.0%
   * - channel between the rows
     - 15.7%
     - 1.5%
     - 15.3%
     - 0.8%
     - 8.5%
     - 0.0%
   * - channels between columns, the highest of three
     - 2.3%
     - 15.0%
     - 2.2%
     - 13.0%
     - 0.7%
     - 0.6%

The north strip now carries up to 40.4% of M4, so it can still be narrowed,
but by less than the first route suggested.

.. image:: sbs_place.png
   :width: 600

The merge registers show as the block east of the partitions at mid height,
with the spare cells beside them.

The early sign-off run (``signoff run signoff/sbs.toml --early``) on run 3's
``9_place.odb`` ended SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passed. It notes that ``rst_n`` and
``apb_rst_n`` are timed by ``set_max_delay`` alone. ``make
check-floorplan-top`` passes.

Congestion map
--------------

``make congestion-top`` draws the picture below from the database of the
first global route. The die is cut into tiles of 4.32 um (102 by 51), and in
each tile the length of the route guides on every layer from M2 to M7 is
compared with the length of that layer's tracks. A tile is coloured by its
fullest layer. The figures behind the picture are in
``reports/congestion_map.txt`` next to the database, one tile a line with its
box in database units, its use in percent and the layer.

.. image:: sbs_congestion.png
   :width: 600

The fullest tiles are in the two edge regions, not in the strips. The
script prints the worst one::

   congestion: 279200 route guides on M2-M7
   congestion: worst tile 92.0% on M3 at (408.2, 110.2) um

.. list-table:: Fullest tile of each area (a tile belongs to the area of its centre)
   :header-rows: 1

   * - area
     - fullest tile
     - layer
     - centre (um)
     - tiles at 75% or more
   * - east region
     - 92.0%
     - M3
     - (408.2, 110.2)
     - 42
   * - west region
     - 87.0%
     - M3
     - (19.4, 144.7)
     - 30
   * - north strip
     - 77.2%
     - M2
     - (200.9, 205.2)
     - 6
   * - south strip
     - 66.2%
     - M4
     - (399.6, 19.4)
     - 0
   * - channel between the rows
     - 46.1%
     - M4
     - (399.6, 105.8)
     - 0
   * - channels between columns (channel 3)
     - 40.0%
     - M3
     - (321.8, 118.8)
     - 0

In the east region the vertical demand peaks right east of banks 3 and 7,
where the merge registers are held and the candidate buses arrive. Its tiles
at 75% or more lie from 88.6 to 144.7 um high. In the west region they spread
from 62.6 to 153.4 um high, between 10.8 and 41.0 um from the edge. The north
strip is the fuller of the two strips, with 213 of its 410 tiles above 50%,
mostly on M4 and M2. The south strip is fullest at its east end,
and so is the channel between the rows. Among the channels between columns
only channel 3, between banks 2 and 3 and banks 6 and 7, goes above 30%.

A guide is counted as one track along its layer, so these figures estimate
the demand. They leave out the 25% layer adjustment that the router applies,
and the router itself reported no overflow. Over the partitions only M7 is
free to the top, so those tiles show low use.

Repeater stations
-----------------

No pipeline repeater station was added on any bank's write, read-slot or
read-data path, or on the selection loop. Every bank therefore has the same
depth, and the phases of the specification hold for all eight.

In ``rtl/sbs.sv`` every bank port is wired to its own element of one register
vector, or to one register shared by all eight banks:

.. list-table::
   :header-rows: 1

   * - bank ports
     - register at the other end
     - module
   * - ``write_valid``, ``write_slot``, ``write_data``
     - ``write_valid[b]``, ``write_slot[b]``, ``write_data[b]``
     - ``sbs_write_rotator``
   * - ``read_valid``, ``read_slot``
     - ``read_valid[b]``, ``read_slot[b]``
     - ``sbs_read_rotator``
   * - ``read_data``
     - ``beat_data[b]``
     - ``sbs_output_rotator``
   * - ``candidate_valid``, ``candidate_slot``, ``candidate_timestamp``
     - ``merge_valid[b]``, ``merge_slot[b]``, ``merge_timestamp[b]``
     - ``sbs_merge``
   * - ``candidate_link``
     - ``candidate_link`` (shared)
     - ``sbs_merge``
   * - ``clear_valid``, ``clear_slot``
     - ``winner_valid``, ``winner_slot`` (shared)
     - ``sbs_merge``
   * - ``header_*``
     - ``dispatch_*`` (shared)
     - ``sbs_dispatch``

In the placed database (``9_place.odb``) every signal pin of the eight bank
instances, apart from clock, reset, scan and ``bank_index``, was traced
through buffers and inverters to the register at its other end. Each pin of
each bank reaches the register in the table and no other flop. Only
``candidate_valid`` passes a gate on the way, the AND2 of the synchronous
reset of ``merge_valid``. The request leg runs from the schedulers to the
merge inside the top. The top has 8,855 flops after synthesis and 8,855
after placement, so placement added no register anywhere.

The trace was a query in a scratch session and is not part of the flow, so a
later placement must be checked again.

Not run
-------

No clock tree, timing repair, hold repair, detailed route, DRC or IR
analysis was run, and hold was not judged. The scan chains were not shifted
in simulation, so the new bank order is checked only by the chain trace of
``make check-floorplan-top``. Placement leaves seven slew violations. Two
are the ``D`` and ``SETN`` pins of ``u_core_reset.u_sync.capture_n`` at
478 ps, on a tie net that repair leaves alone, which calls for a tie cell of
their own. Five are on the long wires from the banks to the merge inputs,
up to 353 ps. The partition is timed through views of a placed database with
a trial tree, so every figure across the partition boundary is an estimate.
