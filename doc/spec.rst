Embayment-SBS specification
===========================

Embayment-SBS is an 8x8 shared-buffer cell switching element for one
position of a three-stage fabric. Eight ingress links enter on the west
edge and eight egress links leave on the east edge, each 64 bits wide at
1.0625 GHz (941 ps). A cell is 8 beats (64 bytes). Every cell is stored in
one shared buffer of 256 slots, spread over eight bank partitions, and
leaves on the least-loaded egress link that the route table allows for its
destination. In the frozen revision each link sends the oldest cell first.
In the service-class revision it sends priority-1 cells ahead of
priority-0 cells, oldest first within a priority. The scheme follows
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
     - service class, stored and carried with the cell; ignored for
       ordering in the frozen revision, class 1 first in the service-class
       revision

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
       of its own slots and one selection tree per egress link.
   * - merge
     - top, east
     - Each cycle asks every bank for one link's candidate, picks the
       first-ranked of eight and clears the winner's slot in its bank.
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
core cycles from 0 after a core reset: phase is 0 in the last cycle in
which ``ingress_fill`` shows 15 after a core reset. The copies are cleared together and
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
  a cell whose entry allows no link counts in ``DROPS_UNROUTABLE`` only,
  even when no slot is free;
* otherwise allocates a free slot (which slot is not specified), counts
  ``CELLS_RECEIVED``, and sends the header to the owning bank.

A dropped cell writes nothing. ``queued[l]`` is incremented with the
dispatch register and decremented one cycle after the read issue, so it
never reads lower than the true count. ``queued[l]`` reads one lower from
the cycle after the read issue, so dispatch in that cycle sees the lower
count. Dispatch reads a second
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
computes, through a pipelined tree, the first-ranked eligible slot for that
link, and the merge picks the first-ranked of the eight bank candidates. In
the frozen revision the older cell ranks ahead. The service-class revision
ranks the class first (see `Service classes`_). Timestamp a is older than
b when (b - a) mod 4096 lies in 1 to 2047.

A tree reduces groups of four nodes in three register stages: the leaf
groups (local slots 4g to 4g + 3), stage 1, and a last group that takes the
stage 2 nodes of ``candidate_link``. A node is valid when it carries an
eligible slot for the link. In a group, nodes 0 and 1 and nodes 2 and 3
are compared first, and the two winners next. In every compare the higher
node wins only when it is valid and either the lower node is not valid or
the higher node ranks strictly ahead of it. The merge compares every pair
of its eight candidates. A lower bank goes before a higher bank unless the
higher one ranks strictly ahead, and the merge takes the candidate that
goes before every other valid candidate. When neither of two cells ranks
ahead of the other, the lower local slot therefore wins a compare in a bank
and the lower bank wins in the merge. Seen from the ports, cells of one
class with equal timestamps may leave in either order.

Timestamps 2048 or more ticks apart can leave no cell that ranks ahead of
all the others. For example, timestamps 0, 1400 and 2800 are each older
than the next in a ring. This lies outside the ordering guarantee, and the
element keeps the link moving as follows.

* A tree always gives a candidate, because every compare has a result by
  the rule above. The candidate is the winner of this knock-out, which
  depends on the slot positions. With the three timestamps above in local
  slots 0, 1 and 2, the bank offers slot 2.
* When no candidate goes before every other, the merge takes the lowest
  valid bank. In the service-class revision it takes the lowest valid bank
  among the class-1 candidates when there is one.

In the service-class revision a class-1 node ranks ahead of a class-0 node
in every compare, whatever the timestamps. A tree therefore offers a
class-1 slot whenever the bank holds an eligible class-1 entry for the
link, and its knock-out acts as if the class-0 entries were not eligible.
Class 1 still leaves first in these cases.

In the cycle with phase j + 5 the merge compares the eight candidates for
link j. The winner is taken only when egress scheduler j requests a cell,
that is when it holds no cell and the ``egress_fill[j]`` input register
is below 15 in phase j + 5 (the port value of phase j + 4). A taken
winner is sent on the clear bus in phase j + 6, so its bank makes the slot
ineligible in phase j. Scheduler j holds it in phase j + 7 and issues its
read in phase j.

Service classes
~~~~~~~~~~~~~~~

The service-class revision of the element is an ECO on the frozen routed
databases, with the same outline, pins and ports. On each egress link a cell
with priority 1 (class 1) ranks ahead of every cell with priority 0
(class 0), and within a class the older cell ranks ahead. On equal class
and timestamp the ties are broken as in the frozen revision. A statement in
this specification holds for both revisions unless it names one. The order
that you see on each egress link is given in *Embayment-SBS interface*.

The priority bit already travels with every cell. Dispatch sends it on
``header_priority``, each bank stores it with the slot, and the tree carries
it to ``candidate_priority``, which the frozen top leaves open. Only the bank
trees and the merge change.

.. list-table:: Units in the service-class revision
   :header-rows: 1

   * - unit
     - change
   * - bank selection trees (one master, so all eight instances)
     - Every pair compare ranks class first, then age. The knock-out, and
       its result when no slot ranks ahead of all the others, follow from
       the compares and need no change of their own.
   * - merge
     - Registers ``candidate_priority`` of each bank beside its timestamp
       and ranks class first, then age. Its fallback takes the lowest valid
       class-1 candidate when there is one, through a mask of the valid
       class-1 banks ahead of the existing lowest-bank encoder.
   * - dispatch and idle-link bypass
     - None. The link choice depends on load alone, and a cell takes the
       bypass only when no cell of either class is queued or held for the
       link, so a bypass cell cannot pass a waiting cell.
   * - egress scheduler
     - None. It takes a cell only while the link is not stopped and starts
       it at the next read phase, so a cell that it holds delays a later
       class-1 cell by at most one cell time and does not wait out a stop.
   * - clear bus and slot table
     - None. The clear carries the winner's slot whatever its class, and
       the priority is written with the header.
   * - flow control and free map
     - None. The fill level counts the slots of both classes, and the
       reserve follows from the round trip, not from which cell leaves
       next.
   * - read path and rotators
     - None.

The change is small in function but not in cells. A bank has 145 pair
compares at 32 slots (48 at the leaves, shared by the eight links, 96 in
stage 1 and one after stage 2), and the merge has 28. Each compare gains a
gate, and the merge's fallback gains about 20 cells. The spare groups hold
12 cells each, none of them a flip-flop or a majority gate, which gives 96
per bank and 48 at the top. The ECO must therefore place new cells beside
the trees and the merge. At the top it adds eight flip-flops, which join
scan chain 2, and eight nets from the banks' ``candidate_priority`` pins to
them. Like the other candidate bits, these nets carry only wire and
repeaters for a whole cycle.

In the service-class revision the reference model follows the same rules.
Its bank candidate and its merge rank the priority first and the age within
a priority, keep the lower slot or bank when neither of two entries ranks
strictly ahead, and give the tree's knock-out and the merge's class-1
fallback when no entry ranks ahead of all the others.

Egress scheduler
~~~~~~~~~~~~~~~~

A scheduler holds at most one cell. It takes a cell, by bypass or by
winner, only while ``egress_fill`` for its link is below 15. It issues the
read of a cell it has taken at the link's next read phase whatever the
fill level, and it returns the slot to the free map in that cycle.
Because a bypass needs ``queued[l]`` = 0 and a winner needs a cell in a
tree, a bypass cell and a merge winner never reach one scheduler in the
same cycle.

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
slots allocated by dispatch registers up to cycle c - 1 and freed by read
issues up to cycle c - 2:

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
link, and which ranks ahead of that cell, has left first. In the frozen
revision the older cell ranks ahead. In the service-class revision the cell
of the higher class ranks ahead, and within a class the older one. Cells of
one flow (one ingress link, destination and class, with increasing
timestamps) that leave on the same egress link leave in timestamp order.
The fabric keeps every cell younger than 2048 ticks (its own age discard),
because the 12-bit timestamp cannot order cells that are 2048 or more ticks
apart.

Wait in the element
^^^^^^^^^^^^^^^^^^^

The age bound must also hold while a cell waits here, because the element
has no aging logic. A cell that is still in the trees 2048 ticks after
fabric entry can leave after a younger cell of its flow. Two figures set
the wait of a cell C with timestamp t on egress link j.

* A is the largest age at which dispatch here gives a slot to a cell of
  C's class (to any cell in the frozen revision). It includes the waits in
  the upstream elements.
* P is the number of cell times that link j loses to stops while C waits.
  A cell time is lost when ``egress_fill[j]`` is 15 in the cycle with phase
  j + 4, which is the value that the scheduler's request to the merge uses.

P counts lost cell times, not the length of the stops. A stop of n cycles
loses up to ceil(n / 8) cell times, so even a 1-cycle stop can lose a
whole cell time. A fabric that measures its stops in cycles must add up
ceil(n / 8) over them.

A cell that ranks ahead of C by age is at least as old as C, so it has a
slot by tick t + A. At that tick at most 255 other cells hold slots, and
from then on the link takes one cell in every cell time that is not lost.
In the frozen revision, and for class 1 in the service-class revision, no
later cell ranks ahead of C, so C is taken by age A + 256 + P.

A class-0 cell also waits for the class-1 cells that arrive after tick
t + A, and strict priority lets class 1 hold it back without limit. The
service-class revision therefore needs a rule on the fabric. Over every
window of T ticks, at most rho x T + sigma class-1 cells may be dispatched
to any one egress link of this element, with rho below 1. While C waits,
every cell that the link takes in the W ticks after t + A ranks ahead of
C. There are W - P of them and at most 255 + rho x W + sigma, so C is
taken by age A + (256 + sigma + P) / (1 - rho).

The fabric keeps rho and sigma with its class-1 admission policers and its
route tables. Dispatch chooses among the allowed links by load and ignores
the class, so all class-1 cells of a destination can land on any one link
that its route entry allows. The whole class-1 rate of a destination
therefore counts against every link that its entry here allows. For link
j, rho can be taken as the smaller of two sums of policed class-1 rates,
each as a share of a link's cell times:

* the rates of the fabric inputs whose cells can reach this element;
* the rates admitted toward the destinations whose route entry here allows
  link j.

B is the sum of the policer bursts in the same sum. Let A1 be the largest
age at which dispatch here gives a slot to a class-1 cell. The class-1
cells dispatched in a window of T ticks then entered the fabric within
T + A1 ticks, so sigma = B + rho x A1. Only class-1 cells are counted, so
their own largest age is enough, and A1 is no larger than the A of
class 0.

Ages through the fabric
^^^^^^^^^^^^^^^^^^^^^^^

A cell reaches an element with the waits of the stages before it, so A is
not one figure for the whole fabric. Let X be the largest age at which a
cell of a class is taken at a stage, and h the time from the winner
register of one element to the dispatch register of the next. A cell
reaches the first stage at age h, and each later stage at the X of the
stage before plus h. In the frozen revision, and for class 1, X is
A + 256 + P. For class 0, X is A + (256 + sigma + P) / (1 - rho), with
sigma taken from the class-1 A of the same stage. X grows from stage to
stage, so order holds through the fabric when X at the third stage is
below 2048 ticks for every class.

The worked figures take h as 4 ticks (32 cycles). That covers the 17
cycles from the winner register here to the dispatch register of the next
element (7 until beat 0 is on ``egress_data`` and 10 from ``ingress_data``
to dispatch), up to 4 cycles of repeater stations on each element, and 7
cycles for the link between them. The first hop assumes that the fabric
sets the timestamp when it starts the cell on its first link. A fabric
that stamps a cell earlier must add that wait to A at the first stage.

The worked choice polices class 1 to 1/32 of a link, with a burst of
4 cells, at every fabric input, and admits class-1 flows toward every
fabric output up to 1/32 of a link with bursts of 4 cells in all. A
first-stage element then receives class 1 from its eight inputs only, and a
second-stage egress link carries only the eight outputs of the third-stage
element behind it. Every link of the first two stages therefore has rho of
at most 1/4 and B of at most 32. A third-stage link serves one output and
has rho of at most 1/32 and B of at most 4.

With the same P at every stage, the frozen chain reaches 3h + 768 + 3P,
that is 780 + 3P, at the third stage, which stays below 2048 for P up to
422. In the service-class revision class 0 sets the limit, at P up to 218,
and class 1 then stays well inside its own bound. The tables give the ages
at these budgets, rounded to whole ticks after the chain is worked out,
except the last class-0 figure, which the chain gives as 2047.72. A
fabric with other policing, hops or budgets per stage works the same chain
with its own figures.

.. list-table:: Frozen revision, P = 422 at every stage, ages in ticks
   :header-rows: 1

   * - stage
     - A
     - taken by age
   * - 1
     - 4
     - 682
   * - 2
     - 686
     - 1364
   * - 3
     - 1368
     - 2046

.. list-table:: Service-class revision, P = 218 at every stage, ages in ticks
   :header-rows: 1

   * - stage
     - rho
     - B
     - class 1 A
     - class 1 taken by age
     - sigma
     - class 0 A
     - class 0 taken by age
   * - 1
     - 1/4
     - 32
     - 4
     - 478
     - 33
     - 4
     - 680
   * - 2
     - 1/4
     - 32
     - 482
     - 956
     - 152.5
     - 684
     - 1519
   * - 3
     - 1/32
     - 4
     - 960
     - 1434
     - 34
     - 1523
     - 2047.7

Every link of the fabric must therefore lose at most 422 cell times while
any one cell waits for it in the frozen revision, and at most 218 in the
service-class revision.

Bounding the stops
^^^^^^^^^^^^^^^^^^

The element does not enforce the budget. It neither counts lost cell times
nor discards a cell by age, and a cell that waits longer can leave after a
younger cell of its flow. A stop on a link means that the element behind it
holds at least 224 cells, or that the fabric output behind a third-stage
link has stopped. Flow control only passes such a stop upstream, and class
0 is not policed, so a class-0 overload toward one fabric output stops the
links toward it for as long as the overload lasts.

The fabric must therefore bound the stops where they start, with the
admission control of both classes toward each fabric output (rate limits at
the fabric inputs, or end-to-end credit from each output). It must set that
control so that no link loses more cell times than the budget above, and
every fabric output must hold its own stops within the third-stage budget.
In the service-class revision the class-0 backlog toward an output also
grows with the class-1 load toward it, so the class-0 admission must leave
room for the admitted class-1 rate.

Outside the rule
^^^^^^^^^^^^^^^^

The case of row R12 in *Design review* lies outside the rule, with
rho = 1 for 2,100 cell times. Class 1 alone keeps link j fully loaded for
2,100 cell times with no stop, while a class-0 cell with timestamp 0 waits
for that link, and a class-0 cell with timestamp 2100 for the same link
arrives while the load lasts, early enough for the 24-cycle window of the
guarantee. The element sends both cells and drops neither. The cell with
timestamp 2100 ranks as the older, because (0 - 2100) mod 4096 = 1996, so
it leaves first and the cell with timestamp 0 leaves after it. If they are
the only class-0 cells for link j, they take the first two cell times in
which the merge finds no class-1 candidate for the link.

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

In the service-class revision the class bit enters the loop through
registers that sit beside the timestamp at each stage: the slot table's
priority flip-flops, the tree's stage 1 and stage 2 priority registers,
the bank candidate register (``candidate_priority``) and eight new merge
input registers, one per bank. The bank registers exist in the frozen
netlist, where they only carry the bit along. The top has none, because
``candidate_priority`` is left open there. At the three tree stages and in
the merge, the compare that asks whether node a ranks ahead of node b
becomes a three-input majority of a's priority, b's inverted priority and
the age result. That adds one gate level after the 12-bit age compare,
while the priority bits come straight from registers.

No register is added in series, so the loop keeps its 8 cycles and its
spare cycle, and the spare cycle stays reserved for a repeater station.
The added level must fit into stages that are already the tightest. In the
run *First placement of sbs_bank* the three tree stages were the three
worst setup paths (+51.2 to +66.3 ps at SS), and in *Clock tree and
routing of sbs_bank* the routed bank ended at +19.3 ps. In *Clock tree and
routing of sbs* the top's worst path runs from ``merge_timestamp`` to
``winner_slot``, with 827 ps of logic and wire in the 941 ps cycle. The
delay of the added level was not measured, so the ECO's own timing run
decides whether it fits. If that run fails, the fixes are tried in this
order.

1. Fold the class into the last gate of the age compare. The priority bits
   (pa and pb) come straight from registers, so the rank of a over b can be
   built as (pa AND NOT pb) OR ((pa XNOR pb) AND older), and the final AND
   gate of the compare becomes an AND-OR gate instead of gaining a gate
   after it.
   In the merge the class bits and the top timestamp bits then only select
   between the two 11-bit compares. This keeps every register and cycle.
2. Spend the spare cycle on a register after the leaf compares of each
   bank. The loop then has no spare cycle, so no repeater station can be
   added on any of its legs. Each bank gains a stage of flip-flops, which
   no spare group holds. The candidate then shows the slot table of one
   cycle earlier, so the window of the ordering guarantee grows from 24 to
   25 cycles, and the interface description changes with it.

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

The fill register shows 15 in cycle 0 from the allocations up to cycle -1.
The upstream element registers it in cycle 1, and its dispatch sees it one
cycle later through the west copy of the fill register. It can therefore
still take a cell by bypass in cycle 1 (read issued by cycle 11) or by a
winner in cycle 0 (read issued in cycle 3). That cell is on the link by
cycle 16, and in this element's dispatch register by cycle 26. Dispatch
allocates at most one slot per cycle, so up to 27 slots (dispatch
registers 0 to 26) are taken after the occupancy that raised level 15.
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

``clk`` runs at most at 1.0625 GHz and ``apb_clk`` at most at 100 MHz,
with six ``apb_clk`` periods shorter than 64 ``clk`` periods.

Each domain has an active-low reset, ``rst_n`` and ``apb_rst_n``. A reset
pulse of any width is captured asynchronously, and both its assertion and
its release pass through two flip-flops of the domain's clock before any
logic uses it, so every other flip-flop has a synchronous reset that is
timed normally.

Core reset
~~~~~~~~~~

At power-up, ``rst_n`` must be held low for at least 64 ``clk`` cycles
with the clock running, because the stretch starts from an unknown state.
At power-up, hold ``apb_rst_n`` low with ``apb_clk`` running for at least
three ``apb_clk`` cycles before you release ``rst_n``. After that,
``apb_clk`` may stop while no APB access is in flight.
The internal core reset asserts on the second ``clk`` edge after ``rst_n``
falls and lasts 64 cycles, or until the third edge after ``rst_n`` rises if
that is later. The stretch is a 64-stage shift register rather than a
counter, so that it leaves a known state in four-state simulation. The
ports follow one cycle behind the internal reset, from the third edge
after the fall. A new fall of ``rst_n`` while the internal core reset is
asserted does not restart its 64 cycles. While it is asserted:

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
registers answer with ``apb_pslverr`` until ``STATUS`` bit 0 reads 1.
``STATUS`` follows within four ``apb_clk`` cycles of the ports entering or
leaving the core reset, which also bounds when core accesses start or stop
failing. A request that the
APB side raised just before it saw the reset also completes with
``apb_pslverr``, and the 64-cycle stretch (longer than six ``apb_clk``
periods) makes sure that the request has fallen before the core leaves
reset, so the core never serves a stale request.

APB reset
~~~~~~~~~

An APB reset alone returns the APB slave to idle and abandons an access in
flight. A write to a core register abandoned so may or may not take
effect, and if it does, it does so before the next core access is served.
The master may end its access when ``apb_rst_n`` falls or keep it on the
bus. An access on the bus when the reset ends, kept or new, is served.
The core side finishes its half of the handshake, and the APB side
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
