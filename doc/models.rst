Protocol models
===============

The slot life cycle, the cell order on each egress link and the link flow
control are checked with two small Murphi models in ``formal/``. The
pipeline model (``formal/pipeline.m``) steps the dispatch, slot table,
selection and scheduler registers cycle by cycle at the phases of the
specification. The flow-control model (``formal/flow_control.m``) follows
cells and fill levels around the round trip between this element and the
upstream element. Both are checked with Rumur, which turns a model into a C
verifier that explores every reachable state.

Running the models
------------------

You run every check with ``make model``. It needs the Debian package
``rumur`` and fails at once when the ``rumur`` command is missing. Each run
copies a model into ``build/model/``, sets its constants, generates and
compiles the verifier (``cc -std=c11 -O2 -mcx16``) and keeps the
verifier's output in ``build/model/NAME.log``. A run that must pass fails
the target on any error, deadlock, liveness failure or cover that is not
reached. A run that must fail fails the target unless it reports its
expected error. The runs that pass use 4 verifier threads
(``MODEL_THREADS``), and the runs that must fail use one thread so that
their traces repeat.

.. list-table:: Runs of ``make model`` (Rumur 2025.02.02, 4 verifier threads)
   :header-rows: 1

   * - run
     - settings
     - states
     - time
     - result
   * - ``pipeline``
     - as written
     - 2,484,386
     - 55 s
     - pass
   * - ``pipeline_liveness``
     - ``ORDER_CHECKS=false``
     - 198,802
     - 24 s
     - pass
   * - ``pipeline_one_station``
     - ``LOOP_STATIONS=1``
     - 2,681,496
     - 61 s
     - pass
   * - ``pipeline_two_stations``
     - ``LOOP_STATIONS=2``
     - 274,134
     - 15 s
     - fails as it must (slot selected twice)
   * - ``pipeline_short_window``
     - ``ORDER_AGE=8``
     - 67,989
     - 5 s
     - fails as it must (younger cell passed an older one)
   * - ``flow_control``
     - as written (reserve 22)
     - 5,242,880
     - 95 s
     - pass
   * - ``flow_control_exact``
     - ``RESERVE=ROUND_TRIP`` (20)
     - 5,242,880
     - 92 s
     - pass
   * - ``flow_control_short``
     - ``RESERVE=ROUND_TRIP-1`` (19)
     - 5,242,877
     - 47 s
     - fails as it must (committed cell found no free slot)

The whole target takes about 6 minutes, compilation included.
Times are those of the verifier alone and will vary with the load on the
host.

Pipeline model
--------------

The model keeps the phase counter at 8 values, because the hazards depend
on distances of up to 10 cycles that do not survive a smaller phase count.
Only two ingress and two egress links are populated, and the rest of the
design is reduced around them.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - phases
     - 8
     - 8
   * - ingress links
     - 0 and 2
     - 0 to 7
   * - egress links
     - 0 and 1
     - 0 to 7
   * - banks (SRAM beats and header owners)
     - 2
     - 8
   * - slots
     - 4, two per bank
     - 256
   * - timestamp
     - 2 bits
     - 12 bits
   * - egress fill levels
     - 0, 1 and 15
     - 0 to 15

The link numbers are chosen so that a read issue and a dispatch fall 0, 1,
6 and 7 cycles apart (egress link number minus ingress link number). A
difference of 1 gives the earliest bypass read, one edge after the write.
A difference of 6 puts a dispatch in the cycle of a read issue, which
gives the earliest reuse of a slot. A difference of 7 brings a header into
the slot table one cycle after the tree sample of its link, which sets the
order window. A difference of 0 gives the bypass that must wait a whole
cell time.

In every cycle the model takes a header into the route lookup register
(any route mask, mask 0 standing for no cell or an unroutable one), lets
dispatch pick any free slot, and sets each fill level to 0, 1 or 15. The
registers hold their values in the phases of the specification table
*Pipeline by phase*, and ``LOOP_STATIONS`` delays the bank clear input
register. The tree samples the slot table in phase j + 1. The two tree
stages and the candidate register are one register held from phase j + 2
to j + 5, since nothing reads them in between. The only stall is the merge request (scheduler empty, fill
below 15) and the only bypass is the idle-link bypass.

Timestamps are compared modulo 4 with the rule of the specification, so a
is older than b when (b - a) mod 4 is 1. The model assumes that every two
cells held at the same time are at most one tick apart, which is the
2047-tick age bound at two bits. After every cycle all timestamps are
shifted so that the oldest held cell has timestamp 0. The compare is
unchanged by the shift, so you will see shifted values in a trace.

.. list-table:: Pipeline properties
   :header-rows: 1

   * - property
     - check
     - result
   * - one owner per slot
     - the free map equals the set of unheld slots, and dispatch asserts
       that the slot it takes is free
     - holds
   * - no slot selected twice before it is allocated again
     - the merge asserts that its winner is eligible
     - holds with 0 and 1 loop stations, fails with 2
   * - no slot freed twice
     - the read issue asserts that the slot is held by the scheduler
     - holds
   * - queued count
     - ``queued[j]`` equals the cells held for link j, plus one in the
       cycle after a read issue
     - holds
   * - bypass and winner never meet
     - the scheduler asserts that it is empty when it loads and that no
       bypass arrives with a winner
     - holds
   * - no read before its write
     - each SRAM word is marked written, and a read of an unwritten word
       fails
     - holds
   * - no reuse before the old read
     - a write to a word not yet read fails, and so does a read and a
       write of one address on one edge
     - holds
   * - oldest first on each egress link
     - at a read issue, no held cell for the link dispatched at least 10
       cycles earlier is older
     - holds, and fails with a 9-cycle window
   * - in order per flow
     - at a read issue, no older cell from the same ingress link to the
       same egress link is still held
     - holds
   * - every held cell leaves
     - from every state, each slot can become free again
     - holds

A dispatch at least 10 cycles before a read issue corresponds to the
24 cycles of the specification section *Ordering guarantee* (up to 9
cycles of header wait before dispatch, 10 cycles to the read issue and 5
to the egress register). The order check treats all cells of one ingress
link as one flow, which is stricter than a flow of one destination.

The order bookkeeping multiplies the state count by about 12, and a run
that checks order and liveness together took 332 seconds (it passed), past
the five-minute limit. Order is therefore checked with ``ORDER_CHECKS``
true, and the liveness property with ``ORDER_CHECKS`` false, which leaves
every transition unchanged. The liveness property is of the form "a state
in which the slot is free can be reached". The environment can always stop
sending cells and lower the fill levels, so the property means that every
held cell leaves while the downstream fill permits. Deadlock detection is on, but the phase counter moves in
every cycle, so it cannot fire.

The pipeline model leaves out the following:

* banks 2 to 7, whose write and read offsets equal those of banks 0 and 1
  shifted by the bank number
* ingress links 1 and 3 to 7 and egress links 2 to 7, and with them the
  read issue to dispatch distances 2 to 5
* adjacent ingress links, because the model loads a header and dispatches
  in different cycles
* the priority bit and the later service-class order
* framing, cut cells, the drop counters, route table writes, resets and
  the APB side
* data values, since an SRAM word only records whether it holds the
  current cell
* repeater stations other than on the clear leg
* the read data path after the SRAM read and the output rotator

Flow-control model
------------------

The flow-control model follows one stream of cells at up to one cell per
cycle, which is the rate at which dispatch takes headers from the eight
links. Each cycle the upstream element may take a cell while the west copy
of its registered fill level, which its dispatch reads, is below 15, and
this element may free one slot. A taken cell passes these stations, each a
delay line:

.. list-table:: Round trip, cycle 0 when the fill register first shows 15
   :header-rows: 1

   * - station
     - full size
     - model
   * - occupancy register to the fill register
     - 1
     - 1
   * - fill register over the hop into the upstream register
     - 1
     - 1
   * - upstream east fill register to its west copy
     - 1
     - 1
   * - upstream scheduler, take to read issue (hold, read-phase wait)
     - 10
     - 6
   * - upstream egress pipeline to the egress register
     - 5
     - 5
   * - hop into this element's ingress register
     - 1
     - 1
   * - header-phase wait to the route lookup register
     - 8
     - 4
   * - dispatch decision and dispatch register
     - 1
     - 1
   * - slots taken after the occupancy that raised level 15
     - 28
     - 20
   * - reserve
     - 32
     - 22

The read-phase and header-phase waits are cut from 7 to 3 cycles, because
every cycle of wait doubles the number of states. The reserve keeps the
ratio of 32 to 28 as closely as whole slots allow. Every cell waits the longest time, which is the case
that sets the reserve. The stop occupancy is 2, so the buffer has 24 slots.

The only message a station can receive in a state that cannot accept it is
a header at dispatch when no slot is free. The model treats it as an error.

.. list-table:: Flow-control properties
   :header-rows: 1

   * - property
     - check
     - result
   * - a committed cell finds a slot
     - dispatch asserts a free slot for every header
     - holds with the reserve at 22 and 18, fails at 17
   * - the occupancy bound is exact
     - the occupancy never exceeds the stop occupancy plus 18, and a cover
       reaches it
     - holds, reached once
   * - the stop is released when slots free
     - from every state, the fill register can show a level below 15
     - holds
   * - the upstream starts cells again
     - from every state, the upstream register can show a level below 15
     - holds
   * - no cell is stuck in flight
     - from every state, a state with no cell in flight can be reached
     - holds

The flow-control model leaves out the phases of the eight links, the
shorter waits that most cells see, the levels below 15, the choice among
links in dispatch, repeater stations and resets in mid-traffic.

Counterexamples and testbench cases
-----------------------------------

Each run that must fail stops at a short trace. Cycle 0 is the first cycle
after reset, with phase 0.

Two stations on the selection loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_two_stations`` printed::

   Assertion failed: build/model/pipeline_two_stations.m:496.9-64: slot selected twice
   274134 states, 581667 rules fired in 15s.

One cell goes from ingress link 0 to egress link 0. It is dispatched in
cycle 6 while ``egress_fill[0]`` is 15, so it enters the tree instead of
the bypass, and the fill level is 0 from then on. The slot is eligible from
cycle 9, the merge takes it in cycle 13 and its read is issued in cycle 16.
With two stations the clear reaches the slot table in cycle 18, but the
tree samples link 0 in cycle 17, and the merge in cycle 21 selects the
same slot again. With one station the clear lands in cycle 17 and the run
passes, so the loop can take at most one station.

The testbench case holds ``egress_fill[0]`` at 15 while a single cell from
ingress link 0 to egress link 0 is dispatched, lowers it to 0 right after,
and sends nothing more. The cell must leave once, and egress link 0 must
then stay idle. Run it again after any station is added to the loop.

Order window one cycle short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_short_window`` printed::

   Assertion failed: build/model/pipeline_short_window.m:516.13-517.48: younger cell passed an older one
   67989 states, 230779 rules fired in 5s.

Cell A goes from ingress link 0 to egress link 1 and is dispatched in
cycle 6 while ``egress_fill[1]`` is 15. Cell B, one tick older, goes from
ingress link 2 to egress link 1 and is dispatched in cycle 8 with the fill
level at 0. A is in the slot table from cycle 9 and B from cycle 11, so the
tree sample of link 1 in cycle 10 holds A only. A wins the merge in cycle
14 and its read is issued in cycle 17, 9 cycles after B was dispatched.
The design is correct here, and the run shows that the order window cannot
be shorter than 10 cycles from dispatch, or 24 cycles at the ports.

The testbench case sends A and B with these timings, so that B's beat 0
is on ``ingress_data`` less than 24 cycles before A's beat 0 is on
``egress_data``. The bench must accept A leaving first. With B sent one cell time earlier, B must leave
first.

Reserve one slot short
~~~~~~~~~~~~~~~~~~~~~~

``flow_control_short`` printed::

   Assertion failed: build/model/flow_control_short.m:85.5-64: committed cell found no free slot
   5242877 states, 14155763 rules fired in 47s.

The fill register shows 15 during reset and is then released. The upstream
element takes a cell in every cycle as soon as its west copy of the fill
level allows, and no slot is freed. Once the occupancy reaches the stop
occupancy, the fill register shows 15 two cycles later and the upstream's
west copy two cycles after that. The cells taken up to then keep arriving,
and the 20th header after the stop finds the 21 slots full.

The testbench case stops every egress link and sends back-to-back cells on
all eight ingress links from the end of reset, with an upstream model that
starts a cell up to the cycle in which its registered fill level first
shows 15. ``DROPS_NO_SLOT`` must stay 0, and ``OCCUPANCY`` must not exceed
``STOP_OCCUPANCY`` + 28 (252 at 32 slots per bank).

Decisions for the specification
-------------------------------

Writing the models required the choices below. The specification should
state each of them.

* A slot returned by a read issue in cycle t is free to dispatch in cycle
  t, because the free map loads on the same edge as the read issue
  register. This is the earliest reuse, and the new owner's write of beat b
  reaches bank b two edges after the old read.
* The candidate for link j in phase j + 4 is taken from the slot table as
  it stands in phase j + 1. A clear that lands in phase j or j + 1 is
  seen, so the loop can take one station and not two.
* The order window is 10 cycles from the dispatch decision to the read
  issue, 24 cycles at the ports. It cannot be shortened.
* ``queued[j]`` equals the cells dispatched to link j and not yet read,
  plus one in the cycle after a read issue. A variant that decrements in
  the cycle of the read issue also passed every check, so the late
  decrement serves timing only.
* Whenever the merge for link j has a candidate, scheduler j is already
  empty, so the request reduces to the fill check. A variant without the
  empty-scheduler term passed every check.
* Cells with equal timestamps may leave in either order, and the model only
  forbids passing a strictly older cell.
* In the worst case, the occupancy reaches exactly the stop occupancy plus
  the round trip (28 slots at full size). The reserve of 32 leaves 4 slots
  for repeater stations on the two elements.
