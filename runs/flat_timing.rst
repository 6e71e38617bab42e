Flat timing of the assembled element
====================================

``make flat-timing`` times the whole element with both levels as netlists.
The final netlist of the top is linked with that of the bank, so each of the
eight instances ``u_bank_0`` to ``u_bank_7`` is the routed bank itself and
not its Liberty view. The SPEF of the top is read at the top level and that
of the bank once per instance with ``read_spef -path``, so a net that
crosses a partition boundary is timed with the wires of both levels, and
every register, including those in the banks, sees the whole clock tree. The
sign-off command times each level alone, with the top seeing ``sbs_bank``
through its Liberty views, so this is the only run that times the boundary
paths on extracted wires at both ends.

The routed top was timed flat once, on its first-pass final views (see
Routed run below). The development runs that came before it fail by design
and sign nothing off.

Running it
----------

Each mode and corner is timed in an OpenSTA session of its own, so corners
never mix. The sessions run one after the other on CPUs 8 to 11 with 4
threads (``FLAT_CPUS``, ``FLAT_THREADS``) and take 2.5 to 4 minutes each.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make flat-timing``
     - times ``func`` and ``shift`` at SS and FF on the routed levels and
       writes the table ``build/flat/summary.txt``
   * - ``make flat-timing FLAT_DEVELOPMENT=1``
     - the same on a netlist written from ``build/pnr/sbs/9_place.odb``
       (``FLAT_DEVELOPMENT_ODB`` names another database) without top
       parasitics
   * - the same with ``FLAT_TOP_SPEF=build/flat/development/9_place_estimate.spef``
     - reads a placement estimate of the top-level wires, which the
       development step writes beside the netlist with clock wires on M5 as
       in the clock tree stage
   * - ``make flat-timing-fail``
     - runs a session on each of two bad inputs and passes only if each
       fails for its own reason

Every session of a development run fails, whatever its figures.

A session reads the Liberty of one corner (``LIBS_SS`` or ``LIBS_FF`` of
``flow/pnr.mk``), links both netlists, reads the nine SPEF files and then
the mode's constraints, ``constraints/sbs_func.sdc`` or
``constraints/sbs_shift.sdc``, with ``::clock_tree_built`` set and
propagated clocks. The SPEF is read before the constraints, because
``sbs.sdc`` measures the mean clock arrival for the port budgets while it is
read. In the flat design that mean is taken over the clock pins of 25,329
registers on ``clk`` (8,793 in the top, 2,067 in each bank), while the
sign-off run of the top alone takes it over the 8,793 top registers only.
The 5% early and late derates on cells and nets, and the 10% derate on the
SRAM, also come from ``sbs.sdc``. The SRAM Liberty is typical only and is
read at both corners, so every figure on a path through an SRAM is an
estimate.

Reports
-------

Each session writes its reports to ``build/flat/MODE_CORNER/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``setup.txt``, ``hold.txt``
     - the worst endpoint's path, then the 20 worst endpoints of each path
       group, then their paths with the clock expanded through both levels
   * - ``boundary.txt``
     - the worst setup and hold path from the top into a bank, from a bank
       into the top, and from one bank into another
   * - ``clock.txt``
     - clock latency and skew over every register, and the earliest and
       latest ``clk`` arrival in the top and in each bank
   * - ``annotation.txt``
     - ``report_parasitic_annotation -report_unannotated``
   * - ``result.txt``
     - the figures that ``summary.txt`` tabulates
   * - ``session.log``
     - the whole session

A bank pin is sorted by the net on its outside. An input whose net is driven
by another bank's output (the scan chains) is a bank-to-bank crossing, any
other input except ``clk`` is top-to-bank, and an output whose net reaches a
top pin or port is bank-to-top. A bank-to-bank path is selected by its
receiving pin alone.

A session fails, and so does ``make flat-timing``, when any of these holds:

* an input file is missing or unreadable
* the link leaves a black box other than a fill, decap or tap cell, or a
  bank instance is not linked to the bank netlist
* the SPEF reader warns, except that a bank port left open at the top
  (``candidate_priority``) has no top net to join
* the constraints give a warning or an error
* a driver whose net reaches another pin has no parasitics, or only some
* setup or hold WNS is negative
* a report has no slack, its worst slack differs from the timer's by more
  than 0.1 ps, a clock figure, a top-to-bank path or a bank-to-top path is
  missing, or the annotation report has a line that is not understood
* the run is a development run

A driver that reaches no other pin has no wire and needs no parasitics.
Every run so far had 842 such drivers: the outputs of the 816 spare cells
(96 in each bank and 48 in the top) and the 26 APB inputs that no logic
reads (``apb_paddr[1:0]``, ``apb_pwdata[31:8]``).

Development runs
----------------

The first development runs used the netlist of ``9_place.odb`` (flow of
commit 72fc68c) and the routed bank database of the sign-off run at commit
f329b1e. Without top parasitics, each session went through every step and
reported 31,515 drivers of top nets as not annotated, as expected. With the
placement estimate of the top-level wires, all nets were annotated and no
partly annotated driver was left, so the bank SPEF joins the top SPEF at
every partition pin. The top had no clock tree yet, so its ``clk`` latencies
of up to 12.9 ns made every slack meaningless.

The most useful development run used ``10_cts.odb`` of commit fc12ed3, after
the clock tree and repair of the top, with the placement estimate of its
wires. Its figures are in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup WNS
     - -58.7
     - +161.2
     - +191.6
     - +553.7
   * - hold WNS
     - +16.0
     - -6.9
     - +16.0
     - -6.9
   * - top to bank, setup / hold
     - -58.7 / +95.1
     - +192.7 / +38.9
     - +4,627.7 / +95.1
     - +4,743.1 / +38.9
   * - bank to top, setup / hold
     - +135.0 / +31.3
     - +262.3 / -6.9
     - +4,662.8 / +31.3
     - +4,790.7 / -6.9
   * - bank to bank, setup / hold
     - +440.0 / +187.9
     - +625.0 / +106.1
     - +9,499.0 / +187.9
     - +9,687.6 / +106.1
   * - ``clk`` latency, earliest to latest
     - 466 to 627
     - 282 to 410
     - 473 to 627
     - 282 to 410
   * - session time (s)
     - 198
     - 181
     - 157
     - 157

The bank registers see ``clk`` between 477 and 601 ps at SS, within the
spread of 466 to 627 ps in the top. Both misses are boundary paths. The
setup miss at SS runs into bank 7, with most of its delay on one estimated
top wire::

   Startpoint: u_dispatch.dispatch_valid$_SDFF_PP0_
   Endpoint: u_bank_7/header_valid_q$_DFF_P_
        4   84.7   74.2   80.6  797.2 ^ place13963/Y (BUFx5_ASAP7_75t_L)
        1    0.5   54.5  578.9 1376.1 ^ u_bank_7/hold2741/Y (BUFx2_ASAP7_75t_R)
                                -58.7   slack (VIOLATED)

The hold miss at FF runs from ``u_bank_6/read_data[11]`` to
``u_output_rotator.beat_data[395]``.

The clock tree stage timed the same database against the Liberty views of
the bank, and the table compares its figures with the flat ones.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - top alone, bank Liberty views
     - flat, bank netlist and SPEF
   * - setup WNS, SS
     - +11.0
     - -58.7
   * - hold WNS, SS
     - +16.0
     - +16.0
   * - hold WNS, FF
     - +7.9
     - -6.9

The first column is the stage's own report (``cts_summary.txt``), timed with
both corners in one session, so the comparison shows a direction and not an
exact cost. Both columns rest on placement estimates of the top-level wires
and will change with routing.

Findings while the script was written
-------------------------------------

The first version selected bank-to-bank paths with ``-through`` the
``scan_out`` pins of the sending bank and ``-through`` the ``scan_in`` pins
of the receiving one. OpenSTA found no path, although the chains connect the
banks directly. Both pins sit on one wire, and the two ``-through`` lists
are not both matched on one edge. The pins are now sorted by their outside
net, as described above.

The shift session at SS on ``9_place.odb`` stopped on its own consistency
check::

   flat shift SS: FAIL setup report: worst slack 327.7 differs from the timer's -171.2

The worst endpoint was the enable of a route table clock gate, reached by a
``set_max_delay`` path from ``apb_clk``. The per-group listing shows each
endpoint in one group only, and it had put this one under ``clk``, where its
slack was +7,366.3 ps. Each report now starts with the path to the timer's
worst endpoint.

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - bank-to-bank, func SS, ``9_place.odb`` with estimated wires
     - no path
     - setup -5,276.1 ps, hold -2,074.2 ps
   * - worst setup path, shift SS, ``9_place.odb`` without top parasitics
     - missing from ``setup.txt``
     - first in ``setup.txt``, -171.2 ps

Two messages of the tools needed a rule. The SPEF reader warns for each
instance that ``candidate_priority`` is not connected to a net, because the
top leaves that port open. The warning is accepted only when the instance
pin has no net. ``report_parasitic_annotation`` lists each partly annotated
driver with its missing loads indented below it, and both forms are parsed.

Fault injection
---------------

``make flat-timing-fail`` removes the section of one net inside the bank
(``_00000_``, driven by ``_36317_/Y``) from a copy of the bank SPEF, and
gives a copy of the functional constraints a 500 ps period, timed at FF.
Run on ``10_cts.odb`` with the estimated top wires, it printed::

   missing_net: flat func SS: FAIL 8 driver(s) without complete parasitics, first u_bank_0/_36317_/Y u_bank_1/_36317_/Y u_bank_2/_36317_/Y u_bank_3/_36317_/Y u_bank_4/_36317_/Y
   short_period: flat func FF: FAIL setup WNS -279.8 ps, TNS -88413.0 ps

Each session also failed as a development run, and on the misses that the
same database shows without a fault (setup -58.7 ps at SS, hold -6.9 ps at
FF). With the correct period the functional setup WNS at FF is +161.2 ps, so
the 500 ps period alone causes the second failure.

What is not covered
-------------------

* ``flat_timing`` stays in ``signoff/pending`` while the routed top fails
  it (see Routed run).
* The development figures rest on placement estimates of the top-level
  wires.
* Both corners read the same SPEF of each level, because the kit has one
  set of extraction rules.
* No SDF is read, so ``report_annotated_delay`` is not run. The annotation
  check uses ``report_parasitic_annotation`` alone.
* ``sbs.sdc`` sets the output loads after the SPEF is read. In a development
  session, a second read of the top SPEF after the constraints changed no
  figure on ``egress_data[5]`` or ``ingress_fill[3]``, so the SPEF is read
  once.
* In a development run without top parasitics, partly annotated drivers
  are not judged, because every top net is among them.
* ``boundary.txt`` gives the worst path of each direction, not of each
  bank.

Routed run
----------

``make flat-timing`` ran on the top's first-pass final views
(``build/pnr/sbs/final.v`` and ``reports/final.spef``, router stopped after
two iterations with 6,544 violations, no hold ECO) and the bank's signed-off
views, at commit 4eae84f. It fails, as the top's own figures do. All
figures are in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup WNS
     - -256.0
     - -3.1
     - +74.8
     - +376.6
   * - hold WNS
     - -48.2
     - -51.8
     - -48.2
     - -51.8
   * - top to bank, setup / hold
     - -256.0 / +72.1
     - -3.1 / +33.4
     - +4,618.7 / +72.1
     - +4,744.8 / +33.4
   * - bank to top, setup / hold
     - +145.1 / +22.3
     - +275.7 / -10.6
     - +4,660.0 / +22.3
     - +4,794.6 / -10.6
   * - bank to bank, setup / hold
     - +474.8 / +177.7
     - +675.4 / +101.9
     - +9,533.8 / +180.9
     - +9,734.4 / +102.0
   * - ``clk`` latency, earliest to latest
     - 403 to 607
     - 261 to 395
     - 403 to 587
     - 261 to 378

The hold misses are the top's own (-51.8 ps at FF in its final stage too),
which the hold ECO has not yet repaired. The setup miss at SS runs from
``u_dispatch.dispatch_link[1]`` into ``u_bank_4/header_link_q[1]``, and the
flat run puts 810 ps between the top buffer ``place13944`` and the output
of the bank's first hold buffer, where the top timed alone against the
bank's Liberty view misses setup by only 5.9 ps.

The wire is real and the join is sound. In the top's SPEF the net
(``net13944``) runs from ``place13944`` to ``header_link[1]`` of
``u_bank_4`` to ``u_bank_7``: 83.9 fF and 13.9 kOhm in all, with single
segments of up to 3.0 kOhm. An OpenSTA session on the top's final netlist
and SPEF with the bank's SS view (``report_checks -to
u_bank_4/header_link[1] -fields {slew cap}``) gives 558 ps on that wire and
a slew of 1,680 ps at the partition pin, so the top alone sees the same
wire. The two runs part inside the partition: the view's setup check at
``header_link[1]`` is a single value (-36.8 ps rise), written for one input
slew, while in the flat netlist the 1.7 ns edge slows the first hold buffer
by about 250 ps. Nothing limited that slew, because ``write_timing_model``
leaves out the 320 ps ``max_transition`` that the kit puts on every cell
input, and the timer takes no library default for an input pin. With the
limit added to the views (``flow/routed_abstract.tcl``, commit 3cd7bb4),
the same session reports 183 partition pins over 320 ps, up to 1,703 ps
on ``u_bank_7/bank_index[2]``; the sign-off's slew check, which reads the
same views, did not list them either. From that commit on the top's
electrical repair sees these pins; the routed top has not been timed flat
on the new views yet.

The clean rebuild of ``make signoff`` at commit b955b51, before that
limit, timed the same way: setup -284.7 ps at SS (``dispatch_link[2]``
into ``u_bank_4/header_link_q[2]``), -38.5 ps at FF, hold -54.0 ps at SS
and -56.5 ps at FF, bank-to-top hold -10.0 ps at FF
(``runs/make_signoff.rst``).

On the top rebuilt on the limited views (flow of commit d47d9f2, see the
routing record) the same run gives setup -43.7 ps at SS (top to bank,
``dispatch_link[0]`` into ``u_bank_4/header_link_q[0]``) and +110.3 ps at
FF, hold -37.6 ps at SS and -50.5 ps at FF (-54.9 ps in shift mode), and
bank-to-top hold -37.7 ps at FF. The top alone misses setup by 29.7 ps on
another path (``u_dispatch.dispatch_eligible``); the cost of the partition
pin on the new worst path was not measured.

Bank on its 25 ps input hold budget, top before its ECO (commit 2ecc1f7)
-----------------------------------------------------------------------

The first flat run of a partition on the 25 ps input hold budget and its
port buffers timed the signed-off bank of commit 2ecc1f7 with the top's
final views made by hand from its detailed route, before any hold ECO (see
the routing record). Summary, in ps:

.. code-block:: text

   figure              func_SS  func_TT  func_FF  shift_SS  shift_TT  shift_FF
   setup_wns           -42.3    97.8     160.7    117.0     368.8     466.9
   hold_wns            0.7      -3.2     -8.6     0.7       -3.2      -8.6
   top_to_bank_setup   -42.3    97.8     160.7    4526.5    4628.1    4690.7
   top_to_bank_hold    34.5     21.1     8.4      34.5      21.1      8.4
   bank_to_top_hold    0.7      -3.2     -8.6     0.7       -3.2      -8.6
   bank_to_bank_hold   171.3    121.1    89.4     171.3     121.1     89.7
   unannotated         0        0        0        0         0         0
   flat: FAIL

Against ``make signoff`` at commit 937661f, bank-to-top hold at FF went
from -11.5 to -8.6 ps and hold into and between the partitions now passes
at every corner (top-to-bank hold +8.4 ps at FF, with the 25 ps budget).
The worst hold endpoints are the top's own registers behind a partition
(``u_bank_2/read_data[25]`` into ``u_output_rotator.beat_data[153]``),
which the top's hold ECO repairs on the partition's views. The worst setup
path is again ``u_dispatch.dispatch_link[0]`` into
``u_bank_4/header_link_q[0]``:

.. code-block:: text

   528.1 ^ u_dispatch.dispatch_link[0]$_SDFF_PP1_/CLK
   648.2 ^ u_dispatch.dispatch_link[0]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
  1060.6 v place14104/Y (BUFx2_ASAP7_75t_L)     slew 86.9
  1159.7 v place14103/Y (BUFx2_ASAP7_75t_L)     slew 84.3
  1261.6 v place14102/Y (BUFx2_ASAP7_75t_L)     slew 114.3
  1362.6 v u_bank_4/hold2430/Y (BUFx2_ASAP7_75t_R)
  1387.7 v u_bank_4/port_buffer_16/Y (BUFx2_ASAP7_75t_L)

The launch register hangs on the north tap at 528 ps while the partition's
registers are clocked at about 420 ps, and the net crosses the die on three
BUFx2 repeaters of about 100 ps each before the partition's own hold
buffer (101 ps with a 114 ps input slew). Timed alone through the
partition view's single setup value, the top does not list that path
among its misses (its one setup miss is in the write rotator). Giving
the view's inputs a tighter slew limit than the kit's 320 ps, so that the
top's repair sizes those repeaters up, and a tap for the dispatch
registers nearer the partitions' arrival are the fixes to try next; neither
was run in this session.

Partition views measured on the routed bank (flow of this section)
------------------------------------------------------------------

The flat miss above and the bank-to-top hold miss were traced to the
partition's timing views, not to the paths. ``write_timing_model`` gave:

* each check at an input pin one value, found at the slew that the
  constraints' BUFx4 driving cell gives the pin (6 to 13 ps). At 114 ps the
  hold buffer and port buffer behind ``header_link[0]`` took 77 ps more than
  the view's single setup value held (-84.5 ps at SS);
* each clock-to-output arc 25 to 35 ps above the bank's own timing of the
  same path, without derates. For ``read_data[25]`` at 0.72 fF the view
  said 305.6 ps at SS and 168.4 ps at FF, where the timer, on the same
  database and parasitics and without derates, reads 269.2 ps (latest) and
  146.8 ps (earliest). The top then derated the arc once more, so at FF it
  saw the bank's outputs about 25 ps later than the flat design does;
* each input hold check from the same excess: 106.5 ps at FF for
  ``header_link[0]`` where the bank's own timing, derated and without
  uncertainty, needs 77.1 ps at a 5 ps slew. The top buffered such inputs
  for hold by up to 30 ps more than the partition needs.

``flow/timing_model.tcl`` now measures each view on the routed partition in
a session of its own corner: each input check at the kit's seven slews (5
to 320 ps) under the partition's derates and without uncertainty, as a
table over the pin's slew; each clock-to-output arc at each load of its
table without derates, the latest arrival at SS and the earliest at TT and
FF. ``make abstract-routed-bank`` on the signed-off bank (the 13_eco stage
ran again and wrote a database identical byte for byte):

.. code-block:: text

   timing_model: sbs_bank at SS: 504 checks over 7 input slews, 176 arc tables of max delays (largest spread of latest over earliest 14.3 ps, candidate_slot[2]), max_transition 320 ps on 131 input pins
   timing_model: sbs_bank at TT: 504 checks over 7 input slews, 176 arc tables of min delays (largest spread of latest over earliest 10.0 ps, candidate_slot[0]), max_transition 320 ps on 131 input pins
   timing_model: sbs_bank at FF: 504 checks over 7 input slews, 176 arc tables of min delays (largest spread of latest over earliest 7.6 ps, candidate_slot[0]), max_transition 320 ps on 131 input pins

``header_link[0]`` in the new views, in ps, at input slews of 5, 10, 20,
40, 80, 160 and 320 ps:

.. code-block:: text

   SS setup, rise   -78.3  -76.4  -72.6  -65.2  -54.0  -38.3  -17.3   (was -84.5 at any slew)
   FF hold, rise     77.1   75.6   72.9   69.3   64.5   58.4   51.6   (was 106.5 at any slew)

The spread column bounds what the TT and FF views give away on setup for
an output that several registers reach (``candidate_slot``); the clock pin
is timed with a sharp edge, so the partition's internal clock is 1 to 3 ps
earlier in the views than behind a real clock buffer. The writer of the
views stops when the constraints set no driving cell that it can leave
out; on a copy of the bank's constraints without ``set_driving_cell``::

   timing_model: FAIL the constraints set no driving cell, so the inputs' drive is not known to be left out

Flat timing on the top rebuilt on these views, before its ECO
-------------------------------------------------------------

The top rebuilt on the measured views and the two-cut grid stacks (see the
routing record) was timed flat on final views made by hand from its
detailed route, before its ECO (``make flat-timing FLAT=...
FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=...``). Summary, in ps:

.. code-block:: text

   figure              func_SS  func_TT  func_FF  shift_SS  shift_TT  shift_FF
   setup_wns           -7.4     91.1     149.5    132.4     333.8     442.1
   hold_wns            -5.6     -1.7     -2.4     -6.4      -2.2      -3.1
   top_to_bank_setup   37.4     183.0    232.9    4634.3    4712.6    4762.8
   top_to_bank_hold    38.2     21.1     6.6      38.2      21.1      6.6
   bank_to_top_setup   58.8     164.3    226.3    4587.8    4692.7    4754.3
   bank_to_top_hold    15.1     9.2      2.5      15.1      9.2       2.5
   bank_to_bank_hold   174.9    124.1    92.1     174.9     124.1     92.4
   unannotated         0        0        0        0         0         0
   flat: FAIL

Every path into, out of and between the partitions now passes at every
corner in both modes: top to bank setup went from -42.3 to +37.4 ps at SS,
bank to top hold from -8.6 to +2.5 ps at FF. The misses left are the
top's own, and the top's sign-off on the same views lists them too: setup
-7.4 ps at SS from ``u_free_map.fill_level[1]`` to the output
``ingress_fill[25]`` (the sign-off: -6.0 ps), and hold -5.6 ps at SS and
-2.4 ps at FF from the input ``egress_fill[3]`` to ``fill[3]`` (the
sign-off: -6.2 ps at SS). These are what the top's ECO stage repairs (5
cells resized, 6 hold buffers on the same database, by its own estimate).

Flat timing on the flow's final top (commit 3f5ba8f)
----------------------------------------------------

``make flat-timing`` on the final views that the flow wrote for the first
time (the top's ECO stage of commit 3f5ba8f, see the routing record) and
the signed-off bank of commit 2ecc1f7, six sessions of 82 to 102 s on 4
threads. Summary, in ps:

.. code-block:: text

   figure              func_SS  func_TT  func_FF  shift_SS  shift_TT  shift_FF
   setup_wns           4.1      95.3     151.8    132.4     333.8     442.1
   hold_wns            12.9     11.5     5.6      12.2      11.0      5.0
   top_to_bank_setup   37.4     183.8    232.8    4634.3    4713.4    4762.8
   top_to_bank_hold    38.2     21.1     6.6      38.2      21.1      6.6
   bank_to_top_setup   58.8     163.5    226.3    4587.8    4691.9    4754.3
   bank_to_top_hold    23.4     14.9     7.6      23.4      14.9      7.6
   bank_to_bank_setup  457.4    589.1    659.0    9516.4    9648.1    9718.0
   bank_to_bank_hold   174.9    124.1    92.1     174.9     124.1     92.4
   unannotated         0        0        0        0         0         0
   failures            0        0        0        0         0         0
   flat: PASS

Flat timing passes in both modes at SS, TT and FF. The top's own misses
of the hand-made views are gone: setup -7.4 to +4.1 ps at SS, hold -5.6
to +12.9 ps at SS and -2.4 to +5.6 ps at FF. Bank to top hold rose from
+2.5 to +7.6 ps at FF (which of the ECO's 6 hold buffers sit on those
paths was not traced). The closest hold is now +5.0 ps at FF in the shift
mode.

On the top's final database of commit 1326069 (the ECO stage's reroute of
8 nets, same cells), ``make flat-timing FLAT_CPUS=11-14`` passed again
with the same figures but two: setup at SS (func) +5.1 ps against +4.1,
and bank to top setup at SS +59.8 ps against +58.8; hold at SS (func)
+12.0 ps against +12.9. The closest hold is still +5.0 ps at FF (shift).
