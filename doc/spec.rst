Embayment-SBS specification
===========================

Embayment-SBS is an 8x8 shared-buffer cell switching element for one
position of a three-stage fabric. Eight ingress links enter on the west
edge and eight egress links leave on the east edge, each 64 bits wide at
1.0625 GHz (941 ps). A cell is 8 beats (64 bytes). Every cell is stored in
one shared buffer of 256 slots, spread over eight bank partitions, and
leaves on the least-loaded egress link that the route table allows for its
destination, oldest cell first on each link. The scheme follows
*A High Speed VLSI Architecture for Scaleable ATM Switches*, sections 3
and 4.

The design has two levels: the top level ``sbs`` and eight copies of one
hardened bank partition ``sbs_bank``. You find the ports and registers in
the interface description, *Embayment-SBS interface*.

Cell format
-----------

A cell is 8 consecutive beats with ``ingress_valid`` high. Beat 0 carries
the header in these bits. Every other bit of every beat is payload and is
forwarded unchanged, header bits included.

.. list-table::
   :header-rows: 1

   * - field
     - bits of beat 0
     - use
   * - timestamp
     - [11:0]
     - set at fabric entry, one tick per cell time; compared modulo 4096
   * - destination
     - [21:16]
     - index into the route table
   * - priority
     - [24]
     - stored and carried with the cell; not used for ordering in this
       release

Normal operation
----------------

Cell flow
~~~~~~~~~

A cell passes these units in order.

.. list-table::
   :header-rows: 1

   * - unit
     - level and region
     - function
   * - ingress (x8)
     - top, west
     - Registers the link, frames cells, and delays the beats until the
       link's write phase.
   * - route table
     - top, west
     - 64 entries of an 8-bit allowed-link mask, written over APB.
   * - dispatch
     - top, west
     - One header per cycle in link order. Chooses the egress link,
       allocates a slot, sends the header to the owning bank, or drops the
       cell.
   * - free map
     - top, west
     - Holds the free slots and the occupancy that sets the fill level.
   * - write rotator
     - top, west
     - Routes beat b of the link whose write phase it is to bank b.
   * - bank partition (x8)
     - ``sbs_bank``
     - Bank b stores beat b of every slot in SRAM. It also holds the headers
       of its own slots and one oldest-first selection tree per egress link.
   * - merge
     - top, east
     - Each cycle asks every bank for one link's candidate, picks the
       oldest of eight and clears the winner's slot in its bank.
   * - egress scheduler (x8)
     - top, east
     - Holds at most one cell of its link and starts it at the link's read
       phase.
   * - read rotator
     - top, east
     - Sends a read slot number to bank b one cycle after bank b - 1.
   * - output rotator
     - top, east
     - Routes bank b's read data to the egress link whose beat b it is.
   * - registers
     - top, north
     - APB slave on ``apb_clk`` with a handshake into the core domain.

Slots and banks
~~~~~~~~~~~~~~~

``SLOTS_PER_BANK`` (S) sets the buffer size. The buffer has 8S slots,
numbered 0 to 8S - 1 with ``SLOT_BITS`` = clog2(8S) bits (8 bits for S up
to 32, 9 bits above). Bank b stores beat b of every slot at SRAM word
``slot`` in ``fakeregfile_128x64`` macros (word ``slot`` mod 128 of macro
``slot`` / 128), so a bank has ceil(8S / 128) macros. The header of slot s
is held by bank ``s mod 8``, at local index ``s / 8``. Header and clear
words are broadcast to every bank, and a bank accepts only those whose
slot it owns (``slot[2:0] == bank_index``).

A slot is *free*, *allocated* (header sent), *eligible* (in its bank's
trees), *selected* (cleared from the trees by the merge), or *reading*.
It returns to the free map in the cycle in which the read of its beat 0
is issued.

Phases
~~~~~~

Each unit keeps its own free-running 3-bit counter, ``phase``, which counts
core cycles from 0 after a core reset. The copies are cleared together and
always hold the same value, so that no single register drives selects
across the die. Selects are decoded from the next phase value into
registers, one cycle early. Link i writes beat b into bank b in a cycle with phase
(i + b) mod 8, and egress link j reads beat b from bank b in a cycle with
phase (j + b) mod 8. Every bank therefore takes one write and gives one
read in every cycle at full load. The table gives, for ingress link i and
egress link j, the phase in which each register holds a cell's value.
All phases are modulo 8.

.. list-table:: Pipeline by phase
   :header-rows: 1

   * - register
     - level
     - phase
   * - route lookup register (mask, header)
     - top
     - i + 6
   * - dispatch register, header bus
     - top
     - i + 7
   * - bank header input register
     - bank
     - i
   * - write rotator register for bank b (beat b of link i)
     - top
     - i + b
   * - bank b write input register; SRAM write at the end of this cycle
     - bank
     - i + b + 1
   * - candidate link register (``candidate_link`` = j)
     - top
     - j + 2
   * - bank candidate link input register
     - bank
     - j + 3
   * - bank candidate register
     - bank
     - j + 4
   * - merge input register
     - top
     - j + 5
   * - winner register, clear bus
     - top
     - j + 6
   * - bank clear input register
     - bank
     - j + 7
   * - egress scheduler holds the winner
     - top
     - j + 7
   * - read issue (read rotator register for bank 0); slot freed
     - top
     - j
   * - read rotator register for bank b
     - top
     - j + b
   * - bank b read input register; SRAM read at the end of this cycle
     - bank
     - j + b + 1
   * - bank b read data register
     - bank
     - j + b + 3
   * - output rotator input register for bank b
     - top
     - j + b + 4
   * - egress register, beat b of link j
     - top
     - j + b + 5

The route lookup for link i is computed in the cycle with phase i + 5
from the header in the ingress register or aligner. The write rotator
register for bank b in phase p takes link (p - b) mod 8, and the output
rotator sends bank b's data in phase p to link (p - b - 4) mod 8, so the
output rotator offset K is 4.

Every bank has the same depth on its write, read-slot and read-data paths
(one input register on write and read, two cycles from read input to read
data register). A repeater station added on one bank's path is added on
all eight, and the phases above then move together.

Ingress and framing
~~~~~~~~~~~~~~~~~~~

Each link has its own ingress register and framer. In the idle state a
beat with ``ingress_valid`` high is a header (beat 0). The next seven
cycles carry beats 1 to 7, and a beat with valid high right after beat 7
is the next header.

A cell is taken when its header is in the ingress register in or before a
cycle with phase i + 5, so the lookup happens in the first such cycle. The
aligner holds up to 9 beats besides the ingress register (the wait is 0 to
7 cycles, plus 2 cycles from the ingress register to the write rotator
input).

Dispatch
~~~~~~~~

In the cycle with phase i + 6, dispatch decides for link i's header in
the route lookup register. The load of egress link l is
16 x ``egress_fill[l]`` + ``queued[l]``, where ``queued[l]`` counts the
cells dispatched to l whose beat 0 read has not yet been issued (a cell
held in the scheduler included). Dispatch chooses the allowed link with
the least load, the lowest link index on a tie. It then:

* drops the cell and counts ``DROPS_UNROUTABLE`` when the route entry
  allows no link;
* drops the cell and counts ``DROPS_NO_SLOT`` when no slot is free;
* otherwise allocates a free slot (which slot is not specified), counts
  ``CELLS_RECEIVED``, and sends the header to the owning bank.

A dropped cell writes nothing. ``queued[l]`` is incremented with the
dispatch register and decremented one cycle after the read issue, so it
never reads lower than the true count. Dispatch reads a second
register in the west region, fed from the ``egress_fill`` input register at
the east edge, so that in phase i + 6 it sees the port value of phase
i + 4. The least-load choice and the bypass test both use this value.
The allocator gives the lowest-numbered free slot, which is not visible at
the ports.

Idle-link bypass
~~~~~~~~~~~~~~~~

When the chosen link has ``queued[l]`` = 0 and ``egress_fill[l]`` below 15,
the cell goes straight to that link's scheduler, and its header is sent
with ``header_eligible`` low, so it never enters a tree. Otherwise the
header is sent with ``header_eligible`` high and the slot is eligible from
the cycle after the bank header register.

Selection
~~~~~~~~~

Each bank holds, for each of its S slots, an eligible flag, the
timestamp, the egress link and the priority bit. For each egress link it
computes, through a pipelined tree, the oldest eligible slot for that link.
Timestamp a is older than b when (b - a) mod 4096 lies in 1 to 2047. On
equal timestamps the lower local slot index wins in a bank, and the lower
bank index wins in the merge. Seen from the ports, cells with equal
timestamps may leave in either order.

In the cycle with phase j + 5 the merge compares the eight candidates for
link j. The winner is taken only when egress scheduler j requests a cell,
that is when it holds no cell and the ``egress_fill[j]`` input register
is below 15 in phase j + 5 (the port value of phase j + 4). A taken
winner is sent on the clear bus in phase j + 6, so its bank makes the slot
ineligible in phase j. Scheduler j holds it in phase j + 7 and issues its
read in phase j.

Egress scheduler
~~~~~~~~~~~~~~~~

A scheduler holds at most one cell. It takes a cell, by bypass or by
winner, only while ``egress_fill`` for its link is below 15. It issues the
read of a cell it has taken at the link's next read phase whatever the
fill level, and it returns the slot to the free map in that cycle.
Because a bypass needs ``queued[l]`` = 0 and a winner needs a cell in a
tree, a bypass cell and a merge winner never reach one scheduler in the
same cycle.

If timestamps 2048 or more ticks apart leave no candidate older than all
the others, the merge takes the lowest valid bank, so the link keeps
moving. This lies outside the ordering guarantee.

Egress links
~~~~~~~~~~~~

``egress_valid[j]`` is high for exactly 8 consecutive cycles for each cell,
with beat b of the cell on ``egress_data`` in the b-th of them.
``egress_data`` is not cleared while ``egress_valid`` is low. Cells on
one link can follow back to back. Each cell leaves exactly once, on a link
that its route entry allowed at dispatch, with its 8 beats unchanged.

Flow control
~~~~~~~~~~~~

Every ``ingress_fill`` group shows the same level, computed from the
number of allocated slots (occupancy). The level in cycle c counts the
slots allocated by dispatch registers and freed by read issues up to cycle
c - 2:

* 15 when occupancy is at least ``STOP_OCCUPANCY`` = 8S - 32 (224 at
  S = 32);
* otherwise floor(16 x occupancy / 8S), at most 14.

Level 15 tells the upstream element to start no cell on that link. The
reserve of 32 slots is derived in `Flow-control reserve`_. An egress
scheduler takes a cell only while ``egress_fill`` for its link is below 15.

Ordering guarantee
~~~~~~~~~~~~~~~~~~

For each egress link, a cell whose beat 0 was on ``ingress_data`` at least
24 cycles before another cell's beat 0 reached ``egress_data`` on the same
link, and which is older than that cell, has left first. Cells of one flow
(one ingress link and destination, with increasing timestamps) that leave
on the same egress link leave in timestamp order. The fabric keeps every
cell younger than 2048 ticks (its own age discard), because the 12-bit
timestamp cannot order cells that are 2048 or more ticks apart.

The bound holds up to the cycle in which a cell leaves this element. The
element has no aging logic, and a cell that is still here 2048 ticks after
fabric entry can leave after a younger cell of its flow. Queueing here
adds at most 256 cell times while the egress link runs, so a cell that
arrives at age A keeps its order when the stops of its egress link
(``egress_fill`` at 15) add up to no more than 1792 - A ticks while it
waits. The fabric must hold its stops within that bound.

Budgets
-------

Idle-link latency
~~~~~~~~~~~~~~~~~

Latency is counted from the cycle in which beat 0 is on ``ingress_data``
(cycle 0) to the cycle in which it is on ``egress_data``, for a cell whose
egress link holds no cell and sees a fill level below 15.

.. list-table:: Worst case over arrival phase and link pair
   :header-rows: 1

   * - step
     - cycle
   * - ingress register
     - 1
   * - wait for the link's lookup phase (0 to 7 cycles), route lookup
       register
     - 9
   * - dispatch register
     - 10
   * - bypass cell held in the scheduler; beat 0 in the write rotator
       register
     - 11
   * - bank write input register (SRAM write edge at its end)
     - 12
   * - read issue, at the link's read phase, no earlier than cycle 12
     - 19
   * - bank read input register (SRAM read edge at its end)
     - 20
   * - bank read data register
     - 22
   * - output rotator input register
     - 23
   * - egress register
     - 24

The best case is 10 cycles. The bound of 28 cycles leaves 4 cycles for
repeater stations, which are added to every bank alike.

Selection loop
~~~~~~~~~~~~~~

.. list-table:: Loop for one egress link, cycle 0 at the bank candidate register
   :header-rows: 1

   * - step
     - cycle
   * - bank candidate register
     - 0
   * - merge input register
     - 1
   * - winner register, clear bus
     - 2
   * - bank clear input register
     - 3
   * - slot table updated
     - 4
   * - tree stage 1 register
     - 5
   * - tree stage 2 register
     - 6
   * - (spare)
     - 7
   * - next candidate register for the link
     - 8

The loop has one spare cycle, so at most one repeater station may be
added on the candidate, clear and request legs together.

.. list-table:: Loop through the scheduler
   :header-rows: 1

   * - step
     - cycle
   * - winner register
     - 2
   * - scheduler holds the cell
     - 3
   * - read issue, slot freed
     - 4
   * - queued count decremented
     - 5
   * - next request evaluated with the next winner
     - 9
   * - next winner register
     - 10

Write before read
~~~~~~~~~~~~~~~~~

A bypass read is issued no earlier than one cycle after beat 0 is in the
write rotator register, so in every bank the SRAM read edge comes at least
one edge after the write edge. A tree read comes at least 7 cycles after
that, so eligibility needs no extra delay. A freed slot can be allocated
in the cycle after its read issue, and its first new write reaches bank b
two edges after the old read of bank b. Each bank asserts that no read
and write of one address share an edge.

Flow-control reserve
~~~~~~~~~~~~~~~~~~~~

The fill register shows 15 in cycle 0 from the allocations up to cycle -2.
The
upstream element registers it in cycle 1, and its dispatch sees it one
cycle later through the west copy of the fill register. It can therefore
still take a cell by bypass in cycle 1 (read issued by cycle 11) or by a
winner in cycle 0 (read issued in cycle 3). That cell is on the link by
cycle 16, and in this element's dispatch register by cycle 26. Dispatch
allocates at most one slot per cycle, so up to 28 slots (dispatch
registers -1 to 26) are taken after the occupancy that raised level 15.
The reserve of 32 slots covers that and up to four cycles of repeater
stations on the two elements.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core
     - ``clk``
     - 0.941 ns
     - 10 ns
   * - APB
     - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Each domain has an active-low reset, ``rst_n`` and ``apb_rst_n``. A reset
pulse of any width is captured asynchronously, and both its assertion and
its release pass through two flip-flops of the domain's clock before any
logic uses it, so every other flip-flop has a synchronous reset that is
timed normally.

Core reset
~~~~~~~~~~

At power-up, ``rst_n`` must be held low for at least 64 ``clk`` cycles
with the clock running, because the stretch starts from an unknown state.
The internal core reset asserts on the second ``clk`` edge after ``rst_n``
falls and lasts 64 cycles, or until the third edge after ``rst_n`` rises if
that is later. The stretch is a 64-stage shift register rather than a
counter, so that it leaves a known state in four-state simulation. The
ports follow one cycle behind the internal reset, from the third edge
after the fall. While it is asserted:

* every slot is freed, and cells being received, stored or sent are
  discarded, so a cell on an egress link can be cut short;
* every ``ingress_fill`` group shows 15 and ``egress_valid`` is low;
* the counters clear and every route entry returns to 8'hFF (every link
  allowed), so the route table does not survive a core reset;
* APB accesses to core registers complete with ``apb_pslverr``, and a
  write so reported has no effect after the reset.

The framers leave reset one cycle after the core, together with the
ports. After the reset each ingress link takes a header only after a cycle
with ``ingress_valid`` low, and the last cycle in which ``ingress_fill``
shows 15 counts. The first cycle in which ``ingress_fill`` shows a level
below 15 is the first cycle in which a header can be taken.

The APB side sees the core reset through a two-stage synchronizer. Core
registers answer with ``apb_pslverr`` until ``STATUS`` bit 0 reads 1, up to
about 3 ``apb_clk`` cycles after the core leaves reset. A request that the
APB side raised just before it saw the reset also completes with
``apb_pslverr``, and the 64-cycle stretch (longer than six ``apb_clk``
periods) makes sure that the request has fallen before the core leaves
reset, so the core never serves a stale request.

APB reset
~~~~~~~~~

An APB reset alone returns the APB slave to idle and abandons an access in
flight. A write to a core register abandoned so may or may not take
effect. The core side finishes its half of the handshake, and the APB side
starts no new request until it has seen the core's acknowledge fall, so no
stale acknowledge completes a later access. The route table, the
counters and the cell flow are untouched. An access whose setup phase
falls in the APB reset is held with ``apb_pready`` low and served after the
reset ends.

Modes
~~~~~

The modes are ``func`` and ``shift``, set by ``scan_en`` and ``test_mode``.
Full scan covers every flip-flop except the reset synchronizers. Chains
never mix the two clock domains. Clock gates are ICG cells with their test
enable held by ``test_mode``. SRAMs, clock gates and synchronizers each sit
behind a wrapper.

Clock trees
~~~~~~~~~~~

Both trees start at a ``clk`` pin at the middle of the north edge. In the
bank the SRAM clock pins are detached while the tree is built and then
hung, each through its own buffer, on the parent of the nearest leaf, so
the SRAMs sit at the depth of the flops. The bank's routed tree reaches
its port registers at 165 to 184 ps at SS, about 175 ps on average.

At the top the partition clock pins are detached in the same way. The top
may cross a partition only upright on M7, so a trunk keeps the top's clock
wires out of the partitions. The free area is cut into regions: the west
and east regions in a north and a south half, the north and south strips
and the channel between the rows in one piece a column, and each channel
between the columns in a north and a south half. Each region's registers
and clock gates hang on a tap buffer at their centre. The trunk runs from
the pin to the taps by the shortest way along the centre lines of the
strips, the channels and the west and east regions, with a buffer at each
branch and at most 100 um apart, and the tree builder makes the tree below
each tap and each clock gate. Every leaf net of the core clock is then
delayed by buffers to a common arrival, the 95th percentile of the leaves'
early arrival at FF, fixed before any delay is added, because the builder
balances gated branches against free ones only coarsely. The delay that
all the leaves under a branch need is built once, ahead of that branch,
and the leaves take the rest. Each partition pin is then driven through
its own buffer from the nearest trunk net that is early enough, with delay
buffers, so that it sees the mean arrival at the top's registers beside
the partitions less the partition's 175 ps. The port registers of both
edges must stay within 30 ps of the mean arrival. Clock figures are in
``runs/sbs_route.rst``.

Floorplan
---------

The outline is twice as wide as high. The eight partitions form two rows
of four, banks 0 to 3 in the north row and 4 to 7 in the south row, with
plain channels of at most 12 um between them. North-row instances are
placed R0 with their bus edge facing north, south-row instances MX with
the same edge facing south. Along the bus edge, from west to east, come
the write port, header and clear, candidate, read slot and read data.
Ingress links and ``ingress_fill`` are on the west edge, egress links and
``egress_fill`` on the east edge, link 0 at the north end of both. APB,
scan, clocks and resets are on the north edge.

The die is set by the partitions and the strips, not by the top's own
cells.

.. list-table:: Floorplan of the top level (first placement)
   :header-rows: 1

   * - item
     - derivation
     - figure
   * - partition
     - placed bank at 52% utilization, a square core and its margins
     - 80.352 x 81.000 um
   * - north and south strips
     - about 400 signals on about 460 M4 and 340 M6 tracks
     - 22.08 um
   * - channels between columns
     - column step of 92.016 um, at most 12 um
     - 11.664 um
   * - channel between the rows
     - at most 12 um
     - 11.880 um
   * - die height
     - 2 x 81.0 + 11.88 + 2 x 22.08 + margins, on the 1.08 um row pair
     - 220.32 um
   * - die width
     - twice the height
     - 440.64 um
   * - west and east regions
     - what the four columns and three channels leave, 57% west
     - 45.36 and 35.42 um

Each link edge carries 552 pins (512 data, 8 valid, 32 fill) at a 0.359 um
pitch on M4. The bank's bus edge carries 206 pins at a 0.351 um pitch on
M5. At the first global route the strips used at most 40.4% of any
layer, so they can be narrowed later. The merge registers are held east of
the partitions at mid height, with the spare cells beside them, so that
the eight candidate buses and the winner logic stay short.

The bank scan chains 0 and 1 run through the partitions in the order 0, 4,
5, 6, 7, 3, 2, 1, so that both chains end below the scan pins on the north
edge. Chain 2 holds the top's own flops on ``clk`` and chain 3 those on
``apb_clk``.

Each bank has its own grid (M1 and M2 rails, M5 and M6 straps) with supply
pins on M6. The top joins them with M7 straps and adds an M8 and M9 mesh
with its supply pins on M9. The static drop limit of 3% per rail is split
as 1.0% inside a partition and 2.0% at the top, because the drops add.
The sign-off's drop analysis feeds each bank over its 15 M6 supply pins of
each net and the top over all its M9 supply pins. The top's supply pins
are its M9 straps, 1.6 um wide at a pitch of 21.6 um for each net, and
the analysis holds each of them at the supply along its whole length: the
top's figure assumes that the chip feeds every M9 strap of both nets from
above along its length. The chip's bump map is not known at this level, so the
top's figure is optimistic until it is; with bumps at a coarser pitch the
drop rises, and chip integration repeats the analysis with its own feed
points.

Size
----

``SLOTS_PER_BANK`` is 32. The cells were counted at the first synthesis
and the first placement of each level (placement counts exclude taps and
include spare cells).

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - flops
   * - ``sbs_bank`` (each of 8)
     - 20,602
     - 20,335
     - 2,065
   * - ``sbs``
     - 26,815
     - 30,273
     - 8,855
   * - total
     - 191,631
     - about 192,950
     -

After the clock tree, hold repair, routing and the hold ECO the bank has
21,458 cells: 330 clock buffers, 790 hold buffers and the rest repair
buffers, 5.5% more than at placement.

Timing-driven placement rebuffered the bank and left it 267 cells smaller,
while the top grew by buffering its long nets. The clock trees and hold
repair still to come add an estimated 8,000 to 10,000 cells (about a
quarter of a hold buffer per flop and one clock buffer per 20 flops), which
brings the total near the planned 203,000. A bank at 33 slots or more
would need a third SRAM and about 700 cells more per slot, so 32 slots per
bank is the size nearest the plan that keeps 16 SRAMs. The top is larger
than its first estimate of 19,000 cells, mostly because of the 9-beat
aligners (4,608 flops) and the rotators.

RTL freeze
----------

The RTL is frozen at commit 9d9701c, the last commit that changed
``rtl/``. From then on an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and CI runs the coverage
check of both levels as well as their testbenches and mutants.

At the freeze the floorplan gives an outline of 440.64 x 220.32 um
(97,082 um2) for the top, with partitions of 80.352 x 81.000 um
(6,509 um2) at the starting utilization of 52%.
