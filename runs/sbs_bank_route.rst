Clock tree and routing of sbs_bank
==================================

The bank partition was taken from its placed database to a routed database,
a GDS and routed timing views, and the whole sign-off command was then run on
the result. You build every step from ``9_place.odb`` with the targets of
``flow/route.mk``, each stage on 8 threads pinned to CPUs 4 to 11:

.. code-block:: sh

   make cts-bank route-bank final-bank gds-bank abstract-routed-bank
   signoff run signoff/sbs_bank.toml -j 8 --out build/signoff/sbs_bank-full

Like the placement stages, each stage reruns only when the checksum of its
script, constraints, settings or previous database changes.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
     - run time
   * - clock tree and repair
     - ``flow/cts.tcl``
     - ``10_cts.odb``
     - 55 s
   * - global route and repair
     - ``flow/route.tcl``
     - ``11_global_route.odb``
     - 54 s
   * - fill and detailed route
     - ``flow/detail_route.tcl``
     - ``12_detail_route.odb``
     - 1,174 s
   * - final database
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``
     - 42 s
   * - layout
     - KLayout with the platform's ``def2stream.py``
     - ``sbs_bank.gds``
     - under 1 min
   * - routed views
     - ``flow/routed_abstract.tcl``, once per corner
     - ``abstract_routed/``
     - 70 s
   * - sign-off
     - ``signoff run``
     - ``build/signoff/sbs_bank-full``
     - 7 min

Every stage session loads the SS corner for setup and the FF corner for hold
(``flow/corners.tcl``). The SRAM has a typical view only, which is read into
both corners and derated by 10% through the constraints.

Clock tree
----------

The SRAM clock pins are detached before the tree is built, because the tree
builder would otherwise give the two SRAMs a macro tree of their own. The
tree has a BUFx12 root and BUFx4 to BUFx12 buffers, with clock wires
estimated on M5. Sink clustering and level balancing are on, and the 32
clock gates get subtrees of their own. After the tree is built, each SRAM is
given a BUFx8 on the parent net of the ungated leaf nearest to its clock
pins. The constraints are then read again with ``::clock_tree_built`` set, so
the port budgets count from the mean arrival of the built tree.

Figures from the routed views, with extracted parasitics, are given below.
The earliest pins are flops behind the clock gates, and the latest pin at
every corner is an SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, earliest to latest pin
     - skew
   * - SS
     - 138 to 208 ps
     - 70 ps
   * - TT
     - 104 to 155 ps
     - 51 ps
   * - FF
     - 84 to 125 ps
     - 41 ps

Clock slew at the SRAM leaves
-----------------------------

In the first routed run each SRAM was hung directly on its nearest ungated
leaf net. Sign-off then failed the clock slew limit at TT::

   fail slew/func/TT: 72.367 ps (at most 60), write_slot_q[6]$_DFF_P_/CLK; 18 of 2065 pins over

Leaf ``clknet_leaf_46_clk_regs`` drove the write port registers next to the
first SRAM and both of its clock pins. The two pins add 50 fF to a BUFx8 that
was sized for nine flops, so the edge at all eleven pins was slow. The second
SRAM shared a leaf in the same way. Each SRAM now has its own BUFx8 on the
parent net, so no flop shares a net with an SRAM clock pin. This also cut the
hold buffers that the tree stage needs (617 to 565 at the same margin),
because the SRAM clock edge moved closer to the write registers.

Timing repair
-------------

Setup is repaired at SS with a margin of 10 ps. Hold is repaired at both
corners with the scan enables free, so that the shift paths are repaired as
well. After global routing, both are repaired again and the changed nets are
routed again incrementally. Before repair, hold is worst at SS on the port
registers, because the input budgets count from the mean arrival and these
registers sit late in the tree.

The first run used a hold margin of 5 ps and left +0.4 ps of hold at FF after
extraction. A partition that is timed flat at the top loses a few more ps, so
the margin was raised to 10 ps. The figures below are for the run with
10 ps, in ps, with setup at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS SS
     - hold WNS FF
     - cells
     - hold buffers
   * - placement (ideal clocks)
     - +51.2 / 0
     - -8.0
     - -
     - 20,335
     - 0
   * - clock tree, before repair
     - +12.8 / 0
     - -40.7
     - -30.7
     - 20,665
     - 0
   * - clock tree, after repair
     - +17.0 / 0
     - +30.4
     - +8.6
     - 21,435
     - 770
   * - global route, before repair
     - -15.7 / -30.3
     - +30.1
     - +3.4
     - 21,435
     - 770
   * - global route, after repair
     - +13.8 / 0
     - +27.4
     - +5.1
     - 21,455
     - 787
   * - final, extracted
     - +19.4 / 0
     - +25.7
     - -7.7
     - 21,455
     - 787

From placement to the final database the partition grew by 1,120 cells
(5.5%). Of these, 330 are clock buffers, 787 are hold buffers and the rest
are repair buffers. The cell area grew from 2,652.6 to 2,775.0 um2. Fill
cells (27,881) and taps are not counted.

Routing
-------

Global routing on M2 to M6, with clocks on M4 to M6 and a layer adjustment
of 0.25, had no overflow. M2 and M3 are the busiest layers at 46% and 47% of
their tracks, and M6 carries almost nothing. ASAP7 has no antenna rules, so
no antenna repair is run.

Every row is filled before detailed routing, with fill and decap cells of all
three threshold flavors, because a gap takes the implant of its neighbors.
The router then sees the decap cells. Detailed routing converged in seven
iterations to no violations (6,165, 844, 600, 11, 1, 1, 0). The first run
converged in five (6,254, 927, 541, 17, 0).

Layout
------

The layout is streamed from ``final.def`` with the platform's KLayout
technology file, its LEF paths made absolute, and with the kit's cells kept
as instances. The kit has no layout for the SRAM, so its cell is allowed to
stay empty. The step stops on any error line of the stream script. Streamed
once without that allowance, it stopped as intended::

   [ERROR] LEF Cell 'fakeregfile_128x64' has no matching GDS/OAS cell. Cell will be empty.

Routed timing views
-------------------

The first views were written straight after ``extract_parasitics``, and the
SS session then reported +105.8 ps of setup where the flow reported +13.2 ps.
Extraction alone leaves the timer without wires. The view session now writes
the SPEF and reads it back before it writes the model, and the SS view then
agrees with the final stage (+19.7 ps against +19.4 ps). Each view is written
in a session of its own, from the constraints with ``::timing_view`` set, so
the clock port has no driving cell.

Sign-off
--------

Both runs of the sign-off command read ``final.odb`` and ``sbs_bank.gds``.
Every check that is still listed in ``signoff/pending`` with "no routed
database yet" now passes, and fails only because its pending row must be
removed. The remaining items are listed in the tables below.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - SRAM clock buffers, 10 ps hold margin
   * - setup WNS at SS
     - +13.2 ps
     - +19.4 ps
   * - hold WNS at FF
     - +0.4 ps
     - -7.7 ps
   * - hold WNS at TT
     - +6.7 ps
     - +12.5 ps
   * - mean clock arrival at SS, TT, FF
     - 180, 133, 106 ps
     - 179, 132, 106 ps
   * - clock skew
     - 46.5 ps
     - 25.8 ps
   * - skew of the port registers
     - 33.3 ps
     - 13.1 ps
   * - clock slew at TT
     - 72.4 ps (fails)
     - 19.8 ps
   * - placed cells
     - 21,302
     - 21,455
   * - utilization
     - 54.1%
     - 54.3%
   * - wire length
     - 128,371 um
     - 128,739 um
   * - router violations
     - 0
     - 0
   * - DRC markers beyond a stock block
     - 0 (9,036 stock)
     - 0 (9,083 stock)
   * - static IR drop
     - 0.67% (4.7 mV)
     - 0.78% (5.4 mV)
   * - power
     - 22.1 mW
     - 22.2 mW

The second run fails one hold check, in both modes::

   fail hold/func/FF: -0.007711 ns (at least 0), write_data_q[6]$_DFF_P_/QN to u_sram.bank_macro[0].u_macro/wdata_in[6]; 1 of 4322 endpoints miss

The repair after global routing left +5.1 ps at FF, and the routed and
extracted net lost another 12.8 ps at this SRAM pin. The SRAM needs 50 ps of
hold at every corner, so its data pins carry the largest estimate error. The
next change is to repair hold again on extracted parasitics after detailed
routing, with the nets that change routed again incrementally, or to give the
SRAM pins a larger hold margin than the flops in the flow alone. The first
run passed hold with +0.4 ps, which is too thin for flat timing at the top.

The record check is open as well, because no run was made with
``--record``.

Not run
-------

The scan shift simulation, the four-state simulation and flat timing with the
top were not run on the routed netlist. The top has not yet been placed
against the routed views, so the effect of the SRAM clock arrival on the
top's hold is not known. No run was made with ``--record``, so
``runs/signoff.csv`` has no row for the partition yet. The power and IR
figures rest on the SRAM power of 2.5 mW from the specification and on a
typical-only SRAM model, so they are estimates.

Hold ECO after detailed routing
-------------------------------

The routed partition missed only one hold check, at FF into ``wdata_in[6]``
of the first SRAM. Repair after global routing had left +5.1 ps there, and the
extracted wire took another 12.8 ps. Rather than raise the hold margin of the
whole flow, the miss is mended on the routed database by an ECO stage
(``13_eco``) between detailed routing and the final stage. You build the chain
in this order:

.. code-block:: sh

   make route-bank eco-bank final-bank gds-bank abstract-routed-bank
   signoff run signoff/sbs_bank.toml -j 8 --out build/signoff/sbs_bank-full

``flow/eco_extract.tcl`` writes ``12_detail_route.spef`` in a session of its
own, because extraction drops the router's patches in a database that is
written later. ``flow/eco_hold.tcl`` reads that SPEF into both corners and
repairs hold with a margin of 5 ps and the scan enables free, as the earlier
stages do. Every cell that the repair leaves unchanged is locked while the new
cells are legalized. The wires of each net on a new cell are destroyed, the
rows are filled again, and the nets are routed by incremental global routing
and a detailed route. The final stage, the GDS and the routed views then
follow from ``13_eco.odb`` by checksum. Make stops ahead of the final stage
when the router's ECO report is missing or lists a violation. Given the report
of the fifth iteration of the first detailed route, the same test stopped as
intended::

   pnr: sbs_bank ECO route violations 1

The repair found two endpoints under the margin at FF, the failing pin and
``wen_in`` of the second SRAM at +0.7 ps::

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.

.. list-table::
   :header-rows: 1

   * - cell
     - net driven
     - endpoint
   * - ``hold2850`` (BUFx2_ASAP7_75t_R)
     - ``net2850``, from ``write_data_q[6]`` to its inverter
     - ``u_sram.bank_macro[0].u_macro/wdata_in[6]``
   * - ``hold2851`` (BUFx2_ASAP7_75t_R)
     - ``net2851``, from the inverter to the SRAM pin
     - ``u_sram.bank_macro[0].u_macro/wdata_in[6]``
   * - ``hold2852`` (BUFx2_ASAP7_75t_R)
     - ``net2852``, ahead of ``hold2376``
     - ``u_sram.bank_macro[1].u_macro/wen_in``

Six nets were routed again (``_02800_``, ``net2850``,
``u_sram.write_data[6]``, ``net2851``, ``_03152_`` and ``net2852``). The
router still reads every guide, so each of its iterations covers the whole
partition. It reported 162 violations after each of the first three
iterations and none after the fourth, and the stage took 830 s. The wire
length grew from 128,739 to 128,746 um.

The table gives the flow's extracted figures before and after the ECO, in ps,
and the whole sign-off runs on each database.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup WNS at SS
     - +19.4
     - +19.3
   * - hold WNS at SS
     - +25.7
     - +25.2
   * - hold WNS at FF
     - -7.7
     - +6.3
   * - hold buffers
     - 787
     - 790
   * - cell area
     - 2,775.0 um2
     - 2,775.2 um2
   * - router violations
     - 0
     - 0
   * - sign-off setup at SS
     - +19.4
     - +19.3
   * - sign-off hold at FF, func and shift
     - -7.7
     - +4.1
   * - sign-off hold at SS
     - -
     - +21.5
   * - static IR drop, VDD and VSS
     - 0.78%
     - 0.76% and 0.78%

After the ECO the worst hold endpoint in sign-off is ``bank_index_q[1]/D``
from the ``bank_index[1]`` port, at +4.1 ps at FF in both modes, and
``wdata_in[6]`` is at +8.5 ps in the flow. The sign-off run reports::

   FAIL  slack        36 of 37 items passed, 64 s
           fail pending/*: nothing fails under the pending row sbs_bank:slack: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sbs_bank (not signed off): 26 passed; failed: slack; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every timing item passes, so the row ``sbs_bank:slack`` in ``signoff/pending``
must be removed. Until that is done and the run is repeated, no run is made
with ``--record`` and ``runs/signoff.csv`` has no row for the partition.

The scan shift simulation, the four-state simulation and flat timing with the
top were not run on the new netlist. The ECO margin of 5 ps leaves several
flop inputs between +6 and +9 ps at FF, which the 4 to 6 ps lost in flat
timing at the top could bring close to zero. The figures of the port path
from ``bank_index`` count the sign-off driver on a port that is tied off at
the top.

Buffers on the partition's inputs
---------------------------------

With the inputs' hold budget of 25 ps (commit c9ec67e) the hold repair no
longer puts a buffer behind every input, and the sign-off run on that bank
failed ``electrical`` with 8 inputs that met a register straight from the
pin (``bank_index[0..2]``, ``clear_slot[4]`` and ``[5]`` among them).
Commit 3a0db04 gives every input whose net meets logic a BUFx2 of its own
at the clock tree stage (``flow/port_buffers.tcl``, shared with the top).
The bank rebuilt on it buffered 128 inputs and ended at setup +13.9 ps at
SS and hold +4.3 ps at FF, and its sign-off run failed ``electrical`` again,
this time on slew:

.. code-block:: text

   slew at SS: 32 pins over, worst u_table.slot[17].u_gate.u_icg/SE 0.373 ns (at most 0.32)

The 32 pins are the clock gates' SE pins on ``test_mode``, which one BUFx2
port buffer now drove across the partition. The flow holds ``test_mode``
at 0 by case analysis, so its timer propagates no slew on that net and
``repair_design`` never sized the buffer; before the change the port itself
drove the net, through the BUFx4 that the constraints assume outside it.

Commit 2ecc1f7 gives a net with more than 8 loads a BUFx8 instead
(``PORT_BUFFER_WIDE`` in ``flow/route.mk``) and raises the ECO stage's hold
margin from 5 to 10 ps, so that the 4 to 6 ps that flat timing at the top
can cost a partition's hold is covered. The bank rebuilt from synthesis at
that commit (``make gds-bank abstract-routed-bank``, the flow's thread
counts): clock tree 33 s, global route 35 s, detailed route 860 s with 0
violations, ECO 521 s (14 new or resized cells, route clean), final stage:

.. code-block:: text

   final: cells 21238
   final: hold_buffers 442
   final: cell_area_um2 2759.4
   final: setup_wns_ss_ps 14.4
   final: hold_wns_ss_ps 17.4
   final: hold_wns_ff_ps 10.2

``make signoff-bank`` (``signoff run signoff/sbs_bank.toml``, 3 jobs on
CPUs 12 to 14, beside the top's layout) then passed every check in 557 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  drc          3 of 3 items passed, 557 s
   figures: synth_cells=20602 die_area_um2=6508.5 core_area_um2=6198.7 cell_area_um2=2759.4 wire_length_um=1.2841e+05 power_mw=22.092 period_ns=0.941 setup_slack_ns=0.014376 hold_slack_ns=0.010181 timed_endpoints=8820 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS sbs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was not made with ``--record``, so ``runs/signoff.csv`` keeps the
partition's baseline of the earlier run. Scan shift, four-state reset and
flat timing with the top had not been run on this netlist when it was
recorded here.

Metal spacing at short edges
----------------------------

The kit's DRC deck, which sign-off runs on a sample of windows, drops from
its M1 to M3 side-to-side rule (S.1, 18 nm) every marker that touches an
edge shorter than 36 nm, and from its tip-to-side rule (S.2, 25 nm) every
marker that touches an edge of 36 nm or more; its tip-to-tip rules drop
markers that touch an edge of 36 nm (S.3) or 24 nm (S.4, S.5) or more.
Commit b644072 gives every sign-off configuration two own decks, which
sign-off runs on the whole GDS: ``signoff/metal_spacing.drc`` holds every
facing gap to the layer's smallest spacing in the design rule manual,
whatever the edges' lengths, and ``signoff/short_edge_spacing.drc``
measures the manual's M1 to M3 spacings at short edges (section 3.12,
table 3.12.1) as the table words them.

The bank was rebuilt from synthesis on a new machine with the flow of
commit 2ecc1f7, unchanged since (``make gds-bank abstract-routed-bank``):
clock tree 42 s, global route 48 s, detailed route 941 s with 0
violations, ECO 612 s, final stage 37 s, with the final figures above
(21,238 cells, setup +14.4 ps at SS, hold +10.2 ps at FF).

``make signoff-bank`` (3 jobs on CPUs 12 to 14) on this layout, run twice:
first before the pending row was written (``SIGNOFF FAIL sbs_bank (not
signed off): 28 passed; failed: drc``), then with the row:

.. code-block:: text

   OPEN  drc          5 of 9 items passed, 725 s
   figures: ... cell_area_um2=2759.4 ... power_mw=22.092 period_ns=0.941 setup_slack_ns=0.014376 hold_slack_ns=0.010181 ...
   SIGNOFF OPEN sbs_bank (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

``own/metal_spacing`` passes: no facing gap lies under the layer's
smallest spacing. ``own/short_edge_spacing`` fails on four rules. The
counts are sign-off's; the gaps are read from the deck's report of the
same run (``own1.lyrdb``, 1,685 edge pairs for M1.S.4, which sign-off
counts as 1,582 markers):

.. list-table::
   :header-rows: 1

   * - rule
     - spacing
     - markers
     - gaps found (nm, edge pairs)
   * - M1.S.2, one edge 36 nm or shorter, the other longer
     - 25 nm
     - 3,751
     - 18 (3,304), 24 (355), 23 (88), 22 (2), 19 (2)
   * - M1.S.4, both edges shorter than 24 nm
     - 31 nm
     - 1,582
     - 22 (1,333), 25 (328), 19 (24)
   * - M1.S.5, one edge from 24 to 36 nm, the other shorter
     - 31 nm
     - 618
     - 25 (476), 20 (102), 30 (24), 18 (13), 27 (3)
   * - M3.S.2
     - 25 nm
     - 888
     - 21 (888)

A sample of 200 markers a rule was traced to the shapes at both of its
edges (a KLayout script on the GDS). Every sampled M1 marker has the
router's via1 landing pad (``VIA12``, 18 x 22 nm) on one side and a
cell's M1 on the other, or on both sides. At (58.79, 55.58) um the pad
sits on an AND3x1's output pin with its centre on the pin's left edge, so
that its 22 nm side stands 9 nm out of the pin and 18 nm from the same
cell's M1. Every sampled M3 marker is the 34 nm end of a power-grid via
stack's M3 pad (90 x 34 nm, under ``VIA23`` and ``VIA34`` arrays), 21 nm
from an M3 wire beside it, as at (38.91, 75.60) um. The kit's cells alone
break none of these rules: the deck on the 212 cells of the RVT library's
GDS, placed side by side, gave no marker.

The router works to the kit's technology LEF, which holds these gaps to
18 nm: it gives M1 no end-of-line spacing (only a keep-out at line ends
under 18.25 nm wide), and M2 and M3 an end-of-line spacing of 18 nm at
line ends under 25 nm wide, with 31 nm end to end. The pending row ``sbs_bank:drc`` lists the miss. A run-time copy of
the technology LEF with the manual's 36 nm line-end width, and via pads
kept inside the cells' pins, have not been tried.

Commit 9b9d412 widens both decks: M1 to M3 corners to 20 nm (M1.S.6 and
alike), M4 to M7 line ends to 40 nm along the routing direction and on
adjacent tracks (S.2 to S.4), and M8 and M9 to the spacings by edge
length of table 3.18.1. ``signoff run signoff/sbs_bank.toml --only drc``
on the same layout with the new decks (1 job on CPU 14, 1,155 s):

.. code-block:: text

   OPEN  drc          5 of 11 items passed, 1155 s
         fail own/metal_spacing/M1.S.6: 5592 ...
         fail own/short_edge_spacing/M1.S.2: 3751 ...
         fail own/short_edge_spacing/M1.S.4: 1582 ...
         fail own/short_edge_spacing/M1.S.5: 618 ...
         fail own/short_edge_spacing/M3.S.2: 888 ...
         fail own/short_edge_spacing/M4.S.3: 9 ...
   SIGNOFF PARTIAL sbs_bank (not signed off): 0 passed; open: drc; ...

The corners stand 19.3 nm apart (5,588) or 19.7 nm (4), and each marker
of a sample of 200 lies between the router's via1 pad and a cell's M1.
The 9 M4.S.3 markers are the ends of signal wires' VIA34 pads 42 nm
beside the ends of power-grid VIA45 pads on M4, 15 nm (5) or 21 nm (4)
apart along x, as at (22.90, 37.56) um; no wire fits between them. The
technology LEF holds M1 corners to 18 nm (its corner spacing), and its M4
end-of-line spacing and keep-out reach 40 and 24.25 nm beside a line end,
short of 42 nm. Nothing is found on M2 and M3 corners, M5 and M6.
The whole ``make signoff-bank`` of ``make signoff`` at commit 58a2a99 ran
before the new rules, with the figures above (SIGNOFF OPEN, 28 passed).
