Design review
=============

The plan of the switching element was reviewed against the requirements
before any design work, by working concrete cases through it. Each row
below is a fault that the review could show, with its failing case, its
severity, the change made and the test or run that covers it. Rows R1 to
R11 come from the first review, rows R12 to R15 from a second reading of
the plan. Rows R16 to R21 come from a review of the service-class change.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Repeater stations on both the candidate and the clear leg of the
       selection loop bring the clear to the slot table at cycle 6, so the
       candidate loaded at cycle 8 still shows the slot that has just won.
       The cell is sent twice and its slot freed twice.
     - serious
     - At most one station on the whole loop, none planned. The
       specification tables the loop and the loop through the scheduler.
     - Bank assertion that a clear finds its slot eligible (every bench
       run); ownership property of the pipeline model; placed timing of
       the loop legs.
   * - R2
     - A station on one bank's write path only puts beat 3 of a bypass
       cell on the same SRAM edge as its read, so the old beat leaves.
     - serious
     - Every bank has the same write, read-slot and read-data depth, and
       stations are added to all eight alike. The read issue, eligibility
       and the output rotator offset follow from the common depths.
     - Bank assertion that no read and write of one address share an
       edge (every run); data check of the latency run; placement record
       of stations per bank.
   * - R3
     - A scheduler that takes a bypass cell while its link is stopped
       holds it, and an older or priority-1 cell that arrives during the
       stop leaves after it.
     - serious
     - A scheduler takes a cell only while the link's fill is below 15,
       and starts a taken cell at the next read phase whatever the fill.
     - Bench run ``stop``; order property of the pipeline model.
   * - R4
     - The header phase can fall on any of 8 cycles after the ingress
       register, so the dispatch register is at cycle 10 and an aligner of
       7 beats loses beats at full load in two arrival phases.
     - minor
     - Latency table corrected to 24 cycles; aligner of 9 beats.
     - Bench runs ``latency`` (``FIGURE latency_cycles``) and
       ``workload`` (back-to-back cells at every arrival phase).
   * - R5
     - Counting every partition port, a strip carries about 400 signals and
       a cut across the die about 790, against 330 and 600 first counted.
     - minor
     - Strips of about 22 um and a die of about 416 x 208 um, judged at
       the first global route.
     - First global route of ``sbs`` with its congestion map in the runs
       records.
   * - R6
     - With every egress link stopped and every ingress link at full rate,
       cells already committed upstream still pass this element's ingress
       and dispatch after level 15 is shown, and about 8 are dropped.
     - serious
     - The round trip runs through this element's dispatch register and
       counts the cell an upstream scheduler may still start. Level 15 is
       shown 32 slots below full (28 needed).
     - Flow-control model (no drop while the upstream obeys); bench run
       ``hotspot``.
   * - R7
     - A cell cut after beat 5 is caught before dispatch in one arrival
       phase and after it in another, so the outcome depends on phase,
       and a dispatched bypass cell leaves with stale beats.
     - serious
     - Dispatch is the commit point, and a cut cell is always completed
       with zero beats, forwarded and counted.
     - Bench run ``framing`` (cuts after every beat at every phase).
   * - R8
     - A 4-cycle ``rst_n`` pulse in back-to-back traffic lets the ingress
       take beat 6 of a cell under way as a header, and the APB side can
       report as failed a write that the core performed.
     - serious
     - The core reset is stretched to 64 cycles, every ingress waits for a
       cycle with valid low, and a core reset restores every core
       register, so a write reported as failed has no effect.
     - Bench run ``core_reset``.
   * - R9
     - With a link stopped for 2,100 ticks, a cell with timestamp 2200
       compares as older than one with timestamp 100 of the same flow.
     - serious
     - The specification states the 2048-tick age bound as a requirement on
       the fabric. R12 extends it to the time that a cell waits here.
     - Bench run ``wrap`` (cells up to 2047 ticks apart across the wrap).
   * - R10
     - On a stopped link a held priority-0 bypass cell leaves before a
       later priority-1 cell.
     - serious
     - Closed by R3: a taken cell starts within one cell time, so the
       service-class change touches only the tree and merge compares and
       the merge's fallback.
     - Specification, *Service classes*; bench run ``stop``;
       service-class bench runs ``stop`` and ``classes``.
   * - R11
     - About 15,000 cells are added between synthesis and placement, so a
       netlist sized to 203,000 places near 218,000.
     - minor
     - The growth is measured on the first placement and
       ``SLOTS_PER_BANK`` is set from it.
     - Placed cell counts of both levels in the specification.
   * - R12
     - A priority-0 cell waits 2,100 cell times behind priority-1 traffic
       (or behind stops that cost 2,100 cell times) in this element, where
       the fabric's age discard cannot reach it, and a later cell of its
       flow leaves first.
     - serious
     - Closed by requirements on the fabric, as for R9. Class 1 is policed
       per egress link (rho, sigma), and the cell times that every link
       loses to stops while a cell waits are budgeted stage by stage, so
       that the third stage's bound stays below 2048 ticks (R16 to R18).
       The element adds no aging logic. Epoch bits from a local cell-time
       counter were weighed and not taken, because they widen every
       candidate port and the merge compare inside the selection loop.
     - Specification, *Wait in the element* and *Ages through the
       fabric*; bench run ``wrap`` for waits up to 2,047 ticks;
       service-class bench run ``classes`` (the case itself, with 2,140
       class-1 cells).
   * - R13
     - ``apb_rst_n`` falling just before the edge that launches a route
       write can reset the address and data registers but not the request,
       so mask 0 is written to entry 0.
     - serious
     - Both the assertion and the release of each reset pass through two
       flip-flops of the domain's clock before any logic uses them.
     - Reset synchronizer structure (crossings check); bench run
       ``apb_reset``.
   * - R14
     - Level 15 shown 16 slots below full leaves about 26 slots needed and
       16 present, so about ten cells are dropped.
     - serious
     - Same change as R6: a reserve of 32 slots from the derived round trip
       of 28.
     - Bench run ``hotspot`` with the worst upstream delay; flow-control
       model.
   * - R15
     - A header, one idle cycle and a new cell overrun a 9-beat aligner
       while the first cell is completed, because the plan does not say
       whether such a start is legal.
     - serious
     - A cell starts at least 8 cycles after the previous header. An
       earlier start is a counted framing error and is discarded whole,
       and the cell being completed is not disturbed.
     - Bench run ``framing`` (early starts).
   * - R16
     - The stop figures took A = 768 ticks at every element, but A at a
       later stage is the age on leaving the stage before. With 1,024 lost
       cell times allowed per wait, a cell with nothing queued ahead
       reaches the second stage at about 1,033 ticks and the third at about
       2,062. A cell of its flow stamped 2,050 ticks later can reach the
       third stage while it still waits there, and leaves first. With 480
       per wait the class-0 bound reaches 2,305 ticks at the second stage.
     - serious
     - A is derived at each stage from the bound of the stage before plus
       a hop of 4 ticks, and sigma from class-1 ages. With the same budget
       at every stage, the third stage stays below 2048 ticks up to 422
       lost cell times per wait in the frozen revision and 218 in the
       service-class revision.
     - Specification, *Ages through the fabric*. The chain across three
       stages is worked out, not simulated.
   * - R17
     - Nothing named bounds the stops. Class 0 offered toward one fabric
       output above 31/32 of a link, beside the 1/32 of class 1 admitted
       toward it, fills the third-stage element to 224 cells, and every
       second-stage link toward that element stays stopped for as long as
       the overload lasts.
     - minor
     - The fabric must bound the stops with admission control of both
       classes toward each fabric output, set to the budget of R16. The
       element does not enforce the budget.
     - Specification, *Bounding the stops*. No run, because the bound is a
       requirement on the fabric.
   * - R18
     - The rule and the interface note measured stops in ticks of
       duration. A 1-cycle stop on the merge's sample cycle in every cell
       time is 120 ticks of stop over 960 cell times, yet every request is
       refused and the waiting cell is never taken.
     - minor
     - The rule counts lost cell times only, with ``egress_fill[j]`` at 15
       in the cycle with phase j + 4, and a stop of n cycles costs up to
       ceil(n / 8) of them. The interface note says the same.
     - Specification, *Wait in the element*. No run, because the rule is
       on the fabric.
   * - R19
     - No rule was given for a tree in which no slot ranks ahead of all the
       others, and the merge's class-aware fallback was not listed as a
       change. For link 3, bank 0 holds slot 0 (class 0, timestamp 100)
       and slots 1 and 2 (class 1, timestamps 0 and 2048). A tree that fell
       back to its lowest eligible slot would offer the class-0 cell while
       two class-1 cells wait.
     - minor (outside the ordering guarantee, but seen at the ports)
     - The trees' knock-out and the merge's fallback are specified for both
       revisions. A class-1 node wins every compare against a class-0
       node, so the bank offers slot 1. The merge falls back to the lowest
       valid class-1 bank and is listed as changed. The reference model
       follows the same rules.
     - Specification, *Selection* and *Service classes*; service-class
       bench run ``classes`` of the bank (the specification's tree
       examples) and of the top (the merge's fallback).
   * - R20
     - Sentences that name no revision still gave age-only order. A class-0
       and a class-1 cell with timestamp 500 for link 2 could leave in
       either order by *Selection*, while the service-class revision sends
       the class-1 cell first.
     - minor
     - Those sentences speak of the first-ranked cell or name the revision,
       and the rule for equal timestamps names the class.
     - Specification, *Selection* and *Cell flow*;
       every service-class bench run checks class-first order.
   * - R21
     - The added gate follows the 12-bit age compare in tree stages that
       ended at +19.3 ps in the routed bank and in a merge path with 827 ps
       of logic and wire in the 941 ps cycle, and nothing said what to do
       if the ECO's timing run fails.
     - minor
     - First the class is folded into the last gate of the age compare,
       which keeps every register. Second the spare loop cycle takes a
       register after the leaf compares, which leaves no repeater station
       on the loop, adds flip-flops to every bank and widens the ordering
       window to 25 cycles.
     - Specification, *Selection loop*; the ECO's timing run.
