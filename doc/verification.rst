Verification
============

The switching element is verified by two self-checking testbenches, a
Python reference model that generates their cases, assertions in the RTL
and two Murphi models. The testbenches were written from the
specification and the interface description, not from the RTL. You run
them with ``make bench``, and the sign-off command runs the same benches
for its bench, coverage, mutant and gate-level checks. Since RTL freeze,
``make ci`` runs the coverage check of both levels as well as their
benches and mutants (top 100% of lines and 99.4% of branches, bank 100%,
against 90%).

Top-level testbench
-------------------

``tb/sbs_tb.sv`` drives all eight ingress links, the egress fill levels,
the APB port and both resets, and checks everything it sees at the ports
with a scoreboard. Every run checks that each accepted cell leaves exactly
once, with its 8 beats unchanged, on a link that its route entry allowed,
as 8 consecutive beats. It checks the ordering guarantee per egress link
and per flow, the drops and the counters (read over APB at the end) and
the fill level against the formula of the specification.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - figure (commit 08174e8)
   * - ``workload``
     - full load on all links, back-to-back cells at every arrival phase,
       every egress link in use; its activity gives the power figure
     - ``cells_per_kcycle`` 1000
   * - ``latency``
     - one cell per idle egress link for each of the 512 link pairs and
       arrival phases
     - ``latency_cycles`` 24
   * - ``hotspot``
     - every egress link stopped, an upstream that starts cells up to 15
       cycles after it saw level 15; no drop allowed
     - peak occupancy 244
   * - ``stop``
     - a link stopped with a bypass cell pending, an older and a priority-1
       cell arriving during the stop
     -
   * - ``route``
     - route table over APB, unroutable destinations, least-load choice
       with distinct fill levels, a route write racing traffic
     -
   * - ``framing``
     - cells cut after every beat at every arrival phase, early starts
     -
   * - ``wrap``
     - timestamps across the wrap, cells up to 2047 ticks apart
     -
   * - ``core_reset``
     - short ``rst_n`` pulses in mid-traffic, then a cell and an APB access
       in the first cycle that accepts them
     - ``latency_cycles`` 20
   * - ``apb_reset``
     - ``apb_rst_n`` in the middle of a core access, then an access in the
       first cycle after the reset
     -
   * - ``random`` (seeds 1 and 2)
     - mixed random traffic and fill levels
     -

The runs take about 2.5 s together. They cover 100% of the RTL's lines and
99.4% of its branches, and catch 28 of 30 mutants and 18 of 20 control
mutants.

Bank testbench
--------------

``sbs_bank`` has its own testbench, ``tb/sbs_bank_tb.sv``, because much of
the partition cannot be seen from the top. The top does not use
``candidate_priority`` in this release, and the order of two slots of one
bank with equal or nearly equal timestamps is hidden behind the merge and
the egress timing. The bank testbench drives the partition ports as the
top does, from vectors that the reference model generates, and checks
``read_data`` and every candidate output cycle by cycle. Its runs
(``workload``, ``ties`` and two random seeds) cover every line and branch
of the bank and catch 29 of 30 mutants and 19 of 20 control mutants. Its
workload run gives the partition's power.

Service-class revision
----------------------

The service-class revision is verified on a patched copy of the sources
(``make eco-src``), which applies ``eco/rtl.patch``, ``eco/model.patch``
and ``eco/bench.patch`` to the frozen RTL, model and testbenches. The
bench patch was written from the specification's *Service classes* and
*Wait in the element* sections, not from the RTL patch. In the patched
benches every run checks class 1 ahead of class 0 on each link and age
order within a class over the 24-cycle window, with a flow defined per
class, and the random and workload traffic carries both classes. The
bank's vectors come from the patched model, which ranks class first, then
age, and reproduces the trees' knock-out. ``make eco-bench`` runs both
benches on the copy, and ``signoff/sbs_bank_eco.toml`` and
``signoff/sbs_eco.toml`` run them for the sign-off's bench, coverage and
mutant checks. Each bench keeps at most twelve runs: the frozen runs and
one new run each.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``classes`` (top)
     - batches of one class with timestamps 0, 1365 and 2730, where no
       candidate ranks ahead and the merge falls back to the lowest
       class-1 bank; 14 mixed batches across banks and across the
       timestamp wrap, in the model's exact order; a class-1 cell arriving
       into a draining class-0 queue at 16 consecutive offsets; and the
       case of design review row R12, in which 2,140 class-1 cells keep
       link 5 busy while a class-0 cell with timestamp 0 waits, and the
       class-0 cell with timestamp 2100 leaves before it, as the
       specification states
   * - ``classes`` (bank)
     - every compare position with class and age disagreeing, one class
       alone, equal timestamps, the specification's tree examples, and the
       long wait inside one bank
   * - ``workload`` (top)
     - as frozen, with random classes, and its figures given per class;
       also ten APB reads of the cell counters under full load, each equal
       to the bench's own count at a cycle inside the access
   * - ``stop`` (top)
     - the waiting cells leave in class-then-age order after the stop; 72
       cells from one link fill the lowest slots for a stopped link and
       must drain in age order through every leaf group; cells for a
       destination that allows the stopped link go to the other one; deep
       queues on every link drain, after which an idle-link cell on each
       link must meet the latency table exactly
   * - ``wrap`` (top)
     - the wrap batches carry both classes

In CI at commit f47467e and later, the patched benches cover 100% of
the patched top's lines and 99.5% of its branches (the one branch left is
the frozen free map's, ``sbs_free_map.sv`` line 29) and 100% of the bank's
lines and branches. They catch 30 of 30 mutants and 20 of 20 control
mutants of the top, and 30 of 30 and 19 of 20 of the bank. The bank's
survivor holds bit 7 of the SRAM read address at 0 (``sbs_sram.sv`` line
27), so macro 0 is also read whenever macro 1 is. That changes only macro
0's held output, and the wrapper's last-read register points back to
macro 0 only after a new read of it has reloaded that output, so no bank
port can show the mutant.

The class runs fail on the frozen RTL, which shows that they can fail:
every part of the top's ``classes`` run and every bank run report a
class-1 candidate missing or a class-0 cell ahead of a class-1 cell.

Assertions
----------

The RTL asserts these rules in every run of both testbenches:

* no SRAM read and write of one address on one edge (bank);
* a clear finds its slot eligible, so no slot is selected twice before it
  is allocated again, and a header finds its slot ineligible (bank);
* no slot is freed twice (free map);
* a bypass cell and a merge winner never reach one scheduler together, and
  a scheduler never takes a cell while it holds one;
* every unit's copy of the phase counter, and every select copy, equals
  its reference.

Models
------

The Murphi models and their counterexamples are described in *Protocol
models*. Each counterexample maps to a testbench run: two stations on the
selection loop to the clear assertion, the order window to the ordering
check of every run, and a reserve one slot short to the ``hotspot`` run.

Netlist simulations
-------------------

Two short Icarus simulations run on the netlists that the flow writes. The
scan shift simulation sends a pattern through every scan chain, and the
four-state simulation checks that no control output is unknown after
reset. Sign-off covers neither, so both are the project's own checks.

.. list-table::
   :header-rows: 1

   * - command
     - netlist
   * - ``make scan-shift-bank``, ``make four-state-bank``
     - ``build/pnr/sbs_bank/final.v``
   * - ``make scan-shift-top``, ``make four-state-top``
     - ``build/pnr/sbs/final.v`` with the bank netlist
   * - ``make netlist-sim``
     - all four of the above
   * - ``make netlist-sim-fail``
     - broken copies of the bank netlist

You can point a level at another netlist with ``SIM_BANK_NETLIST`` or
``SIM_TOP_NETLIST``. A missing netlist, a failed compile, a broken trace or
a simulation that runs past ``SIM_TIMEOUT`` (1800 s) is a failure. Each
check prints its progress and ends with one line such as
``scan-shift sbs_bank: PASS (11 s)``. The runs use CPUs 12 to 14 unless you
set ``NETLIST_SIM_CPUS``.

The cell models are generated from the kit's stdcell Verilog by
``scripts/cell_models.py``. The kit has models of the R cells only, and
the L and SL cells of the netlists get copies of them, because their
function is the same. The timing blocks are removed, and flops and
latches get a 20 ps clock-to-output delay. The clock trees of the netlists have no delay but
unequal depth, so without that delay a flop on a deep branch would capture
the value that a flop on a shallow branch had just loaded. The SRAM model
is ``tb/fakeregfile_128x64.sv``.

Scan shift
~~~~~~~~~~

``scripts/scan_trace.py`` first follows each chain in the netlist from
``scan_in`` to ``scan_out`` through buffers, inverters and bank
instances. It prints the length, clock and polarity of every chain and
fails when a chain is broken or forks, when a chain mixes clocks, when a
scan flop is on no chain or on two, or when the top's chains 0 and 1 do
not pass the banks in the order 0, 4, 5, 6, 7, 3, 2, 1. Every SDFH flop
inverts, because its only output is QN, so a chain of odd length without
inverters shows its data inverted at ``scan_out``.

The testbench ``tb/scan_shift_tb.sv`` holds ``scan_en`` and
``test_mode`` high, both resets inactive and every functional input low.
Each chain shifts at 100 MHz on its own clock (chain 3 of the top on
``apb_clk``). It is given a walking one in 15 zeros, 64 alternating bits
and 16 zeros, and every one of these 96 bits must appear at ``scan_out``
exactly one chain length of shift edges after it went in, with the traced
polarity. Every bit crosses the whole chain, so a longer pattern would
only add switching, which sets the run time (``+burst_bits=N`` changes
the burst).

At the top the banks are replaced by a shift-register model of their
traced chains, written by the trace, which shifts only while ``scan_en``
and ``test_mode`` are high. The banks' own chains are checked in gates by
``make scan-shift-bank`` on the same netlist. The flat run through all
gates takes about 13 minutes (2,000 shift edges in 162 s), against 3
minutes with the models. You get it with ``SCAN_FLAT=1``.

.. list-table:: Scan shift on the routed bank of commit f329b1e and the placed top of commit 72fc68c
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
     - output
     - result
   * - ``sbs_bank``
     - 0
     - ``clk``
     - 1,033
     - inverted
     - PASS
   * - ``sbs_bank``
     - 1
     - ``clk``
     - 1,032
     - true
     - PASS
   * - ``sbs``
     - 0
     - ``clk``
     - 8,264 (all in banks)
     - true
     - PASS
   * - ``sbs``
     - 1
     - ``clk``
     - 8,256 (all in banks)
     - true
     - PASS
   * - ``sbs``
     - 2
     - ``clk``
     - 8,790
     - true
     - PASS
   * - ``sbs``
     - 3
     - ``apb_clk``
     - 59
     - inverted
     - PASS

The bank run takes 11 s and the top run 190 s. The top figures come from
the placed netlist, before clock tree synthesis, and must be repeated on
the routed one.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Every input is driven to a known value and every flop starts unknown. The
check fails when a control output is X or Z in any cycle after its
domain's reset is released. Flops without reset may stay unknown as long
as no control output depends on them.

The bank testbench ``tb/four_state_bank_tb.sv`` holds ``rst_n`` low for
64 cycles, as the top's core reset does at least, and then runs 300
cycles. In them it writes and reads back one word, gives one slot a
header, asks for its link and clears it. ``candidate_valid`` is the only
control output of the bank. The candidate fields are checked while it is
high, and ``read_data``, which has no qualifier at the port, from the
third cycle after the read. ``candidate_valid`` must also be low in the
last 16 cycles of the reset.

The top testbench ``tb/four_state_top_tb.sv`` holds ``rst_n`` low for 96
``clk`` cycles and ``apb_rst_n`` low for 10 ``apb_clk`` cycles, both
clocks running, and then runs 400 core cycles. It sends one cell on
ingress link 2 once ``ingress_fill`` drops below 15, and reads ``ID``,
``STATUS`` until the core is out of reset, ``OCCUPANCY`` and one route
entry over APB. These outputs are checked:

* ``ingress_fill`` and ``egress_valid`` in every core cycle, and
  ``egress_data`` while ``egress_valid`` is high;
* ``apb_pready`` and ``apb_pslverr`` at every ``apb_clk`` edge, and
  ``apb_prdata`` at the edge where a read completes;
* in reset from the eighth core cycle, every ``ingress_fill`` group at 15
  and ``egress_valid`` low.

``scan_out`` is left out. Outside shift mode it shows the last flop of
each chain, which can be a data flop without reset, and it has a meaning
only in shift mode, where the scan shift simulation checks it.

.. list-table:: Four-state simulation on the same netlists
   :header-rows: 1

   * - level
     - run
     - result
     - time
   * - ``sbs_bank``
     - 64 reset cycles, 300 cycles
     - PASS, ``candidate_valid`` known from cycle 5
     - 6 s
   * - ``sbs``
     - 96 reset cycles, 400 core cycles
     - PASS, ``ingress_fill`` and ``egress_valid`` known from cycle 3,
       the cell out on egress link 0 after 20 cycles
     - 81 s

Faults
~~~~~~

``make netlist-sim-fail`` runs the bank checks on three broken copies of
the bank netlist and passes only if every check fails:

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - caught by
   * - ``scan_cut``
     - the first scan input in the file tied low
     - the trace: ``chain 1 is broken after 0 flops``
   * - ``scan_enable``
     - the first scan enable tied low, so that flop loads its D input
     - the shift: 33 of 96 bits wrong on chain 1
   * - ``reset_tied``
     - the data input of the registered bank reset tied high
     - the four-state run: ``candidate_valid`` unknown from the end of the
       reset on

What is not checked
-------------------

* Counter wrap at 32 bits, and a counter read in the cycle of an
  increment.
* Scan capture, and test mode in functional operation. The testbenches
  hold ``scan_en`` and ``test_mode`` at 0, and the scan shift simulation
  covers shift only.
* The top's scan shift and four-state simulations on the routed top
  netlist, which does not exist yet. Both ran on the placed netlist.
* The exact least-load choice while cells are queued. The random runs
  allow one to three cycles of delay on the fill levels and queue counts,
  and only the route probes with empty queues check it exactly.
* ``apb_pready`` during an APB reset, and whether an abandoned write
  landed (both outcomes are accepted, as the specification allows).
* Priority ordering in the frozen revision, which ignores the class. The
  service-class revision's benches check it.
* In the service-class revision, a merge with candidates exactly 2,048
  ticks apart at the top's ports, which only the model decides, and gate
  level simulation of the patched netlists, which do not exist yet.
* Cells that are still in the element 2,048 ticks after fabric entry,
  which lie outside the ordering guarantee (row R12 of the design review).
