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

![Routed top level: eight partitions in two rows, link logic in the west and east regions](runs/sbs_route.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on the designed floorplan. `make signoff` rebuilt both levels
from a clean checkout to GDS at commit 937661f and ran every check
(`runs/make_signoff.rst`): the bank passes its whole sign-off run (SIGNOFF
PASS), and the top, whose router was stopped after three iterations and
which had no hold ECO, ends SIGNOFF OPEN with every miss in
`signoff/pending`; the result of `make signoff` is OPEN. The flow has
changed since: the top runs on a clock trunk, is placed at a target density
of 0.35 and routed without an iteration cap. Run stage by stage from that
run's database, that flow routed the top to 2 violations and ended at
setup -32.8 ps at SS and hold -13.5 ps at FF (`runs/sbs_route.rst`). The
sign-off command, run on it with only its routing, slack, clock and
electrical checks, passed the clock and electrical checks (port registers
within 37.8 ps of their mean, clock slew at most 40.3 ps) and found the 2
router violations and the slack misses. Its hold ECO stopped in the
router, and no `make signoff` has run this flow yet.
Only a SIGNOFF PASS at both levels signs the design off.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 941 ps | bank routed, extracted: +19.3 ps setup; top routed, extracted: -57.6 ps (16 endpoints); flat: -57.6 ps; top on the clock trunk at global route: -34.4 ps (an estimate); top placed at density 0.35 and routed without a cap, final views: -32.8 ps | `make signoff` at commit 937661f, `runs/make_signoff.rst`; flow of commit 21fd0ac and the stage-by-stage run in `runs/sbs_route.rst` |
| hold at SS and FF | met | bank +4.1 ps at FF, +21.5 ps at SS; top routed, no hold ECO: -19.5 ps at FF (40 endpoints), -17.8 ps at SS; flat bank-to-top -11.5 ps at FF; top on the clock trunk at global route: +9.1 ps at FF (an estimate); top placed at density 0.35 and routed without a cap, no hold ECO, final views: -13.5 ps at FF (16 endpoints) | `make signoff` at commit 937661f; flow of commit 21fd0ac and the stage-by-stage run in `runs/sbs_route.rst` |
| throughput | 1000 cells per 1000 cycles | 1000 | bench run `workload`, commit 08174e8 |
| idle-link latency | at most 28 cycles | 24 (10 at best) | bench run `latency`, commit 08174e8 |
| drops behind an obeying upstream | none | none, peak occupancy 244 of 256 | bench run `hotspot`, commit 08174e8 |
| SLVT share | at most 35% of cells | bank 19.6%, top 3.6%, whole element 16.8% (routed) | `runs/targets.rst`, `make signoff` at commit 937661f |
| partition starting utilization | 52% | 51.8% at the floorplan, 53.8% routed | `runs/targets.rst`, commit 72fc68c |
| channels between partitions | at most 12 um | 11.664 and 11.880 um | `runs/sbs_place.rst` |
| outline | twice as wide as high | 440.64 x 220.32 um | `runs/sbs_place.rst` |
| placed cells | about 203,000 | 208,321 routed (top 36,657, each bank 21,458) | `runs/targets.rst`, `make signoff` at commit 937661f |
| SRAM macros | 16 | 16 | `runs/sbs_bank_place.rst` |
| first global route of the top | no overflow | no overflow, strips at most 40.4% used | `runs/sbs_place.rst` |
| static IR drop | 1.0% partition, 2.0% top | bank 0.78%; top 1.95%, fed over its M9 pins (estimates: 2.5 mW per SRAM, typical-only SRAM model) | `signoff run` on each level, `make signoff` at commit 937661f |
| DRC and LVS | clean | bank clean (no marker beyond a stock block's); top: 16 metal and via rules (32,875 V6 markers of its grid's via stacks among them) and 243 shorts of its unfinished route; top placed at density 0.35: the router left 2 violations after 64 iterations (DRC and LVS not run) | `make signoff` at commit 937661f; stage-by-stage run, `runs/sbs_route.rst` |

## RTL freeze

The RTL is frozen at commit 9d9701c. An RTL change after it names the
report, review or failing test that asked for it, and CI runs coverage of
both levels (top 100% of lines and 99.4% of branches, bank 100%). The
floorplan gives an outline of 440.64 x 220.32 um (97,082 um2).

## Using the repository

You need the tools of this machine kind on the PATH: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which
is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed
off. The protocol models need Rumur (`apt-get install rumur`).

Make `build/` a link to a folder with room for the databases, or let the
first make create it.

| command | what it does |
|---|---|
| `make ci` | the test command: functional sign-off checks with mutants at both levels, the bank flow through placement with its early and floorplan checks, the step-verdict check of make signoff, and the top's synthesis with its early check |
| `make bench` | both testbenches, every run, with Verilator |
| `make model` | the Murphi pipeline and flow-control models, about 6 minutes |
| `make synth-bank`, `make synth-top` | synthesis of each level |
| `make place-bank`, `make cts-bank`, `make route-bank`, `make final-bank`, `make gds-bank`, `make abstract-routed-bank` | the bank's physical flow, restarting from the first stage whose inputs changed |
| `make place-top`, `make cts-top`, `make route-top`, `make eco-top`, `make final-top`, `make gds-top` | the top's physical flow against the bank's routed views |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed design |
| `make targets` | SLVT share, utilization, channels, outline and clock latency of both levels, written to `runs/targets.rst` |
| `make flat-timing` | flat timing of the assembled design in `sta`, func and shift at SS and FF |
| `make scan-shift-bank`, `make scan-shift-top`, `make four-state-bank`, `make four-state-top` | scan shift through every chain and the four-state reset check on the final netlists |
| `make targets-fail`, `make flat-timing-fail`, `make netlist-sim-fail`, `make check-floorplan-fail`, `make signoff-step-fail` | each own check run on a bad input, passing only if the check fails (the last one: make signoff's step verdicts against listed and unlisted misses, a crash and a stale row) |
| `make signoff` | the whole sign-off, taking hours: both levels rebuilt to GDS, the sign-off command on the bank (beside the top's layout) and then on the top, and the target, flat timing, scan shift and four-state scripts, with the summary in `build/signoff/summary.txt`. Up to `SIGNOFF_PARALLEL` (5) steps run at once, each on CPUs of its own; a step runs only when the steps it needs passed, the others go on after a failure, and a failed or skipped step (not an OPEN verdict) fails the target at the end. A miss of the project's own checks is OPEN when `signoff/pending` lists it under the step's name (`flat_timing` for flat-timing), and a step that passes while still listed fails |
| `make signoff-bank`, `make signoff-top` | one level's sign-off run, with reports in `build/signoff/sbs_bank` or `build/signoff/sbs` |
| `make handoff` | copies the GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff/` with `MANIFEST.txt`, and fails if a view is missing (`make handoff-fail` shows this) |

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is in
`doc/design_review.rst`. Each run that decided something has a record
under `runs/`, and `runs/runs.rst` tables them all. Open sign-off items
stand in `signoff/pending` with their figures.

## Open items

- The top's router was stopped after three iterations in `make signoff`
  at commit 937661f and left 4,217 violations, so its routing, DRC and LVS
  checks failed there; every miss of that sign-off run stands in
  `signoff/pending` with its figure (`runs/make_signoff.rst`). Placed at a
  target density of 0.35 and routed without a cap, the top came to 2
  violations after 64 iterations in 3 hours on 14 threads: two scan-enable
  nets stay too close to a supply via stack at the output of a BUFx16f
  repeater under an M7 strap. That run has not been through DRC or LVS.
- The top's hold ECO (`make eco-top`) stopped in its router with DRT-1231
  (a pin without an access point, on a net it had not touched) and has not
  produced a database; the top's final views still come from the detailed
  route, with hold -13.5 ps at FF. Setup of those views is -32.8 ps at SS,
  at the merge's `winner_slot` registers, whose compare loop ran between
  two clock taps; the tree stage now gives the merge's registers one tap
  (setup -10.1 ps at SS at global route), which has not been routed in
  detail yet.
- With the uncapped router and the hold ECO, `make signoff` is estimated
  at about 6 hours from an empty build folder (the detailed route alone
  took 3 hours), more than a working session allows for a run and its
  record.
- The top's grid put the V6 cuts of its M2-to-M7 via stacks 34 nm apart
  (32,875 DRC markers); the grid now spaces them 46 nm apart, which no
  sign-off run has seen yet.
- The clock trunk keeps the port registers 42.7 ps apart at SS on
  global-route parasitics (144.4 ps on the stock builder's tree); no
  sign-off run has judged it yet. The worst setup endpoint of its first
  global route, `u_write_rotator.write_data[224]`, moved between -34.4 and
  -75.5 ps between two runs that differ by two port buffers; at density
  0.35 that endpoint is not among the worst.
- Flat timing fails on the top of `make signoff` at commit 937661f
  (setup -57.6 ps at SS, hold -19.5 ps at FF, bank-to-top hold -11.5 ps).
- The bank's hold margin at FF is 4.1 ps, less than the 4 to 6 ps that
  flat timing with the top can cost, so flat timing may reopen it.
- The top is fed over all its M9 supply pins in the sign-off's IR check,
  which is optimistic until the chip's bump map is known, and its drop of
  1.95% is close to its 2.0% share.
- The stage checksums record each stage's thread count from commit
  937661f; at 7 and 8 threads the top's tree and global route came out the
  same to the last digit.
- Cells that are still in the element 2,048 ticks after fabric entry can
  leave out of order (row R12 of the design review). The element has no
  aging logic, so the specification bounds how long the fabric may stop
  an egress link.
- The eight bank instances are written out one by one in `rtl/sbs.sv`,
  because the flow scripts and reports use their names.
