# Embayment-SBS

Embayment-SBS is an 8x8 shared-buffer cell switching element for a
three-stage switch fabric, in the ASAP7 kit at 1.0625 GHz. Eight 64-bit
ingress links on the west edge write every cell, beat by beat, into one
buffer of 256 slots spread over eight bank partitions. Each cell leaves on
the least-loaded egress link that an APB-programmed route table allows,
oldest cell first on each link, at one cell per cycle in and out. The
design is one top level (`sbs`) and eight placements of one hardened bank
partition (`sbs_bank`), each bank with two `fakeregfile_128x64` SRAMs and
eight oldest-first selection trees.

![Routed top level rebuilt at commit b644072 (the flow's final database, after the output swap, the route repair and the route edit of commit 58a2a99): eight partitions in two rows, link logic in the west and east regions](runs/sbs_route.png)

The design at the current commit is **not signed off**. Sign-off runs two
own metal spacing decks on the whole GDS of each level, since the kit's
deck misses gaps at short edges and reads only a sample of windows on a
large die (see Using the repository). Both levels break the design rule
manual's M1 and M3 spacings at short edges, its M1 corner-to-corner
spacing and its M4 spacing between line ends on adjacent tracks, at via
landing pads: the bank partition in 12,440 places (6,848 at short edges
and line ends, 5,592 corners; `signoff run --only drc` with the decks of
commit 9b9d412: drc open), its service-class ECO in 12,373 (SIGNOFF OPEN,
29 checks pass, drc open), and the top's GDS, which holds the eight
banks, in 29,771 places as sign-off counts them, the bank cell's counted
once (`signoff/pending`, `runs/sbs_bank_route.rst`, section *Metal
spacing at short edges*). On the frozen levels no gap lies under a
layer's smallest spacing. Two RTL changes after the freeze (commits 622897d and c09d7d5, see RTL
freeze) change the top level, which was laid out again at commit 37ac27e,
given a threshold swap on its output paths at commit 06ce861 and a route
repair stage at commit e45aaf8, rebuilt from synthesis at commit b644072,
and given a route edit stage at commit 58a2a99 that moves the access to
one scan flop's pin off a VSS via pad, where every route attempt had left
`net17710` 14 nm from it (`runs/sbs_route.rst`, section *Route edit and
the own decks' new rules*). On that database one `make signoff` (started
at commit 58a2a99, `runs/make_signoff.rst`) gives the top SIGNOFF OPEN:
28 checks pass, among them routing (0 violations), LVS, slack (setup
+1.9 ps at SS, hold +3.3 ps at FF) and IR drop; drc is open on the gaps
above and levels because the bank's own sign-off is open. Flat timing
passes in both modes (setup +9.0 ps at SS, hold +5.2 ps at FF), the port
registers on `clk` lie within 15.6 ps of their mean at SS and 12.2 ps at
FF (`make targets`), and scan shift and the four-state check pass. The
same run laid out the top's service-class ECO to its end, the repair
step that had stopped `make signoff` on a name already taken (commit
2573ca3) included: setup +5.5 ps at SS and hold +4.7 ps at FF in its own
sign-off run, but its route leaves 136 markers with 40 shorts (LVS open
on 22), flat timing misses hold by 4.3 ps at FF on four input paths, and
it adds 233 cells against the goal of 175, most of the excess a second
clock trim of the port registers (`runs/eco_top.rst`, section *ECO on
the layout rebuilt at commit b644072*). That goal failed the ECO's
sign-off step, which no pending row listed then, so that `make signoff`
still ended FAIL (exit status 2); the row `sbs_eco:goals` lists it now,
and `make signoff-eco-top` with it ends SIGNOFF OPEN (25 checks pass).
The bank partition is
unchanged by both changes; its flow,
rebuilt from synthesis on a new machine, gives the recorded cell count
(21,238), SLVT share (19.8%) and starting utilization (51.8%), and every
sign-off check but drc passes on it and on its service-class ECO. The
figures below that name SIGNOFF PASS come from runs before the own decks.
Before the repairs, one `make signoff` from a fresh
clone of commit 007908e gave SIGNOFF PASS on `sbs_bank` (28 checks) and on
`sbs` (29 checks, setup +5.4 ps at SS, hold +5.9 ps at FF), and the
targets, flat timing, scan shift and four-state steps passed
(`runs/make_signoff.rst`); the targets script did not judge the port
register arrival then. The bank partition, rebuilt from synthesis at commit 2ecc1f7,
passes its whole sign-off run (SIGNOFF PASS, setup +14.4 ps at SS, hold
+10.2 ps at FF, `runs/sbs_bank_route.rst`); its service-class ECO passes
its own (SIGNOFF PASS, 285 cells added, `runs/eco_bank.rst`). The top's
final database of commit 1326069 (before both RTL changes), written by the flow, passed its whole
sign-off run (`make signoff-top`: SIGNOFF PASS sbs, 30 checks; setup
+5.4 ps at SS, hold +5.9 ps at FF, routing 0 violations, LVS and DRC
clean, IR drop 1.945%, `runs/sbs_route.rst`), and its baseline row stands
in `runs/signoff.csv`. The top's service-class
ECO of that database, repaired on its extracted route, misses setup by 1.5 ps at SS on one
merge register, and its route leaves 65 markers (22 shorts) on the
patch's nets around the merge (`runs/eco_top.rst`). Only a SIGNOFF PASS at both levels
signs a design off.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 941 ps | bank sign-off: +14.4 ps; bank service-class ECO sign-off: +12.1 ps; top sign-off (SIGNOFF PASS) on the flow's final database of commit 1326069: +5.4 ps; flat: +5.1 ps; layout of commit 37ac27e with the output swap of commit 06ce861, its rebuild at commit b644072 and its route edit of commit 58a2a99: top sign-off +1.9 ps, flat +9.0 ps | bank: commit 2ecc1f7, `runs/sbs_bank_route.rst` and `runs/eco_bank.rst`; top and flat: final database of commit 1326069, `runs/sbs_route.rst` and `runs/flat_timing.rst`; earlier runs in `runs/runs.rst` |
| hold at SS and FF | met | bank sign-off: +10.2 ps at FF; bank service-class ECO sign-off: +0.6 ps at FF; top sign-off (SIGNOFF PASS) on the flow's final database of commit 1326069: +5.9 ps, met at SS, TT and FF in both modes; flat: +5.0 ps at FF (shift), +5.6 ps at FF (func); layout of commit 37ac27e with the output swap of commit 06ce861, its rebuild at commit b644072 and its route edit of commit 58a2a99: top sign-off +3.3 ps at FF, flat +5.2 ps at FF in both modes | as above; commit 06ce861: `runs/sbs_route.rst` |
| throughput | 1000 cells per 1000 cycles | 1000 | bench run `workload`, commit 08174e8 |
| idle-link latency | at most 28 cycles | 24 (10 at best) | bench run `latency`, commit 08174e8 |
| drops behind an obeying upstream | none | none, peak occupancy 244 of 256 | bench run `hotspot`, commit 08174e8 |
| SLVT share | at most 35% of cells | bank 19.8%, top 2.9%, whole element 16.9% (routed) | `runs/targets.rst`, `make signoff` at commit 007908e |
| partition starting utilization | 52% | 51.8% at the floorplan, 53.8% routed | `runs/targets.rst`, commit 72fc68c |
| channels between partitions | at most 12 um | 11.664 and 11.880 um | `runs/sbs_place.rst` |
| outline | twice as wide as high | 440.64 x 220.32 um | `runs/sbs_place.rst` |
| placed cells | about 203,000 | 205,729 routed (top 35,825, each bank 21,238) | `runs/targets.rst`, `make signoff` at commit 007908e |
| SRAM macros | 16 | 16 | `runs/sbs_bank_place.rst` |
| port registers of the top on `clk` | within 30 ps of their mean arrival | 15.6 ps at SS (489.1 to 518.2 ps, mean 502.7 ps), 12.2 ps at FF, on the layout of commit 37ac27e | `runs/targets.rst`, `make targets-top` at commits 37ac27e and 06ce861 |
| first global route of the top | no overflow | no overflow, strips at most 40.4% used | `runs/sbs_place.rst` |
| static IR drop | 1.0% partition, 2.0% top | bank 0.78%; top, sign-off (SIGNOFF PASS) on the flow's final database of commit 1326069: 1.945% (VDD), 1.907% (VSS), fed over its M9 pins (estimates: 2.5 mW per SRAM, typical-only SRAM model) | bank: `make signoff` at commit 937661f; top: `runs/sbs_route.rst` |
| DRC and LVS | clean | with the own metal spacing decks of commit 9b9d412: bank **open**, 12,440 gaps under the M1 and M3 spacings at short edges, the M1 corner spacing and the M4 line-end spacing, at via landing pads, LVS clean; top rebuilt at commit b644072 with the route edit of commit 58a2a99: routing 0 violations, LVS clean, DRC **open** (29,771 markers, the bank cell's counted once; none under a layer's smallest spacing). Before the own decks: bank clean; top, flow's final database of commit 1326069 (SIGNOFF PASS): routing 0 violations, LVS clean, DRC clean on the deck's 207 of 1,035 windows | bank: `runs/sbs_bank_route.rst`; top: `runs/sbs_route.rst` |

## RTL freeze

The RTL is frozen at commit 9d9701c. An RTL change after it names the
report, review or failing test that asked for it. Commit 622897d is one:
the APB slave completes a core register access only while an access phase
is on the bus, since an access begun during an APB reset otherwise took
the abandoned access's answer after 0 wait states (failing test: the top
bench's `apb_reset` run, a read and a write started during the reset).
Commit c09d7d5 is another: the ingress beat counters are reset, since a
netlist of the top formed a counter's load from its old value, so that
the four-state simulation (`make four-state-top`) read `ingress_fill`
unknown after the first cell (failing test: that simulation, 806 errors).
CI runs coverage of
both levels (top 100% of lines and 99.4% of branches, bank 100%). The
floorplan gives an outline of 440.64 x 220.32 um (97,082 um2).

## Using the repository

You need the tools of this machine kind on the PATH: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which
is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed
off. The protocol models need Rumur (`apt-get install rumur`).

The kit's DRC deck that sign-off runs misses metal gaps at short edges on
M1 to M3. In its text, the side-to-side rule (S.1, 18 nm) drops a marker
that touches any edge shorter than 36 nm, and the tip-to-side rule (S.2,
25 nm) drops one that touches any edge of 36 nm or more, so a gap between
a line end and the side of a wire is measured by neither rule, however
small. Its tip-to-tip rules drop markers that touch an edge of 36 nm or
more (S.3) or of 24 nm or more (S.4 and S.5), and its M8.S.2 drops those
that touch an edge of 80 nm or more. The deck also reads only a sample of
10 um windows on a large die. So each sign-off configuration names two own
decks, which sign-off runs on the whole GDS (items `own/metal_spacing` and
`own/short_edge_spacing` of its drc check), each measuring the kit's
design rule manual as its tables word them:

- `signoff/metal_spacing.drc` holds every facing gap to the layer's
  smallest spacing (18 nm on M1 to M3, 24 on M4 and M5, 32 on M6 and M7,
  40 on M8 and M9) and M1 to M3 corners to their corner-to-corner spacing
  (20 nm, M1.S.6 and alike);
- `signoff/short_edge_spacing.drc` measures, on M1 to M3, the spacings at
  edges of 36 nm or less (section 3.12, table 3.12.1: 25 nm tip to side,
  27 or 31 nm tip to tip); on M4 to M7, 40 nm between line ends along the
  routing direction and between line ends on adjacent tracks (tables
  3.14.1 and 3.16.1, S.2 to S.4); and on M8 and M9, the spacings by edge
  length of table 3.18.1 (S.1 to S.8, 40 nm to 1 um).

The minimum parallel run of M4 to M7 (S.5) and the via rules are left to
the kit's deck. `make metal-spacing-fail` draws eleven bad gaps, each
under one of these rules (M3 side to side, tip to side, the three tip to
tip and corner to corner; M4 side to side, line ends on one track and on
adjacent tracks; M8 straps), and eleven good ones at their limits, and
passes only if each deck reports exactly each bad gap's rules and nothing
on the good ones.

Make `build/` a link to a folder with room for the databases, or let the
first make create it.

| command | what it does |
|---|---|
| `make ci` | the test command: functional sign-off checks with mutants at both levels, the bank flow through placement with its early and floorplan checks, the step-verdict check of make signoff, and the top's synthesis with its early check |
| `make bench` | both testbenches, every run, with Verilator |
| `make model` | the Murphi pipeline and flow-control models, about 6 minutes |
| `make synth-bank`, `make synth-top` | synthesis of each level |
| `make place-bank`, `make cts-bank`, `make route-bank`, `make final-bank`, `make gds-bank`, `make abstract-routed-bank` | the bank's physical flow, restarting from the first stage whose inputs changed |
| `make place-top`, `make cts-top`, `make route-top`, `make eco-top`, `make output-swap-top`, `make route-repair-top`, `make final-top`, `make gds-top` | the top's physical flow against the bank's routed views; the route repair routes again, on the routed database, the nets that the ECO stage's route left in violation |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed design |
| `make targets` | SLVT share, utilization, channels, outline and clock latency of both levels, written to `runs/targets.rst` |
| `make flat-timing` | flat timing of the assembled design in `sta`, func and shift at SS, TT and FF |
| `make scan-shift-bank`, `make scan-shift-top`, `make four-state-bank`, `make four-state-top` | scan shift through every chain and the four-state reset check on the final netlists |
| `make targets-fail`, `make flat-timing-fail`, `make netlist-sim-fail`, `make check-floorplan-fail`, `make signoff-step-fail`, `make metal-spacing-fail` | each own check run on a bad input, passing only if the check fails (`signoff-step-fail`: make signoff's step verdicts against listed and unlisted misses, a crash and a stale row; `metal-spacing-fail`: the two own metal spacing decks on eleven gaps under their rules and eleven at their limits) |
| `make signoff` | the whole sign-off, taking hours: both levels rebuilt to GDS, the sign-off command on the bank (beside the top's layout) and then on the top, and the target, flat timing, scan shift and four-state scripts, then the service-class ECO of both levels with its sign-off runs and the same scripts on its assembly, with the summary in `build/signoff/summary.txt`. Up to `SIGNOFF_PARALLEL` (5) steps run at once, each on CPUs of its own; a step runs only when the steps it needs passed, the others go on after a failure, and a failed or skipped step (not an OPEN verdict) fails the target at the end. A miss of the project's own checks is OPEN when `signoff/pending` lists it under the step's name (`flat_timing` for flat-timing), and a step that passes while still listed fails |
| `make signoff-bank`, `make signoff-top` | one level's sign-off run, with reports in `build/signoff/sbs_bank` or `build/signoff/sbs` |
| `make abstract-routed-top`, `make budgets-bank` | the top's LEF, Liberty at SS, TT and FF (one OpenROAD session a corner) and port budgets, and the bank's port budgets, from the routed databases; `make signoff` writes both last |
| `make handoff` | copies, for the frozen design and for the service-class ECO, both levels' GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, port budgets, the SDC by mode and the flat timing reports into `build/handoff/` with `MANIFEST.txt`, and fails if a view is missing (`make handoff-fail` shows this) |
| `make eco-src`, `make eco-bench` | the service-class ECO's patched copy of the sources in `build/eco/src` (`make eco-src-fail` shows a fuzzed or repeated patch stopping it), and both benches on it |
| `make eco-synth-bank`, `make eco-place-bank`, `make eco-route-bank`, `make eco-final-bank`, `make eco-gds-bank`, `make eco-abstract-bank`, and the same for the top, whose `make eco-repair-top` follows its route | the ECO stage on the routed databases: the patched netlist, the changed registers' cones brought into a copy of the routed database, placement and repair, the incremental route, on the top a repair on the extracted route with the patch's route markers routed again, and the final views in `build/eco/pnr` |
| `make signoff-eco-bank`, `make signoff-eco-top`, `make eco-flat-timing`, `make eco-scan-shift`, `make eco-four-state` | the sign-off run of each ECO level (`signoff/sbs_bank_eco.toml`, `signoff/sbs_eco.toml`), and flat timing, scan shift and four-state on the ECO assembly, each in folders of its own under `build/eco` |
| `make eco-compare-bank`, `make eco-compare-top` | the ECO database against the frozen one: cells added, removed, resized and moved, changed partition instances, and any moved pin (`make eco-compare-test` shows the counts on a database altered on purpose) |

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is in
`doc/design_review.rst`, and what chip integration needs (pin map, budgets,
clocks, supplies, scan, resets and the rules on the fabric) is in
`doc/integration.rst`. Each run that decided something has a record
under `runs/`, and `runs/runs.rst` tables them all. Open sign-off items
stand in `signoff/pending` with their figures.

## Service-class ECO

The second service class (a priority-1 cell leaves before any priority-0
cell on each egress link, oldest first within a class) comes as an ECO on
the frozen routed databases, with every outline and pin unchanged. The
specification (*Service classes*, *Wait in the element*, *Ages through the
fabric*) states the change, the units it touches (the bank's selection
trees, all eight instances of the one master, and the top's merge) and
the rule that the fabric must keep for class 0: class 1 policed to a share
rho with a burst sigma per egress link, and at most 218 lost cell times
per link while a cell waits. The case of design review row R12 lies
outside that rule, and the bench plays it. A review of the change gave
rows R16 to R21 of the design review.

`eco/` holds the RTL, model and bench patches, which `make eco-src`
applies to a copy, and `signoff/sbs_bank_eco.toml` and
`signoff/sbs_eco.toml` run the sign-off on the patched sources; CI runs
their bench, coverage and mutants. `make eco-bench` passes all 12 runs of
the top's bench and all 5 of the bank's on the patched sources. The ECO
stage on the routed databases (`make eco-place-bank` and the targets after
it in `eco/eco.mk`) has run on the signed-off bank of commit 2ecc1f7 to
final views (`runs/eco_bank.rst`). The patch finds each of the trees' 145
pair compares in the routed database by its value on 4,096 simulated
vectors and adds the class terms behind it (305 cells, none removed). Its
vectors first never tied the packed timestamps (93 registers differed
from the patched RTL in the sign-off), then never put two candidates a
quarter or half the range apart (5 registers). With vectors that cover
both, and a setup repair that sizes and swaps cells but adds none, the
ECO bank's sign-off run ends SIGNOFF PASS (`make eco-final-bank
eco-gds-bank eco-abstract-bank`, then `signoff run
signoff/sbs_bank_eco.toml`): 285 cells added against the goal of 534, 0
removed, 298 resized, setup +12.1 ps at SS, hold +0.6 ps at FF, and its row
is in `runs/signoff.csv`. The change is inside the one bank master, so all
eight partition instances of the top change. On the top's routed final
database the top's patch has 124 cells and takes 4 spares (128 against
the goal of 135); its placement step now places them by their
connections, copies the repeater chain of a neighbouring bit ahead of
each new flop (24 buffers) and meets setup on the global routes
(+23.7 ps at SS), once all fill is taken out before anything is timed
(taken out cell by cell while the timer was open, the design repair then
removed a frozen flop); its detailed route, to the router's iteration 1,
leaves 133 violations on the patch's nets around the merge, 55 of them
shorts (`runs/eco_top.rst`).
With the repeaters the cells added exceed the goal of 135, which was
set from the synthesized growth of the merge alone and has not been
revised. The top's ECO
database, its sign-off and the hand-off views of the ECO do not exist
yet.

## Open items

- Flat timing counts the port budgets from the mean clock arrival over
  every register, the partitions' included, which lies before the top's
  own mean (about 12 ps on the layout of commit 37ac27e). The top's ECO
  stage gives the input paths under 20 ps of hold a delay cell, and the
  output swap stage gives the output paths under 20 ps of setup SLVT
  cells; both margins are set from that one layout.
- The route edit stage (`flow/route_edit_top.tcl`, commit 58a2a99) holds
  one edit, drawn for the wire that the router gave `net17710`
  on the layout rebuilt at commit b644072, where every route attempt left
  its M3 end 14 nm from a VSS via pad. The stage stops when a piece to
  remove does not match the wire exactly, so a top routed otherwise stops
  there until the list is written again for it (or emptied, where the
  router leaves no such spot).
- Both levels break the design rule manual's M1 and M3 spacings at short
  edges (25 nm tip to side, 31 nm tip to tip) at via landing pads: the
  router's via1 pads beside cells' M1, and the 34 nm ends of the power
  grid's M3 via pads beside signal wires (`signoff/pending`, rows
  `sbs_bank:drc`, `sbs_bank_eco:drc` and `sbs:drc`). The router works to
  the kit's technology LEF, which holds these gaps, and M1 corners, to
  18 nm. A run-time
  copy of that LEF with the manual's line-end rules, and via pads kept
  inside the cells' pins, have not been tried; the whole design would be
  routed again.
- The own decks (commit 9b9d412) measure on the whole layout every metal
  spacing of the design rule manual but M4 to M7's minimum parallel run
  (S.5); that rule and the via rules are left to the kit's deck, which
  reads a sample of windows on a large die. Both levels break the M1
  corner-to-corner spacing (20 nm) at the router's via1 pads, with
  corners 19.3 nm apart (the bank 5,592, the top's own wiring 2,638), and
  M4's 40 nm between line ends on adjacent tracks where a signal wire's
  via pad ends 42 nm beside a power-grid via pad (the bank 9, the top's
  own wiring 15). The technology LEF holds M1 corners to 18 nm.
- The port registers' clock is held by two steps: the tree step balances
  their leaves at SS on placement estimates, and the ECO stage trims them
  on the extracted route (114 buffers on this layout), since the routed
  trunk departs from the estimate by whole regions.
- `eco/cone_patch.py` cannot patch every arrangement of the merge's
  compare that synthesis gives: on the netlist of commit 622897d it stopped
  on its own simulation check (the eight `u_merge.winner_slot` inputs
  differed from the patched netlist); the cause was not found. On the
  synthesized netlist of commit c09d7d5 its preview passes (119 cells
  added, every sink matching on 4,096 vectors), and in `make signoff`
  started at commit 58a2a99 the patch of the routed top took 119 cells
  (115 added, 4 spares).
- The top's service-class ECO on the layout rebuilt at commit b644072
  meets setup and hold in its own sign-off run, but its route leaves 136
  markers with 40 shorts (22 shorts in LVS), on nets that the repair's
  route and the route repair routed again in one router iteration, around
  the merge, the route table's clock gates and the west ingress clock
  gates; flat timing on its assembly misses hold by 4.3 ps at FF (func)
  and 6.4 ps (shift) on four input paths; and it adds 233 cells against
  the goal of 175, since its repair trims the port registers' clock
  leaves again (65 buffers) though they lay within 15.5 ps of their mean
  (`signoff/pending`, rows `sbs_eco:*` and `eco_flat_timing`).
- OpenROAD's `global_route -end_incremental` with
  `-congestion_report_file` wrote the ECO patch stage's congestion report
  under a garbled name in the working folder, in `make signoff` started
  at commit 58a2a99; the file was deleted, and the report is missing from
  `build/eco/pnr/sbs/reports`.

- The top's ECO stage ends its route after the router's
  iteration 1, because the router reads the routed top back with about
  1,100 markers that sign-off does not find and, from its iteration 2 on,
  tears up wires around them and stops on pins without access (DRT-1231);
  it then routes the nets of any violation on a net that it routed once
  more, from its input database.
- The `make signoff` of commit 007908e ran its ECO steps on the top's
  unclean ECO: flat timing of the ECO assembly failed on the 1.5 ps setup
  miss (`winner_slot[5]`, func at SS), scan shift and four-state passed,
  and its two ECO sign-off steps had not ended when this state was
  recorded (`runs/make_signoff.rst`).
- The top's service-class ECO is routed but not clean. A repair on its
  extracted route (`make eco-repair-top`) took setup at SS from -148.8 to
  -1.5 ps and hold at FF from +4.0 to +6.7 ps; routed again twice, the
  patch's nets keep 65 markers (22 shorts) in the merge's dense cluster.
  The cells added are 160 with 4 spares, against the goal of 175
  (`runs/eco_top.rst`). The next placement pads the patch's cells; it has
  not been run. Its sign-off, the ECO's hand-off views and the release
  have not been done.
- The partition's timing views give, at TT and FF, the earliest
  clock-to-output of an output that several registers reach (up to 10 ps
  below the latest, `candidate_slot`), and time the partition's clock pin
  with a sharp edge (`doc/integration.rst`).
- The bank's hold margin at FF is 10.2 ps, and its service-class ECO's
  0.6 ps.
- The top is fed over all its M9 supply pins in the sign-off's IR check,
  which is optimistic until the chip's bump map is known, and its drop is
  close to its 2.0% share.
- The global route stage's design repair runs with the scan enables held
  by case analysis and so leaves their nets alone; the ECO stage buffers
  the loads over the slew limit instead (one net on the current top).
- The eight bank instances are written out one by one in `rtl/sbs.sv`,
  because the flow scripts and reports use their names.
