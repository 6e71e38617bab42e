Runs
====

Each row is one run of the flow, with setup at SS under the functional
constraints, on ideal clocks before the clock tree and on the built tree
after it. WNS and TNS are taken at the stage reached, and hold at SS after
placement and at FF from the clock tree on, all in ps. Area is the placed standard-cell area
without taps, and utilization counts cells, taps and macros over the core.
A dash marks a figure that the run did not produce. The record of each run
is named in the last column.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - sbs_bank
     - placement, ``scan_en`` unbuffered
     - +51.2
     - 0
     - -8.0
     - -
     - -
     - 2,629.5 (51.9%)
     - ``sbs_bank_place.rst``
   * - sbs_bank
     - placement
     - +51.2
     - 0
     - -8.0
     - -
     - -
     - 2,652.6 (52.3%)
     - ``sbs_bank_place.rst``
   * - sbs
     - global route, views without a clock tree
     - -971.0
     - -950,285
     - -779.5
     - 0
     - -
     - 5,544.7 (60.7%)
     - ``sbs_place.rst``
   * - sbs
     - global route
     - -777.1
     - -486,192
     - -7.7
     - 0
     - -
     - 5,508.4 (60.6%)
     - ``sbs_place.rst``
   * - sbs
     - placement, phase counter in each unit
     - -68.5
     - -909
     - -7.7
     - -
     - -
     - 5,363.4 (60.5%)
     - ``sbs_place.rst``
   * - sbs
     - placement, destination select copies, merge registers held east
     - -49.1
     - -97
     - -7.7
     - -
     - -
     - 5,465.9 (60.6%)
     - ``sbs_place.rst``
   * - sbs
     - placement, registered framer idle state
     - -139.4
     - -73,844
     - -7.7
     - -
     - -
     - 5,476.9 (60.6%)
     - ``sbs_place.rst``
   * - sbs
     - placement, valid copy and stretch register
     - +3.7
     - 0
     - -7.7
     - -
     - -
     - 5,469.1 (60.6%)
     - ``sbs_place.rst``
   * - sbs
     - global route, valid copy and stretch register
     - -200.0
     - -767
     - -7.7
     - 0
     - -
     - 5,469.1 (60.6%)
     - ``sbs_place.rst``
   * - sbs_bank
     - route, sign-off at SS and FF, SRAMs on shared clock leaves, hold margin 5
     - +13.2
     - 0
     - +0.4
     - 0
     - 0
     - 2,763.7 (54.1%)
     - ``sbs_bank_route.rst``
   * - sbs_bank
     - route, sign-off at SS and FF, SRAM clock buffers, hold margin 10
     - +19.4
     - 0
     - -7.7
     - 0
     - 0
     - 2,775.0 (54.3%)
     - ``sbs_bank_route.rst``
   * - sbs_bank
     - hold ECO after detailed route, margin 5 at FF
     - +19.3
     - 0
     - +6.3
     - 0
     - 0
     - 2,775.2 (54.3%)
     - ``sbs_bank_route.rst``
   * - sbs
     - placement against the routed bank views
     - -1.6
     - -2
     - -7.7
     - -
     - -
     - 5,472.0 (60.6%)
     - ``sbs_place.rst``
   * - sbs
     - clock tree, builder's tree with partitions on its macro tree
     - -74.7
     - -524
     - -121.1
     - -
     - -
     - stopped (RSZ-0060)
     - ``sbs_route.rst``
   * - sbs
     - clock tree, balanced leaves and hung partitions, after repair
     - +11.0
     - 0
     - +7.9
     - -
     - -
     - 6,918.4
     - ``sbs_route.rst``
   * - sbs
     - global route and setup repair, hold left to the ECO
     - -95.1
     - -782
     - -90.8
     - 0
     - -
     - 6,977.7
     - ``sbs_route.rst``
   * - sbs
     - clock tree, leaves balanced at FF, chain ordered by leaf, after repair
     - +9.3
     - 0
     - +6.4
     - -
     - -
     - 6,577.1
     - ``sbs_route.rst``
   * - sbs
     - global route and setup repair on that tree, hold left to the ECO
     - -127.0
     - -867
     - -93.5
     - 0
     - -
     - 6,639.0
     - ``sbs_route.rst``
   * - sbs
     - placement against partition views with the kit's input slew limit
     - +12.5
     - 0
     - -7.7
     - -
     - -
     - 5,482.7 (60.6%)
     - ``sbs_route.rst``
   * - sbs
     - clock tree on those views, a tie cell for each partition pin
     - +11.7
     - 0
     - +8.7
     - -
     - -
     - 6,651.9
     - ``sbs_route.rst``
   * - sbs
     - global route, electrical repair again after setup repair, 30% slew margin
     - -58.8
     - -110
     - -85.9
     - 0
     - -
     - 6,872.9
     - ``sbs_route.rst``
   * - sbs
     - detailed route, two iterations, final views (make signoff at b955b51)
     - -35.1
     - -48
     - -56.5
     - -
     - 6,824
     - 6,639.7
     - ``make_signoff.rst``
   * - sbs
     - detailed route, two iterations, final views, on the global route above
     - -29.7
     - -39
     - -45.3
     - -
     - 6,596
     - 6,872.9
     - ``sbs_route.rst``
   * - sbs
     - clock tree, shared branch delays, fixed common arrival, hold cells, input port buffers
     - +10.6
     - 0
     - +6.1
     - -
     - -
     - 6,080.4
     - ``sbs_route.rst``
   * - sbs
     - global route on that tree, hold repair and a second global route
     - -43.6
     - -709
     - -41.7
     - 0
     - -
     - 6,365.3
     - ``sbs_route.rst``
   * - sbs
     - clock tree on a trunk, repeaters at most 60 um apart
     - +9.3
     - 0
     - +7.3
     - -
     - -
     - 6,022.4
     - ``sbs_route.rst``
   * - sbs
     - global route on that trunk, hold repair under incremental routing
     - -53.2
     - -289
     - +9.3
     - 0
     - -
     - 6,217.2
     - ``sbs_route.rst``
   * - sbs
     - clock tree on a trunk, repeaters at most 100 um apart
     - +9.1
     - 0
     - +8.6
     - -
     - -
     - 6,020.5
     - ``sbs_route.rst``
   * - sbs
     - global route on that trunk, hold repair under incremental routing
     - -34.4
     - -167
     - +9.1
     - 0
     - -
     - 6,214.8
     - ``sbs_route.rst``
   * - sbs
     - global route, placed at target density 0.35
     - -21.9
     - -72
     - +10.0
     - 0
     - -
     - 6,272.2
     - ``sbs_route.rst``
   * - sbs
     - global route, density 0.35 and one site of padding
     - -60.1
     - -570
     - +9.9
     - 0
     - -
     - 6,377.6
     - ``sbs_route.rst``
   * - sbs
     - global route, density 0.55 and one site of padding
     - -39.7
     - -242
     - +6.7
     - 0
     - -
     - 6,247.1
     - ``sbs_route.rst``
   * - sbs
     - detailed route at density 0.35, no iteration cap (64 iterations), extracted
     - -32.8
     - -124
     - -13.5
     - -
     - 2
     - 6,272.2
     - ``sbs_route.rst``
   * - sbs
     - global route, density 0.35, the merge's registers on a tap of their own
     - -10.1
     - -15
     - +10.0
     - 0
     - -
     - 6,265.1
     - ``sbs_route.rst``
   * - sbs
     - detailed route of the row above, killed by the out-of-memory killer in iteration 7 with 16 violations left
     - -
     - -
     - -
     - -
     - 16
     - -
     - ``sbs_route.rst``
   * - sbs_bank
     - routed database read back with no change, router iterations 0 and 1
     - -
     - -
     - -
     - -
     - 162
     - -
     - ``sbs_route.rst``
   * - sbs_bank
     - hold ECO with setup repair, local fill and the access-point retry
     - +19.4
     - 0
     - +6.3
     - -
     - 0
     - 2,775.0
     - ``sbs_route.rst``
   * - sbs_bank
     - service-class ECO, first patch, global route and repair
     - -105.2
     - -6,959
     - +5.5
     - 0
     - -
     - -
     - ``eco_bank.rst``
   * - sbs_bank
     - service-class ECO, compare-point patch, global route and repair
     - +4.1
     - 0
     - +6.5
     - 0
     - -
     - -
     - ``eco_bank.rst``
   * - sbs_bank
     - final views, input hold budget 25 ps (commit c9ec67e)
     - +9.1
     - 0
     - +6.0
     - 0
     - 0
     - 2,753.2
     - ``sbs_route.rst``
   * - sbs
     - detailed route to iteration 7, input hold budget 25 ps (commit c9ec67e)
     - +2.4
     - 0
     - -12.3
     - 0
     - 35
     - -
     - ``sbs_route.rst``
   * - sbs
     - ECO stage after it (slacks are the repair's own estimates), stopped in its route at 631 violations, not converging
     - +9.7
     - -
     - +5.0
     - -
     - 631
     - -
     - ``sbs_route.rst``
   * - sbs_bank
     - final views, a BUFx2 on each input that meets logic (commit 3a0db04); sign-off failed electrical (32 SE pins up to 373 ps of slew at SS)
     - +13.9
     - 0
     - +4.3
     - 0
     - 0
     - -
     - ``sbs_bank_route.rst``
   * - sbs_bank
     - final views, a BUFx8 on inputs of more than 8 loads, ECO hold margin 10 ps (commit 2ecc1f7); SIGNOFF PASS
     - +14.4
     - 0
     - +10.2
     - 0
     - 0
     - 2,759.4
     - ``sbs_bank_route.rst``
   * - sbs_bank
     - the same flow rebuilt from synthesis, signed off with the own metal spacing decks (commit b644072): SIGNOFF OPEN, drc open on 6,839 gaps under the M1 and M3 spacings at short edges, at via landing pads
     - +14.4
     - 0
     - +10.2
     - 0
     - 0
     - 2,759.4
     - ``sbs_bank_route.rst``
   * - sbs
     - detailed route to iteration 7 on the signed-off partition (commit 2ecc1f7), extracted
     - -6.8
     - -6.8
     - -1.9
     - 0
     - 23
     - 6,295.4
     - ``sbs_route.rst``
   * - sbs
     - ECO stage after it (slacks are the repair's own estimates), stopped in its route at 34 violations after seven iterations
     - +5.8
     - -
     - +5.0
     - -
     - 34
     - -
     - ``sbs_route.rst``
   * - sbs_bank
     - service-class ECO on the signed-off bank, final views; sign-off failed equiv (93 registers), rtl and gatesim
     - +6.5
     - 0
     - +8.4
     - 0
     - 0
     - 2,804.9
     - ``eco_bank.rst``
   * - sbs_bank
     - service-class ECO with tie-covering vectors (commit 530a237), final views; sign-off failed slack, goals, 5 registers in equiv
     - -15.0
     - -61.1
     - +0.6
     - 0
     - 0
     - 2,814.9
     - ``eco_bank.rst``
   * - sbs_bank
     - service-class ECO with vectors a quarter range apart too (commit 92c4bc0), final views; sign-off passes every check but its cell goal (572 of 534)
     - +4.1
     - 0
     - +0.5
     - 0
     - 0
     - 2,815.8
     - ``eco_bank.rst``
   * - sbs_bank
     - service-class ECO, setup repair without buffering (285 cells added), margin 5 ps at global route, final views
     - -3.5
     - -3.5
     - +0.5
     - 0
     - 0
     - 2,790.9
     - ``eco_bank.rst``
   * - sbs_bank
     - the same with a 12 ps setup margin at global route; sign-off passes every check (the two stale pending rows aside) and recorded
     - +12.1
     - 0
     - +0.6
     - 0
     - 0
     - 2,791.0
     - ``eco_bank.rst``
   * - sbs_bank
     - the same rebuilt on the rebuilt bank, signed off with the own metal spacing decks (commit b644072): SIGNOFF OPEN, drc open on 7,027 gaps under the M1 and M3 spacings at short edges, at via landing pads
     - +12.1
     - 0
     - +0.6
     - 0
     - 0
     - 2,791.0
     - ``eco_bank.rst``
   * - sbs
     - rebuilt on the measured partition views and two-cut grid stacks, global route repaired (estimates)
     - -45.0
     - -250.5
     - +2.3
     - 0
     - -
     - 6,261.3
     - ``sbs_route.rst``
   * - sbs
     - its detailed route (iterations 0 to 7), extracted
     - -3.2
     - -3.2
     - +0.6
     - 0
     - 0
     - 6,267.5
     - ``sbs_route.rst``
   * - sbs
     - ECO stage after it, stopped in its route (1,149 violations read back, 1,138 in iteration 3 of its second attempt after DRT-1231)
     - -
     - -
     - -
     - -
     - 1,138
     - -
     - ``sbs_route.rst``
   * - sbs
     - hand-made final views of that detailed route, whole sign-off run: fails slack (-6.0 ps setup, -6.2 ps hold at SS) and electrical (10 pins at 325.9 ps); routing, DRC and LVS pass (hold -6.2 ps at SS)
     - -6.0
     - -6.3
     - +0.6
     - 0
     - 0
     - 6,267.5
     - ``sbs_route.rst``
   * - sbs
     - ECO stage set to end its route after iteration 2 (commit 8a7ad77 views): stopped twice in iteration 2 on DRT-1231 at pins of nets it had not dropped, killed in its third attempt
     - -
     - -
     - -
     - -
     - 1,114
     - -
     - ``sbs_route.rst``
   * - sbs
     - ECO stage ending after iteration 1, before the delay cell for hold: killed in its route once the hold repair was seen to leave ``fill[3]`` at -1.6 ps
     - -
     - -
     - -1.6 (SS)
     - -
     - -
     - -
     - ``sbs_route.rst``
   * - sbs
     - the flow's first final database (commit 3f5ba8f): ECO stage with the load buffer, delay cell and route to iteration 1, final stage timing
     - +8.8
     - 0
     - +5.9
     - -
     - 1,114 router markers, 7 of them sign-off's
     - 6,268.3
     - ``sbs_route.rst``
   * - sbs + 8 x sbs_bank
     - flat timing on that database, func and shift at SS, TT and FF: PASS
     - +4.1
     - 0
     - +5.0
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - sbs
     - service-class ECO on that database: stopped in its placement step (DPL-0036 twice, then RSZ-0074 after the patch timed at -1,643 ps)
     - -1,643.0
     - -12,950.0
     - -369.8
     - -
     - -
     - 6,282.2
     - ``eco_top.rst``
   * - sbs
     - whole sign-off run on that database (``make signoff-top``): SIGNOFF FAIL on routing (7 violations on M2) and LVS (3 shorts), 27 checks pass, slack, electrical, clocks and DRC among them
     - +5.4
     - 0
     - +5.9
     - -
     - 7
     - 6,268.3
     - ``sbs_route.rst``
   * - sbs
     - ECO stage rerouting the nets of its 7 violations once (commit 1326069), final database; signoff --only routing, lvs, slack and electrical: all four pass (only the stale pending rows failed)
     - +5.4
     - 0
     - +5.9
     - -
     - 0
     - 6,268.3
     - ``sbs_route.rst``
   * - sbs
     - whole sign-off run on the final database of commit 1326069 (``make signoff-top``): SIGNOFF PASS, 30 checks; the run before it, with ``--record``, wrote the baseline row and failed only on the stale pending row
     - +5.4
     - 0
     - +5.9
     - -
     - 0
     - 6,268.3
     - ``sbs_route.rst``
   * - sbs
     - service-class ECO, patch placed by its connections with copied repeaters, repair held to the patch's nets: setup met on global routes, but repair_design removed a frozen flop and a fill cell and the database could not be read back
     - +23.1
     - 0
     - -43.9
     - -
     - -
     - 6,286.7
     - ``eco_top.rst``
   * - sbs
     - service-class ECO with all fill taken out before timing: placement step kept every frozen cell (setup +23.7 ps on global routes, hold on estimates -43.9 ps at FF); detailed route to the router's iteration 1: 1,282 markers, 133 of them (55 shorts) on the patch's nets around the merge
     - +23.7
     - 0
     - -43.9
     - -
     - 1,282
     - 6,287.0
     - ``eco_top.rst``
   * - sbs
     - service-class ECO, final views of that route (extracted): setup misses on the 8 ``u_merge.winner_slot`` inputs, hold met
     - -148.8
     - -996.0
     - +4.0
     - -
     - 1,282
     - 6,287.0
     - ``eco_top.rst``
   * - sbs
     - service-class ECO, repair on the extracted route (``make eco-repair-top``), two route attempts, then final views: setup -148.8 to -1.5 ps, 65 markers (22 shorts) left on the nets routed again
     - -1.5
     - -1.5
     - +6.7
     - -
     - 1,169
     - 6,288.1
     - ``eco_top.rst``
   * - sbs
     - service-class ECO on the layout rebuilt at commit b644072 with the route edit, in ``make signoff`` started at commit 58a2a99: padded patch placement, repair on the extracted route (two attempts), route repair of 252 nets, final views; sign-off slack passes, routing (136 markers, 40 shorts) and LVS (22 shorts) open; flat hold -4.3 ps at FF
     - +5.5
     - 0
     - +4.7
     - -
     - 136 (sign-off's routing check)
     - 6,307.2
     - ``eco_top.rst``
   * - both
     - ``make signoff`` from a fresh clone of commit 48cc91a, stopped after a minute: a date-based rule extracted the bank again and restarted its ECO stage
     - -
     - -
     - -
     - -
     - -
     - -
     - ``make_signoff.rst``
   * - both
     - ``make signoff`` from a fresh clone of commit 007908e, no layout rebuilt: SIGNOFF PASS on both levels, targets, flat timing, scan shift and four-state pass; ECO flat timing fails on the top's 1.5 ps setup miss; ECO sign-off steps not ended at the record
     - +5.4
     - 0
     - +5.9
     - -
     - 0
     - 6,268.3
     - ``make_signoff.rst``
   * - sbs
     - ``make gds-top`` at commit 622897d (APB slave repair), final views; sign-off fails routing, LVS and electrical, flat timing misses hold at FF, four-state fails
     - +8.2
     - 0
     - +3.5
     - -
     - 0 (detailed route)
     - 6,335.4
     - ``sbs_route.rst``
   * - sbs
     - ``make gds-top`` at commit 37ac27e (both RTL repairs; stranded cells brought back, port registers balanced at SS and trimmed on the extraction), final views; sign-off: routing OPEN at one spot on M3, LVS and electrical pass, DRC not ended at the record; port registers 15.6 ps from their mean at SS; flat setup -5.8 ps at SS on ``ingress_fill[27]``
     - +2.0
     - 0
     - +3.3
     - -
     - 0 (detailed route)
     - 6,281.0
     - ``sbs_route.rst``
   * - sbs
     - output swap of commit 06ce861 on the layout of commit 37ac27e (4 cells to SLVT), final views: flat timing passes (setup +9.0 ps at SS); sign-off SIGNOFF OPEN, 29 passed, routing open at one spot on M3
     - +1.9
     - 0
     - +3.3
     - -
     - 0 (detailed route)
     - 6,281.0
     - ``sbs_route.rst``
   * - sbs
     - the same flow rebuilt from synthesis at commit b644072 with the route repair stage, final views: the repair put ``net17710`` back on the same spot; sign-off SIGNOFF OPEN, 27 passed, routing, drc (own metal spacing decks: the 14 nm gap and 21,518 gaps at short edges) and levels open; flat timing, targets, scan shift and four-state pass
     - +1.9
     - 0
     - +3.3
     - -
     - 0 (detailed route)
     - 6,281.0
     - ``sbs_route.rst``
   * - sbs
     - route edit of commit 58a2a99 on that layout (``net17710``'s pin access moved off the VSS via pad), final views, in ``make signoff`` started at commit 58a2a99: sign-off SIGNOFF OPEN, 28 passed, routing passes, drc (own decks of commit 9b9d412: 29,771 markers at via landing pads) and levels open; flat timing, targets, scan shift and four-state pass
     - +1.9
     - 0
     - +3.3
     - -
     - 0 (sign-off's routing check)
     - 6,281.0
     - ``sbs_route.rst``

The placement entry checks, seen failing on purpose, are recorded in
``place_entry_checks.rst``.
