# Calpe-FDC

Calpe-FDC is the two-branch frequency-domain MMSE diversity combiner of an
E-band backhaul modem, implemented in ASAP7 at 1.06 GHz. Each branch is cut
into 128-point overlap-save blocks and transformed, every bin is weighted by
a regularised 2x2 MMSE solution, and an inverse FFT returns 96 combined
samples a block. Decision-directed errors from the demapper drive the
per-bin statistics from which the weights are solved. The design is one
flat block of 118,742 placed cells (taps and fill aside) and 13
fakeregfile macros in an L-shaped outline of 264 x 203 um.

![Revision A as finished (R1.0, the same DEF as S8's), signal pins marked by group: br_ red, err_ orange, out_ green, scan_ violet](runs/final_revA.png)

Status: **Release 1.0 is the released design. Both revisions are signed
off (SIGNOFF PASS) in the release run R1.0 at commit 8752b99.** Release
1.1 (spare cells and a 6 ps hold margin) is in progress on this branch:
its flow is in, judged at the global route, and its run of record has
begun with the detailed route. It is not signed off. The figures, pictures and targets below are release
1.0's unless a line names release 1.1.

## Release 1.1, in progress

Release 1.1 changes revision A's flow ahead of the detailed route, and
keeps the RTL of release 1.0:

- 50 groups of spare gates for metal-only fixes (13 spares and 7 tie
  cells each, 1,000 cells, 0.87%), placed after the clock tree on a grid
  over the L, every cell within 22.7 um of a group (specification, Spare
  cells; `make check-spares`; `doc/integration.rst`, Spare cells).
- The scan chains are reordered by clock leaf once the tree is built, which
  halves the tree stage's hold buffers (3,785 to 1,994).
- Hold is repaired at global route in two rounds, with 16 ps for scan
  links between clock leaves, and hold buffers stay out of revision B's
  error-return channel. The goal `hold_slack_ns` >= 6 ps stands in both
  sign-off configurations.

The global route of run T4, the flow as it now stands, has no overflow,
+5.1 ps of setup at SS and +12.0 ps of hold at FF on global-route
parasitics (A2: +2.9 and +3.3 ps), a clock pin slew of 59.1 ps at SS,
and 115,438 cells; its first two detailed-route passes leave 16% fewer
violations than A2's (`runs/release_1_1.rst`, `runs/global_T3.png` for
the spare groups).

Part 1 of release 1.1's run of record (R1.1a) is `make route` in a fresh
clone of commit 8e27916 with an empty build folder. Its global route gave
T4's report line for line, and its detailed route ended with no
violation after 10 passes in 4 h 39 min. With the flow's extraction the
routed database has +17.3 ps of setup at SS and +1.0 ps of hold at FF,
with 13 endpoints under 6 ps (9 macro inputs, 4 functional) and no scan
link under 7.5 ps (`runs/release_1_1.rst`). The first closing ECO trial on
it, E19, split one clock leaf and buffered 18 endpoints, and ended at
+4.8 ps of hold, short of the 6 ps goal, since rerouting a buffered net
took hold from its other loads; it left 20 corner spacing markers against
held wiring, whose places the next trial keeps out of. Trial E20, which
also buffers the other loads of a buffered net (27 buffers), was stopped
with its scratch route stuck at 6 violations. The closing ECO
and revision B began their trials afresh on this route: their keepout
files hold no place of release 1.0's route, and revision B's reroute
names are in `eco/revb_reroute.txt`, which a trial fills and whose names
must exist in the database.

Open for release 1.1: the closing ECO's trials on the new route (hold at
6 ps and no marker), the hold counts with sign-off's extraction (and on
release 1.0's routed database, which was not rebuilt), revision B made
again with new trials,
both sign-off runs with the new goal, `doc/spares.rst` from the final
database, and the later parts of the run of record. At this commit `make
signoff` builds release 1.1's flow, not release 1.0: release 1.0 is
built from commit 8752b99.

## Release 1.0

Release 1.0 is the design of commit 8752b99. Its run of record, R1.0, is
`make signoff` in a fresh clone of the repository whose `build/` pointed
at a new, empty folder: every stage from synthesis to GDS, the closing
ECO, revision B's ECO, the hand-off views of both revisions, `signoff`
on both and our own checks (`runs/release.rst`). It ran in three parts,
not in one piece: it was stopped once in the last pass of the detailed
route and once before the sign-off runs, and each part resumed from the
same build folder, where make redid only the stages whose inputs' content
had changed (none had). Parts 1 and 2 ran at bd08aa0 and 7331b90, whose
later commits changed no stage input. The commits up to 3179de3 after
8752b99 change records, documents, and the comparison script and its
selftest only; later ones bring release 1.1's flow.

Closed:

- `signoff run signoff/calpe_fdc.toml`: **SIGNOFF PASS**, 28 checks
  (lock, frozen, antenna, rebuilt, levels and faults not applicable), and
  `signoff run signoff/calpe_fdc_revb.toml`: **SIGNOFF PASS**, 29 checks
  (frozen among them), both in R1.0. These are the first full runs under
  the present limits, whose outline goal (die at most 54,600 um2) both
  pass at 53,592 um2. The clone has no lock folder beside it, so the
  lock check was not applicable there; `signoff lock` in the working
  checkout passes.
- `signoff run --release` on both revisions' R1.0 databases (R1.0R):
  **SIGNOFF PASS** on both, 28 and 29 checks, with the release bars
  and every figure and item as in R1.0's own runs.
- `make checks` on R1.0's databases: scan shift through 16 chains, SLVT
  share, clock tree, four-state reset, floorplan and the 18 hand-off views
  and pin lists all pass.
- `signoff/pending` is empty.
- R1.0 gives the same database, DEF, netlist, Liberty model, SDC and
  report at every stage as the build that the earlier sign-off runs S8
  and RB8 judged, and SPEF and GDS files that differ only in their write
  dates. The one exception is the global-route database, 16 bytes longer,
  whose detailed route gives A2's routed database byte for byte. Every
  sign-off figure and item is the same, apart from the outline goal and
  the record items, which S8 and RB8 did not have, and the lock, which
  the clone could not read (`runs/release.rst`).

Open: nothing fails. The known weaknesses below stay open.

Hand-off views: `make views` writes revision A's views and `make
views-revb` revision B's, each into its own folder under `build/`
(`views/`, `views_revb/`): the LEF abstract, the GDS, the netlist, the
SPEF, the Liberty timing models at SS and FF (`_slow.lib`, `_fast.lib`,
each written with one corner loaded), and the functional and shift-mode
SDC. `make check-views` loads them all, and `doc/integration.rst` gives
each revision's outline, pins, supply, clock, port margins and scan
hook-up. `make signoff` builds both sets on its way.

Revision A is the routed database of run A2 with the closing ECO E18
(`make close`), which splits the two clock leaves of the error receiver
whose far pins missed the clock slew limit, and reroutes 21 nets. The
clock slew at the typical corner is 51.7 ps at most against 60 ps (70.98
ps in S7 on A2 alone). Setup and hold are met in both modes at SS, TT
and FF. The closing ECO's earlier trials and the causes of their routing
markers are in `runs/closing_eco.rst`.

Revision B is `make eco` on revision A's finished database (run B8). It
moves the 23 error-return pins to the east end of the south edge and
touches no instance, since no port path needs repair at the new budgets.
Sign-off's frozen check finds the clock tree, logic, ports, pins and
outline unchanged. Its route keeps out of the place where the first
attempt, B7, had left three line-end markers (`runs/revision_b.rst`).

![Revision B as finished (R1.0, the same DEF as RB8's), with the err_ pins (orange) at the east end of the south edge](runs/final_revB.png)

RTL freeze: the RTL of commit 379caec is frozen and has not changed since.
It passed sign-off's rtl check in S7, S8, RB8 and R1.0, whose note says
that 53 of 61,686 compare points rest on 20,000 random cycles rather than
a proof. From here on any RTL change needs a reason from a report, the
review or a failing test, recorded with the change.

## Targets

Figures are from the sign-off runs of the release run R1.0 (part 3,
R1.0c) on revision A and revision B, and from our checks in the same
run, unless the row names another run (see `runs/`). R1.0 gives every
one of them as S8 and RB8 did. Revision B's port margins in revision A
and the flow-extraction slacks of its budgets are from PS1 and B8, which
read the same databases (`runs/handoff.rst`). Any figure through a macro
rests on its typical-only timing view and is an estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, slack >= 0 | +11.1 ps (R1.0) | met |
| Hold at FF | slack >= 0 | +2.1 ps (R1.0) | met |
| Hold at SS and TT | slack >= 0 | +13.0 ps, +8.7 ps (R1.0) | met |
| Scan shift at 100 MHz | slack >= 0 | setup +5.70 ns, hold +2.1 ps (R1.0) | met |
| Throughput | >= 795 MS/s | 795.33 MS/s (bench workload, R1.0) | met |
| Latency, sample in to out | <= 560 cycles | 364 cycles (bench workload, R1.0) | met |
| Port registers against the mean arrival | 47.15 ps (5% of the period) | 25.6 ps at SS (R1.0) | met |
| Clock pin slew at TT | 60 ps | 51.7 ps at register clock pins (R1.0); own check 56.0 ps at any tree pin, 57.4 ps at register pins at SS, 64.6 ps at one macro clock buffer output at SS | met |
| Clock insertion and skew at SS | figures only | 294.7 to 352.7 ps, skew 58.0 ps (own check, R1.0) | no limit |
| SLVT share | <= 32% of cells | 0.24% of 118,742 (own check, R1.0) | met |
| Utilisation of the L, outline | 52%; die area <= 54,600 um2 | 51.6% placed (A2, floorplan check), 55.7% finished (specification, Floorplan, from the finished cell area of R1.0); die 264 x 203 um, 53,592 um2 (goal `die_area_um2`, R1.0) | met |
| Static IR drop | <= 3% per rail | 2.08% VDD, 1.50% VSS at 180 mW (R1.0) | met |
| DRC | no rule beyond a stock block's | 0 markers, 258 rules (R1.0); 0 on seven other window draws of revision A and five of revision B (`runs/drc_draws.rst`) | met on the windows drawn |
| LVS | clean | passes (R1.0) | met |
| Routing, M1 to M7 | no violation | 0 markers, nothing above M7 (R1.0) | met |
| Revision B port margins in revision A | 113 ps on `br_`, 95 ps on `out_` | 270.5 ps and 342.3 ps at SS (PS1, flow extraction) | met |
| Revision B budgets | slack >= 0 at 490, 472 and 424 ps | `br_` 157.5 ps, `err_` 205.0 ps (B8, flow extraction), `out_` 248.6 ps (R1.0) at SS | met |
| Revision B ECO size | <= 3% of instances | 0 added, resized or moved. The ECO routed 26 nets again (B8), and 25 of them have new wires (R1.0) | met |
| Revision B frozen tree, macros, outline, pins | unchanged | frozen check passes (R1.0) | met |
| Scan | 16 chains of equal length | 16 chains of 1,214 to 1,215 flops shift through, 19,439 flops in all (own check, R1.0) | met to one flop, since 19,439 does not divide by 16 |
| Cells | about 50,000 planned, 100,000 in the locked limits, at most 150,000 by sign-off's size check | 105,577 synthesised with the 13 macros, 100,161 of them logic cells, 118,253 nets routed (R1.0) | size check passes, over the plan (specification, Size) |

The pending list (`signoff/pending`) is empty: the clock slew item and
our clock tree check's row, which S7 and RB6 left open, were removed
when S8 and our checks on the closed database passed them.

## Checks

- `make ci` (the test command, through `.ci/run`): vector regeneration,
  signoff's lock, design, bench, coverage and mutants, the flow through
  global placement with its constraint and floorplan checks, and
  `signoff run --early` on the placed database.
- `make signoff`: every stage from a clean checkout to GDS, the closing
  ECO, the hand-off views, the revision B ECO, `signoff` on both revisions and our own
  checks. It took about 6.9 hours alone in the release run R1.0, five of them in
  detailed routing (`runs/resources.rst`), and the detailed route needs 52 GB of memory and swap
  together. Before the route starts, `scripts/route_memory.py` adds the
  missing swap as a file under /var/cache when run as root, or stops with
  the need (`runs/resources.rst`). It runs outside CI.
- `make checks`: our own checks of the final database, for the targets
  that `signoff` does not measure: scan shift through all 16 chains, SLVT
  share, clock insertion, skew and slew at every tree pin, the spare
  cells (tied inputs, open outputs, off the chains, tie fanout, keepouts,
  no hold buffer in revision B's error-return channel, every cell within
  25 um of a group), the four-state reset simulation, the floorplan check
  and the load of every hand-off view of both revisions. On release 1.0's
  design, which has no spares, the spare check fails. `make checks-selftest` shows each of them
  failing on a bad input, as `make route-memory-selftest`,
  `make pin-tables-selftest`, `make edge-clearance-selftest`,
  `make final-images-selftest` and `make compare-builds-selftest` do for
  the route's memory check and the integration and release scripts.
- `make mutant-proofs mutant-proofs-selftest` (in CI): Yosys proofs that
  the two mutants which sign-off's mutant check leaves alive change no
  output, and the same proofs failing on mutants that a test can reveal
  (`tests/proofs/README.rst`).
- `make unit-vectors unit-tests`: unit testbenches against the model's
  arithmetic.

## Flow

`make synth floorplan place cts groute route close finish views` builds the
stages one after another (the clock tree stage builds the tree, reorders
the scan chains by clock leaf, repairs timing and adds the spare cells), each into its own folder under `build/` and each
rerun only when its inputs' content changes. `make eco` builds revision B
from revision A's finished database and `make views-revb` its views.
`make pin-tables` writes the generated pin tables in `doc/`,
`make port-slacks` the port slacks of each revision at its own budgets,
`make edge-clearance` each layer's clearance to the notch edges, and
`make final-images` the layout pictures of both revisions in `runs/`.
`make compare-builds REFERENCE=folder` compares every result file, and
every sign-off check, item and figure, of the build folder with another
one.

`make close` is the closing ECO on the detailed route's database, and the
finishing stage takes its result. It splits each clock leaf with a
register clock pin over 60 ps at SS, and a copy of the leaf buffer drives
the half of the flops away from it.

Both ECOs route in a scratch database. The edits end with the patched
database, its DEF and the list of nets without wires;
`scripts/eco_scratch_route.py` reads the DEF, holds every other net as
special wiring, releases the nets whose wires cross a new cell on M1, V1
or M2, and routes the listed nets; `scripts/eco_splice_wires.py` copies
their wires back. The router's in-place incremental route could not
route a few nets on this database (runs E6 and B2): it reads the held
wiring on the global route's gcells of 0.57 um and finds markers at its
tile edges that are not there. The scratch router in turn does not flag
corner spacing and line-end rules against held wiring. The closing ECO
therefore puts routing keepouts over the held shapes at the places where
an earlier trial left a marker (`flow/close_keepouts.txt`, written by
`make close-markers` with `scripts/new_markers.py` from the router's own
rule check on 2.43 um gcells, which found exactly sign-off's markers on
trial E11). Revision B routes three held nets again with its own, named
from trial B3's markers, and keeps out of the place of trial B7's
markers (`eco/revb_keepouts.txt`). These lists belong to the databases they were
made on: a change to the route before them needs a new trial and a new
sign-off run to confirm them. Sign-off's routing check is what judges an
ECO route.

## Known weaknesses

Release 1.1, open until its runs are made:

- Release 1.1 has no detailed route yet. Its global route (T3) is judged,
  and T2's detailed route was stopped after its first two passes because it
  could not end in the working time. How much of the 12 ps hold margin the
  route takes back, class by class, is therefore not known, and the 16 ps
  for scan links between leaves rests on release 1.0's loss of about 10 ps.
- The hold counts by class on release 1.0's routed database, with the
  flow's and sign-off's extraction, were not made; the counts are from the
  tree and global-route stages (`runs/release_1_1.rst`).
- The closing ECO's hold step has run only on a global-route database with
  placement parasitics, and its keepout and reroute lists, like revision
  B's, still belong to release 1.0's route.
- T2 and T3 ran the global route at 6 and 4 threads beside other runs, not
  at the flow's pinned 8; T4 ran at 8, from a copy of the flow with its
  layer adjustments, which the flow has taken since.
- `doc/spares.rst` is not written yet: the table is generated from the
  final database.
- The spare flop's clock pin is tied low, and no sign-off run has yet
  judged a database with spares.

Release 1.0:

- The scan chains differ by one flop (15 of 1,215 and one of 1,214),
  because 19,439 scan flops do not divide by 16.
- The design has about 118,000 placed cells against the plan's 50,000
  (specification, Size).
- Hold at FF has 2.1 ps of slack, on a scan path between the input
  buffers.
- At the slow corner our clock tree check reads 64.6 ps at the output of
  one macro clock buffer (57.4 ps at the register clock pins). Sign-off
  judges the clock slew at the typical corner, where the highest tree pin
  is 56.0 ps.
- The Liberty models' clock insertion is 4 to 28 ps below our check's
  figures on the flat database, and only part of the difference (the
  `clk` driver, which the models leave to the top) is explained
  (`doc/integration.rst`, Clock).
- Sign-off's drc check runs the deck on 114 of the die's 567 windows,
  drawn by a seed. Seven more draws on revision A and five on revision B
  found no marker, but the draws overlap and part of the die has not
  been checked by the deck. In the windows drawn, 58,728 markers (58,742 in revision B, R1.0) lie in 19 rules
  that stock blocks break too, which sign-off does not judge.
- The kit has no LVS deck. Sign-off's lvs traces the GDS's metal and vias
  to the cells' pins and extracts no device, and the macros are black
  boxes taken as their LEF pins in the GDS, DRC and LVS.
- Equivalence and the rtl check compare the design with `scan_en` at 0
  only. 53 of the rtl check's 61,686 compare points rest on 20,000 random
  cycles rather than a proof.
- Sign-off's mutant check leaves two mutants alive, which our proofs
  show to be equivalent (`tests/proofs/README.rst`). For the second one
  the step from the proved solver lane register to the block's outputs
  rests on reading the RTL.
- `make signoff` has run to its end from a clean checkout only in three
  parts (R1.0): the machine was not free for its 6.9 hours in one
  stretch. The detailed route ran twice from the same global-route
  database, which is 16 bytes longer than A2's while the route from it
  gives A2's database byte for byte. Those bytes are not traced; in the
  rebuild X1 such a difference was the order of pin access records, which
  follows the threads' schedule (`runs/rebuild.rst`, `runs/release.rst`).
- The scratch router does not check corner spacing and line-end rules
  against held wiring, and the keepout and reroute lists that answer it
  hold only for the databases they were made on. After any change to the
  detailed route, `make close-markers` and a sign-off run must confirm
  them again.
- The route's memory check does not reserve the memory, so a job started
  after it can still push the route into swap. Its path that adds swap
  has been run by hand with a small test file, not inside a route on a
  machine short of memory, and the route's speed in swap is not known.
- The view load check compares the GDS with the abstract by its extent
  and pin labels only, links the netlist at SS only, and finds SDC files
  that do not load, not wrong values in them (`runs/handoff.rst`).
- No top-level check has been run with the carrier-recovery block placed
  against the notch edges.

## Documents

- `doc/specification.rst`: the plan of record (formats, schedule, units, memories, floorplan, clocks)
- `doc/interface.rst`: port-level behaviour for integration
- `doc/units.rst`: signals between units
- `doc/verification.rst`: model, vectors and tests
- `doc/design_review.rst`: review findings and their cover
- `doc/integration.rst`: integration notes for both revisions, with the
  generated pin tables `doc/pins_rev_a.rst` and `doc/pins_rev_b.rst`
- `runs/`: the run table and a record of each run that decided something.
  `runs/release.rst` is the record of the release run R1.0, and
  `runs/resources.rst` gives each stage's wall time and peak memory
- `tests/proofs/README.rst`: the proofs for the mutants that sign-off
  leaves alive

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) and the installed `signoff` command, which is
the project's sign-off.

## Test command

    .ci/run        # runs: make ci
