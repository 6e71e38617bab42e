Embayment-SBS integration
=========================

The switching element ``sbs`` is a hard macro of 440.64 x 220.32 um
(97,082 um2) for the ASAP7 kit, clocked at 1.0625 GHz. It holds eight
placements of the bank partition ``sbs_bank`` in two rows of four, with
the link logic of the element in a west and an east region beside them.
Neighbouring elements sit on both sides, so the ingress links and their
fill levels use the west edge and the egress links and theirs the east
edge, in the same link order. APB, scan, clocks and resets use the north
edge. Signals use M1 to M7, and M8 and M9 carry the supplies, so you
cannot route over the element.

The frozen element is signed off level by level: the bank partition and
the top level's final database of commit 1326069 each passed a whole
sign-off run (the top: SIGNOFF PASS, 30 checks, setup +5.4 ps at SS, hold
+5.9 ps at FF; see the routing record of the top), and flat timing, scan
shift and the four-state check pass on the same databases. One
``make signoff`` from a fresh clone of commit 007908e, on the build folder
that held every stage, repeated both passes (the top: 29 checks, the same
setup and hold) and the targets, flat timing, scan shift and four-state
steps (run record *Whole sign-off from a clean checkout*, section Commit
007908e). The two RTL changes after the freeze (commits 622897d and
c09d7d5) change the top, laid out again at commit 37ac27e and not yet
signed off: on the final database of commit 06ce861 its sign-off passes
slack (setup +1.9 ps at SS, hold +3.3 ps at FF), LVS, DRC and electrical
and leaves one routing spot open, and flat timing, scan shift and the
four-state check pass (routing record of the top, section *Layout of
commit 37ac27e*). Its rebuild at commit b644072 with the route edit of
commit 58a2a99 passes routing too (0 violations), with the same slack,
LVS and flat timing (routing record of the top, section *Route edit and
the own decks' new rules*). The top's service-class ECO on that layout
meets setup and hold but leaves 136 routing markers, 22 shorts in LVS,
and a hold miss of 4.3 ps at FF in flat timing (ECO record of the top,
section *ECO on the layout rebuilt at commit b644072*). `Open figures`_ lists the older
figures that the rest of this document still gives.

The element does not meet the ASAP7 design rule manual's M1 to M3
spacings at short edges (section 3.12, table 3.12.1: 25 nm tip to side,
27 and 31 nm tip to tip), its M1 corner-to-corner spacing (20 nm), or its
M4 spacing between line ends on adjacent tracks (table 3.14.1, 40 nm),
none of which the kit's DRC deck measures on the whole layout. The
project's own decks (``signoff/metal_spacing.drc`` and
``signoff/short_edge_spacing.drc``) find them at via landing pads: in
each bank partition 6,848 at short edges and line ends and 5,592 corners
at 19.3 to 19.7 nm (sign-off's counts), and in the top's own wiring
14,808 edge pairs at short edges, 2,638 corners and 15 line ends, on the
layout rebuilt at commit b644072 with the route edit of commit 58a2a99
(routing record of the bank, section *Metal spacing at short edges*;
routing record of the top, section *Route edit and the own decks' new
rules*). A chip-level DRC that measures these rules will report them. No
gap lies under a layer's smallest spacing.

Unless a figure names another source, it comes from ``make signoff`` at
commit 937661f, described in the run record *Whole sign-off from a clean
checkout*, or from the files that this run wrote into its build folder.

Outline and pins
----------------

The outline is fixed at RTL freeze, and the service-class ECO keeps every
outline and pin position. The abstract (``sbs.lef``) gives every pin shape.
It obstructs every layer that the element uses except at its pins, and it
allows mirrored placement (``SYMMETRY X Y``). Note that a mirrored element
puts link 0 at the south end of both link edges.

The element has 1,199 signal pins. The table gives their order along each
edge and the centres of the first and last pin, in um from the south-west
corner, from the final DEF of that run (``pnr/sbs/final.def``).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - centres and pitch
   * - west
     - M4
     - 552, for each link i in turn from the north end ``ingress_valid[i]``,
       ``ingress_data[64i]`` to ``ingress_data[64i+63]``, then
       ``ingress_fill[4i]`` to ``ingress_fill[4i+3]``
     - 209.1 down to 11.2, 0.359 um, 69 pins (24.8 um) a link
   * - east
     - M4
     - 552, in the same order with ``egress_valid``, ``egress_data`` and
       ``egress_fill``
     - 209.1 down to 11.2, 0.359 um
   * - north
     - M5
     - ``clk`` at the middle of the edge
     - 220.3
   * - north
     - M5
     - 94, from west to east ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, ``rst_n``, each bus bit 0
       first
     - 44.9 to 197.5, 1.641 um
   * - south
     - none
     - no signal pins
     -

Every input pin except the two clocks drives one buffer inside the element
before any logic. Each input pin in the timing views (``sbs_SS.lib`` and the
others) carries the kit's input slew limit of 320 ps.

The timing views are measured on the routed level by the timer
(``flow/timing_model.tcl``), not taken from ``write_timing_model`` alone:

* each setup and hold check at an input pin is a table over the pin's slew,
  at the kit's seven slews from 5 to 320 ps, found under the level's own
  derates (early 0.95, late 1.05) and without clock uncertainty, which the
  level above adds;
* each clock-to-output arc carries the delay without derates, which the
  level above derates as it derates its own cells: the latest arrival in
  the SS view and the earliest in the TT and FF views. An output that more
  than one register reaches is therefore up to the spread between its
  latest and earliest arrival optimistic for setup at TT and FF; the views'
  logs state that spread (7.6 ps at FF for the bank's ``candidate_slot``);
* the clock pin is timed with a sharp edge (no slew), so an internal clock
  arrives 1 to 3 ps earlier in the view than behind a real clock buffer.

``write_timing_model`` alone gave each input check one value at the slew of
a BUFx4 driving cell, and each clock-to-output arc 25 to 35 ps above the
partition's own timing of the same path, so the top saw neither the cost
of a slow slew at a partition input nor the partition's fast outputs at FF.

The bank partition is 80.352 x 81.000 um. Its 206 bus pins lie on M5 along
its north edge at a 0.351 um pitch, in the order write port, header and
clear, candidate, read slot, read data from west to east, and its clock,
reset, tie-off and scan pins lie on M5 at the middle of its south edge
(pin stage log ``pnr/sbs_bank/logs/3_pins.log``). Its supply pins are on
M6, 15 of each net. You need its abstract only to time the top against the
partition's views.

Port budgets
------------

Every port of the element is registered inside it, and the constraints
give each port a budget against the mean clock arrival at the element's
own registers, not against its clock pin. An input delay is the latest
arrival after that edge, and an output delay is the time that the outside
needs before the next edge. The limits file of the top level holds the link
and APB budgets, and the constraints give each scan port half the cycle of
its chain's clock.

.. list-table:: Budgets of the top level in the ``func`` mode
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``ingress_valid``, ``ingress_data``
     - ``clk``
     - 400
     -
   * - ``ingress_fill``
     - ``clk``
     -
     - 500
   * - ``egress_valid``, ``egress_data``
     - ``clk``
     -
     - 450
   * - ``egress_fill``
     - ``clk``
     - 500
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_clk``
     - 4,500
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     -
     - 4,500
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 470.5
     - 470.5
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``apb_clk``
     - 5,000
     - 5,000

Every minimum delay is 0. The constraints take each input as driven by a
BUFx4 and each output as loaded with 10 fF. ``rst_n`` and ``apb_rst_n`` have
no budget against a clock (see `Resets`_), and ``scan_en`` and
``test_mode`` are held constant in each mode. In the ``shift`` mode every
clock runs at 10 ns, and the scan ports get 5 ns each way.

Each bank partition input gets 650 ps of the cycle from the top, and the
partition keeps the other 291 ps for its port buffer and register. Each
partition input whose net meets logic drives one buffer of its own beside
its pin, a BUFx2, or a BUFx8 where the net has more than 8 loads (the
32 clock-gate test enables on ``test_mode``). Its
outputs have the same budget, and its scan ports get half the cycle because
the chains pass from partition to partition with no register between.
A partition input changes no earlier than 25 ps after the mean clock
arrival (a top register's clock-to-output and the repeater ahead of the
pin), so the partition fixes hold on its inputs only beyond that; a
shorter top path meets the hold check in the partition's timing view,
and the top's hold repair buffers it at the top. The partition's outputs
and scan ports keep a minimum delay of 0.

``sbs_budgets.txt`` and ``sbs_bank_budgets.txt`` in the delivery list every
port with its budget as the timer read it on the final database, and the
mean clock arrival that it counts from. That arrival is measured from an
ideal edge at the clock pin, as in the timing views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 941 ps
     - 10 ns
   * - APB
     - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% on-chip
variation on cells and wires. Every path between the two clocks is bounded
to one core period and has no hold check.

Insertion delays are given below in ps from the run record *Target
measurements*. They were measured with propagated clocks on extracted
parasitics and with a BUFx4 driving the clock pin, as the constraints
assume. Port registers are those on paths from a data input or to a data
output.

.. list-table::
   :header-rows: 1

   * - clock and pins
     - SS, min to max (mean)
     - FF, min to max (mean)
   * - ``clk``, port registers of the top
     - 413.8 to 533.6 (462.9)
     - 261.0 to 327.0 (289.4)
   * - ``clk``, every register of the top
     - 390.2 to 533.6 (481.2)
     - 248.2 to 338.5 (301.9)
   * - ``clk``, the eight partition clock pins
     - 290.1 to 297.5 (294.2)
     - 173.3 to 176.1 (174.4)
   * - ``clk``, port registers inside a partition, from its own pin
     - 165.3 to 183.7 (176.9)
     - 97.9 to 111.2 (105.8)
   * - ``apb_clk``, port registers
     - 88.8 to 94.3 (91.9)
     - 53.1 to 57.9 (55.8)

These figures belong to the frozen build's tree, which the builder made
without a trunk. The current flow builds the top's clock on a trunk that
keeps its wires out of the partitions, balances the port registers'
leaves at SS, and trims them on the extracted route in its ECO stage. On
the final top of commit 37ac27e its port registers on ``clk`` reach 489.1
to 518.2 ps at SS (mean 502.7 ps, 1,085 registers) and 296.5 to 319.0 ps
at FF (mean 308.6 ps), within 15.6 and 12.2 ps of their mean against the
specification's 30 ps (*Clock trees*; run record *Target measurements*);
the partitions' clock pins are reached at 295.0 to 314.6 ps at SS. No run record gives the insertion delays of that tree on
a final database yet, so they are open. The timing views that
``make abstract-routed-top`` writes give them for the build that you
deliver, and ``clock_SS.txt``, ``clock_TT.txt`` and ``clock_FF.txt`` beside
them report the tree at each corner.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` come in on M9 straps, 20 of each net, 1.6 um wide at a
pitch of 21.6 um for each net, running upright over the whole core height
(``pnr/sbs/final.def``). Each partition is fed from the top's grid through
its M6 pins, so the element has no other supply pins.

The static drop limit of 3% per rail is split between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - drop
   * - ``sbs_bank``
     - 1.0%
     - 0.78%
   * - ``sbs``
     - 2.0%
     - 1.95%

The top's figure assumes that the chip feeds every M9 strap of both nets
from above along its whole length. The chip's bump map is not known at this
level, so the figure is optimistic. With feed points at a coarser pitch the
drop rises, and you must repeat the analysis with your own feed points.
The power behind these figures is 206.7 mW for the element, of which
22.2 mW falls in each partition, and it is an estimate (see `Estimates`_).

Resets
------

Each clock domain has its own active-low reset pin, ``rst_n`` for the core
and ``apb_rst_n`` for APB. A reset is taken asynchronously and released
through two flip-flops of its domain's clock. Each pin is bounded to 941 ps
from the pin to its synchronizer, with no hold requirement.

At power-up you must hold ``rst_n`` low for at least 64 ``clk`` cycles with
the clock running. At power-up, hold ``apb_rst_n`` low with ``apb_clk``
running for at least three ``apb_clk`` cycles before you release ``rst_n``.
After that, ``apb_clk`` may stop while no APB access is in flight. The element stretches every core reset to at least 64
cycles. While the core is in reset, every ``ingress_fill`` group shows 15,
``egress_valid`` is low, and the route table returns to 8'hFF (every link
allowed). A cell that was leaving on an egress link is cut short, and the
next element completes it with zero beats and counts it in ``FRAMING_CUT``.
After the reset, each ingress link takes a header only after a cycle with
``ingress_valid`` low. APB accesses to core registers complete with
``apb_pslverr`` until ``STATUS`` bit 0 reads 1.

``apb_rst_n`` alone abandons an APB access in flight and leaves the route
table, the counters and the cell flow untouched. The specification states
both cases in full (sections Core reset and APB reset).

Scan
----

The element has two modes, set by ``scan_en`` and ``test_mode``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

Full scan covers every flip-flop except the six in the two reset
synchronizers. ``test_mode`` holds the test enable of every clock gate.
Chains never mix the two clock domains, so they need no lockup latches. The
table gives the chains as the scan shift simulation of that run traced them
(``netlist_sim/sbs/chains.txt``).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - path
     - polarity at ``scan_out``
   * - 0
     - ``clk``
     - 8,264
     - chain 0 of the partitions, in bank order 0, 4, 5, 6, 7, 3, 2, 1
     - same
   * - 1
     - ``clk``
     - 8,256
     - chain 1 of the partitions, in the same order
     - same
   * - 2
     - ``clk``
     - 8,790
     - the top's own flip-flops on ``clk``
     - same
   * - 3
     - ``apb_clk``
     - 59
     - the top's own flip-flops on ``apb_clk``
     - inverted

Each chain shifted a walking one through its whole length in that run.

Rules for the fabric
--------------------

The element keeps order and loses no cell only if its neighbours and the
fabric keep these rules.

* Each cell carries in beat 0 a 12-bit timestamp set at fabric entry, one
  tick per cell time, a 6-bit destination and the priority bit, in the bit
  positions of the specification (section Cell format).
* The fabric keeps every cell younger than 2048 ticks by its own age
  discard. Through the three stages, every link may lose at most 422 cell
  times to stops while any one cell waits for it (a cell time is lost when
  ``egress_fill[j]`` is 15 in the cycle with phase j + 4), and at most 218
  in the service-class revision, whose class-1 traffic must also be
  policed to the share and burst that the specification derives (sections
  Ages through the fabric and Bounding the stops). The element enforces
  neither, so the fabric bounds its stops with its own admission control.
* An upstream element must start no cell on a link while it sees
  ``ingress_fill`` at 15 for that link, apart from the cells that it had
  already committed before it saw the level.
* This element shows 15 from an occupancy of 224 of its 256 slots. The
  reserve of 32 slots covers the round trip of the fill level and the cells
  still under way, with up to four cycles of repeater stations on the two
  elements together (specification, section Flow-control reserve). A
  register stage that you add on a link or fill path between two elements
  lengthens the round trip in the same way, so it counts against those four
  cycles.
* The element takes a cell for egress link j only while ``egress_fill[j]``
  is below 15, and it starts a taken cell within 8 cycles whatever the
  level. The downstream element therefore still receives the cells that
  this element had taken before it saw 15, which the reserve above covers
  when the downstream element is of this kind.

Estimates
---------

The SRAM (``fakeregfile_128x64``) has a typical Liberty view only. It is
read at every corner with a 10% derate each way, so every timing figure on
a path through an SRAM is an estimate, in the partition's timing views and
in flat timing alike. The same model loads the partition's clock tree with
its clock pin capacitance, so every clock figure that includes the SRAM
clock pins is an estimate. The IR analysis takes 2.5 mW for each SRAM (the bank limits
file), so the power of 206.7 mW and the drops above are estimates too.

Open figures
------------

The ``make signoff`` run at commit 937661f, from which most figures of
this document come, ended ``SIGNOFF OPEN`` on the top. The top has since
been rebuilt by the flow; its final database of commit 1326069 passes its
whole sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - ``make signoff`` at commit 937661f
     - top's final database of commit 1326069
   * - setup at SS
     - -57.6 ps
     - +5.4 ps
   * - hold at FF
     - -19.5 ps
     - +5.9 ps
   * - router violations
     - 4,217 (router stopped after three iterations)
     - 0
   * - DRC and LVS
     - 16 of 19 DRC items, 243 LVS shorts
     - clean (DRC on 207 of 1,035 windows)
   * - flat timing, setup at SS and hold at FF
     - -57.6 ps and -19.5 ps
     - +5.1 ps and +5.0 ps (shift mode)
   * - port register skew at SS
     - 67.4 ps
     - 34.5 ps
   * - static IR drop of the top
     - 1.95%
     - 1.945% (VDD), 1.907% (VSS)

The pin map, budgets, clock insertion and scan chain figures below come
from the 937661f build unless they name the later one; the top's own LEF,
timing views and port budgets have not been written from the database of
commit 1326069.

Hand-off views
--------------

``make handoff`` collects the views of the frozen design and of its ECO
into ``build/handoff``. It builds nothing. You make the views first, in
each build folder, with the targets below.

.. list-table::
   :header-rows: 1

   * - file, for each level
     - content
     - made by
   * - ``sbs.gds``, ``sbs_bank.gds``
     - layout, with the partition's layout as a cell of its own in the
       top's, and an empty SRAM cell because the kit has no layout for it
     - ``make gds-top``, ``make gds-bank``
   * - ``sbs.odb``, ``sbs_bank.odb``
     - final OpenROAD database
     - ``make final-top``, ``make final-bank``
   * - ``sbs.v``, ``sbs_bank.v``
     - final netlist, without fill, decap and tap cells
     - the same
   * - ``sbs.spef``, ``sbs_bank.spef``
     - extracted parasitics, one set for every corner, since the kit has
       one set of extraction rules
     - the same
   * - ``sbs.lef``, ``sbs_bank.lef``
     - abstract
     - ``make abstract-routed-top``, ``make abstract-routed-bank``
   * - ``sbs_SS.lib``, ``sbs_TT.lib``, ``sbs_FF.lib`` and the partition's
     - timing views, each measured in a session of its own corner, from
       constraints without a driving cell (see Outline and pins)
     - the same
   * - ``sbs_budgets.txt``, ``sbs_bank_budgets.txt``
     - port budgets
     - ``make abstract-routed-top``, ``make budgets-bank``
   * - ``flat/``
     - flat timing reports, ``summary.txt`` and for each mode and corner
       ``setup.txt``, ``hold.txt``, ``boundary.txt``, ``clock.txt``,
       ``annotation.txt`` and ``result.txt``
     - ``make flat-timing``

Each build goes into a folder of its own, ``frozen`` and ``eco``, with
``sbs``, ``sbs_bank`` and ``flat`` below it. The constraints of both levels
by mode go into ``constraints``, once, because both builds are timed with
the same files. They source the sign-off installation's budget procedures
(``/opt/signoff/sdc.tcl``), which you need to read them.

The frozen design is read from ``HANDOFF_PNR`` and ``HANDOFF_FLAT``
(``build/pnr`` and ``build/flat``), and the ECO from ``HANDOFF_ECO_PNR``
and ``HANDOFF_ECO_FLAT`` (``build/eco/pnr`` and ``build/eco/flat``), in the
same layout. The abstract and budget stages read a routed database as the
flow left it and never rebuild it, so you can run them on the ECO's folder
with ``PNR=build/eco/pnr``. ``make abstract-routed-bank`` is not one of
them. It rebuilds the partition from its stage checksums, which an ECO
folder does not have, so the ECO's partition abstract must come from the
ECO's own steps.

.. code-block:: sh

   make abstract-routed-top budgets-bank flat-timing
   make handoff

A view that is missing or empty fails the target, which names every such
view and writes no ``MANIFEST.txt``. A delivery without a manifest is
incomplete. The manifest gives the commit, each build's folder with the
``make signoff`` run found beside it, and each file's size, SHA-256 and
source. ``make handoff-fail`` shows the check failing on a missing and an
empty view, on stand-in files.
