First placement and global route of sbs
=======================================

The top level was placed on the abstract of the placed bank partition and
routed globally once, with ``make groute-top`` on 4 pinned threads. The run
takes about 9 minutes, of which global placement takes 5 and global routing
2.5.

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

The top netlist has 27,272 cells and 8,538 flops. With scan twins the cells
take 4,920 um2, which is 11.4% of the 43,300 um2 outside the partitions.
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

All flops except the six in the two reset synchronizers were swapped for SDFH
(8,532 of 8,538). Chains 0 and 1 already run through the eight partitions in
the RTL. The 8,473 scan flops on ``clk`` form chain 2 and the 59 on
``apb_clk`` form chain 3, stitched by location with 29,248 and 121 um of
wire between flops.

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

Results
-------

Timing is taken at SS with the functional constraints, derates and
uncertainty, ideal clocks at the top, and placement parasitics (global
route parasitics for the second column).

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after global route
   * - setup WNS
     - -519.7 ps
     - -777.1 ps
   * - setup TNS
     - -342.2 ns
     - -486.2 ns
   * - hold WNS (ideal clocks)
     - -7.7 ps
     - not reported
   * - placed cells (no taps), flops, buffers
     - 31,594, 8,538, 6,610
     -
   * - utilization (cells, taps and partitions)
     - 60.6%
     -
   * - overflow
     -
     - 0 on every layer

Of the 400 worst setup endpoints on ``clk``, 394 start at the ``phase``
counter and 6 at ``u_merge.merge_timestamp``:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``phase[2]``
     - ``u_output_rotator.egress_data[142]``
     - -519.7 ps
   * - ``phase[*]``
     - ``u_output_rotator.egress_valid[6]``
     - -517.9 ps
   * - ``u_merge.merge_timestamp[38]``
     - ``u_merge.winner_slot[7]``
     - -517.6 ps

One ``phase`` register drives the selects of the write rotator in the west,
the output rotator in the east and the merge, so its net spans the die. On
the worst path about 1,040 ps of the 1,388 ps arrival is buffers and wire,
before and after the select decode. A copy of the counter in each unit that
uses it, reset together, would remove most of that wire. The merge path has
about 16 levels of logic for the eight-way oldest-first compare and the
winner select, and because the merge flops spread between the partitions'
candidate pins, about 600 ps of its 1,405 ps arrival is buffers and wire.
Both call for RTL changes.

Paths into the partitions meet their budgets with 169 ps or more to spare,
and paths from the partitions to top-level registers with 337 ps or more.
The end of chain 0, from bank 7 to ``scan_out[0]``, misses its half-cycle
output budget by 2 ps.

The first global route removed its overflow in 7 extra iterations and ended
with none. Track use in the strips and channels, from the route guides:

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
     - 33.0%
     - 15.1%
     - 36.4%
     - 3.7%
     - 25.7%
     - 0.0%
   * - south strip
     - 24.6%
     - 7.7%
     - 28.7%
     - 3.1%
     - 20.3%
     - 0.0%
   * - channel between the rows
     - 11.9%
     - 1.7%
     - 7.7%
     - 0.7%
     - 1.8%
     - 0.0%
   * - channels between columns, the highest of three
     - 1.6%
     - 17.4%
     - 0.7%
     - 3.2%
     - 0.2%
     - 0.0%

The strips are less than 40% used on any layer, so they can be narrowed.
Each micron taken off both strips takes 2 um off the die height and, at the
2:1 outline, 4 um off the width, which the west and east regions lose.

.. image:: sbs_place.png
   :width: 600

Unit regions
------------

Without regions, global placement puts each unit where its connections pull
it: the ingress and route table in the west, the output rotator in the east,
the egress schedulers in the north-west beside dispatch and the free map, and
the merge along the south strip between the partitions. A trial that held
the unit flops in west and east fences (``dbRegion`` with a ``dbGroup``)
stopped in global placement::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

so the regions of the plan are not enforced yet. The four spare groups are
kept in the east region at the heights of the merge.

The early sign-off run (``signoff run signoff/sbs.toml --early``) on
``9_place.odb`` ended SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passed. It notes that ``rst_n`` and
``apb_rst_n`` are timed by ``set_max_delay`` alone.

Not run
-------

No clock tree, timing repair, hold repair, detailed route, DRC or IR
analysis was run. Hold was not judged. The partition is timed through views
of a placed database with a trial tree, so every figure across the partition
boundary is an estimate.
