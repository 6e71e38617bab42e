Placement entry checks
======================

Global placement starts with the checks of ``flow/checks.tcl`` and stops
with a nonzero exit when any of them fails. Each check was seen to fail once
on the bank database that enters global placement (``7_scan_chains.odb``),
with one fault put in by hand in a scratch session, and to pass on the
database as built.

.. list-table::
   :header-rows: 1

   * - fault
     - what the stage printed
   * - ``set_false_path -from [get_ports no_such_port]`` added to the SDC
     - ``[WARNING STA-0366] port 'no_such_port' not found.`` then
       ``checks: FAIL names in ... match nothing (2 warnings)``
   * - SI of ``bank_index_q[1]`` left open
     - ``Warning: There is 1 unconstrained endpoint.`` then
       ``checks: FAIL check_setup finds unconstrained endpoints or unclocked registers``
   * - the second SRAM moved onto the first
     - ``checks: FAIL macros u_sram.bank_macro[0].u_macro and u_sram.bank_macro[1].u_macro overlap``
   * - VDD of one cell disconnected
     - ``checks: _20189_/VDD is not on a POWER net`` then
       ``checks: FAIL 1 supply pins are unconnected``

Each failing run ended with
``Error: ... checks: 1 placement entry checks failed`` and exit status 1.

Scope of the endpoint check
---------------------------

The check runs ``check_setup -unconstrained_endpoints -no_clock``. A first
version also asked for ``-no_input_delay``, and the first top-level run
stopped on it::

   Warning: There are 2 input ports missing set_input_delay.

The two ports are ``rst_n`` and ``apb_rst_n``, which the top constraints
bound with ``set_max_delay -ignore_clock_latency`` and no input delay, as
the sign-off rules for asynchronous inputs ask. Missing input delays are
therefore left to sign-off, and the placement gate holds endpoints and
register clocks only.

An unstitched scan flop has an open SI, which is an unconstrained endpoint,
as the second fault shows. For that reason the flow orders and stitches the
chains on a first untimed placement and runs the gate on the stitched
netlist.
