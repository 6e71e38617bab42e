First placement of sbs_bank
===========================

The bank partition was placed from its first synthesized netlist with
``make place-bank``, on 4 pinned threads. Every stage ran from the
floorplan to detailed placement, and the run takes 2 to 4 minutes, most of it
in global placement (95 to 190 s, depending on the load of the machine).

Floorplan
---------

The netlist has 20,602 cells, 2,065 flops and 2 ``fakeregfile_128x64``
macros. Counted with each flop at the size of its SDFH scan twin, the cells
take 2,650 um2 and the macros 562 um2. At the starting utilization of 52%
that asks for a core of 6,176 um2. The core is square, and the die adds
0.864 um at the sides and 1.08 um at top and bottom, rounded up to steps of
0.432 um (sites and M5 tracks) and 0.54 um (two rows), so the core holds the
netlist at 51.8%.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 80.352 x 81.000 um
   * - core
     - 78.624 x 78.840 um (6,199 um2)
   * - SRAMs
     - west column MY, east column R0, top edge at the bus edge
   * - keep-out on each SRAM's pin side
     - 1.78 um, for 5 BUFx2 on each of 80 timed inputs at 50% density
   * - bus edge (north, M5)
     - 206 pins at a 0.351 um pitch, write port to read data from west to east
   * - inner edge (south, M5)
     - ``clk`` in the middle, reset, tie-off and scan pins beside it

The write mask inputs of the SRAMs are tied off in the RTL, so they need no
hold buffers and are left out of the keep-out. The keep-out is a soft
blockage, which global placement leaves empty and later hold repair may use.

Scan
----

All 2,065 flops were swapped for their SDFH twins and stitched into the two
chains of the RTL's ports, 1,033 and 1,032 flops, after a first global
placement had given them locations. The chains add 3,612 um of wire between
flops, about 1.75 um a link.

The first stitching stopped with::

   scan: chain 0 already runs through _38572_
   scan: chain 1 already runs through _38573_
   scan: no free chain for the flops on clk

The RTL ties ``scan_out`` low, and synthesis drives each port from a TIELO
through a BUFx2, so the stitcher saw a driven port and took the chain as
routed. The stitcher now follows buffers back to a tie cell, treats such a
port as free, and removes the buffers that the chain replaces.

Repair of the scan enable
-------------------------

The first complete run left 2,066 slew violations after placement::

   read_data[44]$_DFFE_PP_/SE            320.00 10341.61 -10021.61 (VIOLATED)

``scan_en`` is held at 0 by the functional constraints, and repair_design
leaves a constant net unbuffered, so one port drove every SE pin. The
detailed placement stage now lifts the case analysis on ``scan_en`` and
``test_mode`` for repair_design and restores it before the timing reports.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - enables repaired
   * - placed cells (no taps)
     - 20,263
     - 20,335
   * - buffers
     - 1,112
     - 1,184
   * - slew, capacitance and fanout violations
     - 2,066
     - 0
   * - utilization (cells, taps and macros)
     - 51.9%
     - 52.3%
   * - setup WNS / TNS at SS
     - +51.2 / 0 ps
     - +51.2 / 0 ps
   * - hold WNS at SS, ideal clocks
     - -8.0 ps
     - -8.0 ps

Results
-------

Timing is taken at SS with the functional constraints, 5% derates, 10% on
the SRAM, 28 ps of setup uncertainty, ideal clocks and placement parasitics.
The worst setup paths run through the selection tree:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``u_table.slot[0].timestamp[1]``
     - ``u_tree.stage1_timestamp[289]``
     - +51.2 ps
   * - (tree stage 2)
     - ``u_tree.candidate_priority``
     - +57.8 ps
   * - (tree stage 1)
     - ``u_tree.stage2_timestamp[119]``
     - +66.3 ps

The hold figure of -8.0 ps is the hold uncertainty on paths with no delay
yet, such as a scan link from QN straight to the next SI. Hold is repaired
after the clock tree and was not judged here.

From synthesis to placement the cell count fell by 267 (20,602 to 20,335,
spares included). Timing-driven global placement rebuffered the netlist,
removing 2,429 buffers and inserting 1,987, so 442 of the 1,546 buffers
from synthesis are gone. The growth
that the plan expects (hold buffers at the SRAMs and on the scan links, the
clock tree) comes after this stage.

The 96 spare cells stand in eight groups of twelve along the selection tree,
each group with its inputs on one TIELO.

.. image:: sbs_bank_place.png
   :width: 400

The early sign-off run (``signoff run signoff/sbs_bank.toml --early``) on
``9_place.odb`` ended SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passed.

Not run
-------

No clock tree, hold repair, routing, DRC or IR analysis was run on this
database. The abstract for the top (``make abstract-bank``) carries a trial
clock tree of 184 to 244 ps insertion at SS, built in the abstract session
only, so the timing views are estimates until the partition is routed.
