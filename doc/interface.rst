Embayment-SBS interface
=======================

This is what you see at the ports and registers of the top level ``sbs``
and of the bank partition ``sbs_bank``. The operation behind it is in the
specification.

Top-level ports
---------------

Link i uses bits [64i+63:64i] of the data buses and [4i+3:4i] of the fill
buses. Every input and output is sampled or driven by a register on the
rising edge of its clock. At the top, every input other than the two
clocks passes one buffer at its pin before any logic.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ingress_valid``
     - in
     - 8
     - ``clk``
     - a beat is on the link
   * - ``ingress_data``
     - in
     - 512
     - ``clk``
     - beat data
   * - ``ingress_fill``
     - out
     - 32
     - ``clk``
     - buffer fill level, the same on every link; 15 means start no cell
   * - ``egress_valid``
     - out
     - 8
     - ``clk``
     - a beat is on the link
   * - ``egress_data``
     - out
     - 512
     - ``clk``
     - beat data
   * - ``egress_fill``
     - in
     - 32
     - ``clk``
     - downstream fill level; 15 means start no cell
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - access failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     -
     - chains 0 to 2 on ``clk``, chain 3 on ``apb_clk``
   * - ``scan_out``
     - out
     - 4
     -
     - chain outputs

In functional operation ``scan_en`` and ``test_mode`` are low.

Links
~~~~~

A cell is 8 consecutive beats with ``ingress_valid`` high. The upstream
element starts a cell on a link only while it sees ``ingress_fill`` for
that link below 15 (it may still start cells that it had committed before
it saw 15, as the specification derives). A cell is accepted in every
arrival phase, back to back or with gaps of any length.

The outcome for each kind of ingress beat:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - 8 beats with valid high after an idle cycle or right after a cell
     - a cell
   * - valid falls before beat 7 (a cut cell)
     - the cell is completed with zero beats, forwarded like any other cell
       and counted in ``FRAMING_CUT``
   * - valid rises again in one of the 7 cycles after a cut cell's header
       (an early start); valid high 8 cycles after the header starts a new
       cell
     - every beat is discarded until valid falls or 8 beats have passed,
       whichever comes first, and ``FRAMING_EARLY`` counts one; the cut cell
       is still completed; after the eighth discarded beat the framer is
       idle, so a beat with valid high right after it is a header
   * - valid high in the first cycle after a core reset, with valid high in
       the reset's last cycle
     - every beat is discarded until a cycle with valid low; nothing is
       counted

On ``egress_valid[j]`` each cell is 8 consecutive beats. The element
starts a cell on link j only while ``egress_fill[j]`` was below 15 when the
cell was taken, and a taken cell starts within 8 cycles.

Order on an egress link
~~~~~~~~~~~~~~~~~~~~~~~

Each egress link sends its cells in rank order, within the window and the
age bound of the specification's *Ordering guarantee*. In the frozen
revision the older cell ranks ahead. In the service-class revision a cell
with priority bit 1 (class 1) ranks ahead of every cell with priority bit 0
(class 0), whatever their timestamps, and within a class the older cell
ranks ahead. The revision changes no port or register, so ``ID`` reads the
same in both revisions.

.. list-table:: Service-class revision, one egress link
   :header-rows: 1

   * - case
     - outcome
   * - a class-1 and a class-0 cell both waiting
     - the class-1 cell leaves first
   * - a class-1 cell arrives while a class-0 cell is already chosen by the
       merge or held by the scheduler
     - the class-0 cell leaves first, since the scheduler starts a held cell
       within 8 cycles
   * - a cell of either class arrives while no cell is queued or held for
       the link and ``egress_fill[j]`` is below 15
     - it takes the idle-link bypass and leaves ahead of every cell that
       arrives after it, whatever their class
   * - ``egress_fill[j]`` at 15
     - no cell of either class is taken, though a cell taken before the
       stop still starts, and when the level falls every waiting class-1
       cell leaves before any class-0 cell

The element looks at ``egress_fill[j]`` once per cell time, in the cycle
that the specification's *Selection* gives. A stop of n cycles therefore
delays a waiting cell by up to ceil(n / 8) cell times, and even a 1-cycle
stop can cost a whole cell time. A waiting class-0 cell also waits for the
class-1 cells that arrive for the link during the stop. Both classes share
the buffer and the fill level, so class-0 cells held back by class 1 raise
``ingress_fill`` on every ingress link and slow class-1 arrivals as well.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read 0 and
ignore writes. Registers in the APB domain, and every access that fails,
answer with no wait state. Core registers answer after a four-phase
handshake into the core domain, with 3 ``apb_clk`` wait states at the
specified clocks, or 4 when the access follows another core register
access with no idle cycle; a slower ``clk`` gives more. After an
APB reset that abandoned a core access, the next core access waits with
``apb_pready`` low until the core's acknowledge of the abandoned one has
fallen.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x53425301
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - APB
     - core state
     - bit 0: the core is out of reset, as seen by the APB side through a
       two-stage synchronizer
   * - 0x008
     - ``OCCUPANCY``
     - RO
     - core
     - 0
     - [8:0] allocated slots, each counted from the cycle of its dispatch
       register to the cycle of its read issue
   * - 0x010
     - ``CELLS_RECEIVED``
     - RO
     - core
     - 0
     - cells given a slot
   * - 0x014
     - ``CELLS_SENT``
     - RO
     - core
     - 0
     - cells whose beat 0 read was issued
   * - 0x018
     - ``DROPS_UNROUTABLE``
     - RO
     - core
     - 0
     - cells whose route entry allows no link
   * - 0x01C
     - ``DROPS_NO_SLOT``
     - RO
     - core
     - 0
     - cells that found no free slot
   * - 0x020
     - ``FRAMING_CUT``
     - RO
     - core
     - 0
     - cut cells seen by the framers, counted whether dispatch then
       forwards or drops them
   * - 0x024
     - ``FRAMING_EARLY``
     - RO
     - core
     - 0
     - early starts, discarded; each rise of valid while a cut cell is
       completed counts once
   * - 0x100 + 4d
     - ``ROUTE[d]``, d = 0 to 63
     - RW
     - core
     - 0xFF
     - [7:0] egress links allowed for destination d

Counters are 32 bits and wrap. The framing counters are summed over the
links in a register stage, so they count one cycle after the event. An access to any other address, or a write
to a read-only register, completes with ``apb_pslverr`` and read data 0.
An access to a core register while the core is in reset completes with
``apb_pslverr``. Every access that fails returns read data 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB write to a route entry in the cycle in which dispatch reads it
     - dispatch uses the old mask; the new one applies from the next cycle
   * - a header and a clear for the same slot in one cycle
     - cannot happen: a slot is cleared only while eligible and given a
       header only while free; the bank asserts it
   * - a slot freed and allocated in one cycle
     - cannot happen: dispatch allocates only slots that the free map held
       free at the start of the cycle
   * - SRAM read and write of one address in one cycle
     - cannot happen by the phase rules; the bank asserts it
   * - a bypass cell and a merge winner for the same link
     - cannot happen: a bypass needs no cell queued for the link and a
       winner needs one; the scheduler asserts it
   * - a counter increment and an APB read of that counter
     - the read returns the value before the increment
   * - ``egress_fill`` reaching 15 in the cycle in which a taken cell would
       start
     - the cell starts; no further cell is taken until the level falls
       below 15
   * - two headers for one egress link in one cycle
     - cannot happen: dispatch handles one header per cycle
   * - two cells with equal timestamps for one egress link
     - they leave in either order, except that in the service-class
       revision a class-1 cell leaves ahead of a class-0 cell

Bank partition ports
--------------------

Every port of ``sbs_bank`` is registered inside the partition. Slot
numbers have ``SLOT_BITS`` bits (8 at S = 32). ``rst_n`` is synchronous
and comes from the top level's core reset.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - dir
   * - clock and reset
     - ``clk``, ``rst_n``
     - in
   * - tie-off
     - ``bank_index[2:0]``
     - in
   * - write port
     - ``write_valid``, ``write_slot``, ``write_data[63:0]``
     - in
   * - read port
     - ``read_valid``, ``read_slot`` in, ``read_data[63:0]`` out
     - in/out
   * - header
     - ``header_valid``, ``header_slot``, ``header_timestamp[11:0]``,
       ``header_link[2:0]``, ``header_priority``, ``header_eligible``
     - in
   * - clear
     - ``clear_valid``, ``clear_slot``
     - in
   * - candidate
     - ``candidate_link[2:0]`` in, ``candidate_valid``, ``candidate_slot``,
       ``candidate_timestamp[11:0]``, ``candidate_priority`` out
     - in/out
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out

Bank timing, in cycles after the value is on the port:

.. list-table::
   :header-rows: 1

   * - port group
     - behaviour
   * - write
     - written into the SRAM at the end of cycle 1
   * - read
     - ``read_data`` holds the word in cycle 3 and keeps it until the next
       read's data
   * - header
     - for an owned slot, the entry holds the header from cycle 2, and is
       eligible from then when ``header_eligible`` is high
   * - clear
     - for an owned slot, the entry is ineligible from cycle 2
   * - candidate
     - the candidate outputs in cycle 2 give the first-ranked slot for
       ``candidate_link`` among the entries eligible in cycle -1 and
       later, and ``candidate_slot`` is the full slot number. That is the
       oldest slot in the frozen revision. In the service-class revision it
       is the oldest class-1 slot when there is one, else the oldest
       class-0 slot. When no slot ranks ahead of all the others, the tree's
       knock-out in the specification's *Selection* decides.
