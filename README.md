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
1.1 (spare cells and a 6 ps hold margin) has been built from a clean
clone in its run of record R1.1 and meets every target, but it is not
signed off: sign-off's rtl check fails on 51 register bits after the
scan reorder, which we take as a fault of the command (below, and
`signoff/pending`). The figures, pictures and targets further down are
release 1.0's unless a line names release 1.1.

The RTL at the head of this repository is newer than both releases: it
mends four faults of the error receiver, the spectrum store and the
statistics unit (Release 1.2 below). Release 1.2 is laid out and closed
but not signed off. Both revisions passed sign-off (SIGNOFF PASS) on the
closing ECO E33 and revision B B15 at commit 0065022 (R1.2p), but two of
our own checks failed on that layout, so the closing ECO was changed; on
its result at f1cf2a5 (E39, R1.2q) our checks pass and sign-off's routing
check fails on ten router-rule markers that the closing ECO leaves over
the input buffer. Which figures below belong to which run is said where
they stand.

## Release 1.2 (RTL mended, closing ECO open)

Release 1.2 changes the RTL of three units, with the specification,
`doc/interface.rst`, the reference model and the bench:

- Error receiver: block b is awaited for its marker only in port cycles
  O(b) + 72 to O(b) + 199, the window that a latency in range gives, so
  the windows of successive blocks never overlap. A lost marker at L = 72
  or an error tagged as a marker at L >= 128 now costs only the blocks it
  touches, where before every later block was matched one block off
  (tests `lost_marker`, `stray_marker`).
- Spectrum store: a block marked invalid by the input buffer is written
  with block number (b + 8) mod 16 instead of not at all, so an old word
  can no longer match a read 16 blocks later (test `invalid_blocks`).
- Statistics: D = clamp(Y + E + rnd(85 E, 8)), which scales E by 4/3
  because the error transform sees only 96 of the 128 samples, so p is the
  branch-to-decision correlation and the first MMSE weights have the
  right gain (test `first_mmse_gain`: 0.952 at +0.004 rad, where the
  release 1.0 arithmetic gives 0.549 at -0.071 rad).

Sign-off's function checks pass on this RTL (lock, design, bench with
its twelve runs, coverage, mutants with the two known survivors that
`make mutant-proofs` proves equivalent), and so do the unit benches, the
model's self-tests and the four-state run. Three bench runs now play
several tests each, from their own resets, since sign-off takes twelve
runs at most (`doc/verification.rst`). A review of the new rules, with
only the requirements and the documents, gave rows 24 to 27 of
`doc/design_review.rst`.

The flow reached the global route on this RTL in run Q1
(`runs/release_1_2.rst`): setup +1.4 ps at SS and hold +12.0 ps at FF with
global-route parasitics, no overflow, 115,080 cells, against +5.1 ps and
+12.0 ps in release 1.1's T4. The new D sum has +5.6 ps there. Sign-off's
rtl check passes on Q1's databases after the scan reorder, where it
failed on release 1.1's (`signoff/pending`).

The detailed route now stops after pass 7, before the router's
stubborn-tiles pass, and the closing ECO routes the nets of the markers
that are left again in its scratch route (`ROUTE_END_ITER` in
`flow/settings.mk`). In run Q2 (`make groute route` at f1dcc20, alone on
the machine) the global route repeated Q1's figures, and the route left 6
markers on 4 signal nets and VSS after 2 h 50 min, where Q1 and release
1.1's R1.1a had run for over four hours (`runs/release_1_2.rst`). On
R1.0's stage times this brings `make signoff` to about 5 hours.

The closing ECO's and revision B's keepout and reroute lists started
empty for release 1.2. Release 1.1's lists are kept in `eco/release_1_1`
and run at commit d724636, where the flow reads them from `flow/` and
`eco/`. The trials on Q2 (E24 to E42, B13 to B17) are in
`runs/release_1_2.rst`; every database named here was built stage by
stage in the development build folder, not from a clean checkout.

Closing ECO E33 (commit 53eacb5's lists, hold repair in up to three
rounds, clock wires on M1 and M2 kept clear of new cells) routed clean in
its scratch route and left no new router-rule marker. Revision B on it
(B15) touched no instance and routed the 23 error-return nets again. Both
signed off in R1.2p (`signoff run` at 0065022):

| Figure (R1.2p, sign-off) | Required | Revision A (E33) | Revision B (B15) |
|---|---|---|---|
| Setup at SS, func / shift | >= 0 | +12.16 ps / +5.71 ns | +12.16 ps / +5.69 ns |
| Hold at FF, both modes | >= 6 ps (goal `hold_slack_ns`) | +6.85 ps | +6.85 ps |
| Clock slew at TT, register clock pins | <= 60 ps | 33.1 ps | 33.1 ps |
| Static IR drop VDD, VSS | <= 3% | 2.08%, 1.45% at 179.7 mW | passes, at 179.7 mW (figures not kept) |
| Routing, DRC deck, LVS | clean | 0 violations, 0 judged markers, passes | the same |
| rtl check | passes | passes (20,080 of 20,134 register next states proved, 64 random runs) | passes |
| Revision B ECO size, frozen check | <= 3%, unchanged | n/a | 0%, 0 changes |
| Throughput, latency (bench) | >= 795 MS/s, <= 560 cycles | 795.33 MS/s, 364 | 795.33 MS/s, 364 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

On the same databases our clock tree check read 73.7 ps at TT at the
inputs of twelve clock buffers on one net inside the tree (77.0 ps at SS;
the net's driver stood 30 um from all of them) and 62.6 ps on another,
against the specification's 60 ps at every tree pin, and our spare check
found one tie cell 0.05 um inside a macro's pin strip. Sign-off's slew
item reads register clock pins only. So `make signoff` would have failed
there, and E33 is not the release.

The closing ECO now splits every clock net driven by a cell whose sinks
include a pin over 60 ps at SS, and moves the kept buffer to the middle
of its half; a spare on a macro's halo or pin strip moves out in the
legalisation. That changed the new cells over the input buffer, and the
keepout trials started again there (E34 to E42). In R1.2q (E39 and
revision B B17 at f1cf2a5, `make finish views eco views-revb`, the two
sign-off runs and `make checks`) all eight of our checks pass (clock
slew 48.9 ps at TT at any tree pin, spare check 0 failed), setup is
+12.16 ps at SS and hold +6.55 ps at FF, and sign-off's routing check
fails on revision A with the ten corner spacing markers (2 on M2, 8 on
M3) that the router's rule check had found new in E39; the DRC deck
fails on the same ten places (M2.S.6, M3.S.6), and both runs end SIGNOFF
FAIL. E41 left two new markers. E42, with both kept out (the lists in
`flow/` at the head), routed clean with setup +12.16 ps and hold +6.55 ps
on the flow's extraction and left no new marker; its finishing stage,
revision B and sign-off have not run.

Open in release 1.2: on E42, revision B's marker check, the views, both
sign-off runs and our checks; then a `make signoff` from a clean checkout
as the run of record.

## Release 1.1

![Revision A of release 1.1 as finished (R1.1), spare-cell groups as blue squares, signal pins as in release 1.0](runs/release_1_1_revA.png)

Release 1.1 changes revision A's flow ahead of the detailed route, and
keeps the RTL and the synthesized netlist of release 1.0:

- 50 groups of spare gates for metal-only fixes (13 spares and 7 tie
  cells each, 1,000 cells, 0.86% of 116,819), placed after the clock
  tree on a grid over the L, every cell within 22.7 um of a group
  (specification, Spare cells; `make check-spares`; `doc/spares.rst`;
  `doc/integration.rst`, Spare cells).
- The scan chains are reordered by clock leaf once the tree is built, which
  halves the tree stage's hold buffers (3,785 to 1,994).
- Hold is repaired at global route in two rounds, with 16 ps for scan
  links between clock leaves, and hold buffers stay out of revision B's
  error-return channel. The closing ECO buffers every endpoint under 7 ps
  at FF on the routed wires, and the other loads of a buffered net under
  11 ps. The goal `hold_slack_ns` >= 6 ps stands in both sign-off
  configurations.

The run of record R1.1 is `make signoff` in a fresh clone whose `build/`
pointed at a new, empty folder, in three parts like R1.0's: part 1 (R1.1a)
`make route` at 8e27916, part 2 the closing ECO, revision B and the views
at 4c2cf5f, part 3 the sign-off runs and our checks at d724636. The later
commits changed no stage input, and make redid nothing in parts 2 and 3
that an earlier part had built. The closing ECO and revision B of R1.1
give byte for byte the databases of trials E23 and B12 in a scratch
build folder (`runs/release_1_1.rst`).

| Figure (R1.1) | Required | Revision A | Revision B |
|---|---|---|---|
| Setup at SS | >= 0 | +17.5 ps func, +5.70 ns shift | +17.5 ps func, +5.68 ns shift |
| Hold at FF, both modes | >= 6 ps (goal `hold_slack_ns`) | +7.4 ps (SS +24.2, TT +14.5) | +7.4 ps (SS +24.4, TT +14.5) |
| Clock slew at TT | <= 60 ps | 47.9 ps at register clock pins; own check 52.8 ps at any tree pin | 48.0 ps |
| Static IR drop VDD, VSS | <= 3% | 2.08%, 1.50% at 179.7 mW | 2.08%, 1.50% |
| DRC, LVS, routing | clean | 0 markers (258 rules, 114 of 567 windows; 60,015 in 19 rules that stock blocks break, not judged), LVS passes, 0 routing violations; 0 antenna violations in the router's check | the same (60,033 not judged) |
| SLVT share | <= 32% | 0.22% of 116,819 cells (own check) | same cells |
| Spare check, scan shift through 16 chains | pass | pass, pass (own checks) | pass, pass |
| Revision B ECO size, frozen tree | <= 3%, unchanged | n/a | 0 instances touched, 23 nets routed again; frozen check passes |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, rtl open (`tool:`) | SIGNOFF OPEN, 29 passed, rtl open (`tool:`) |

Open in release 1.1:

- Sign-off's rtl check reports 51 bits of `u_stats.low_4` (lanes 1 to 3)
  as different from the RTL on every database after the scan reorder,
  while it passes on the tree database just before that step, the
  reorder moves only scan inputs, and the same runs' equiv check proves
  the final netlist equal to the synthesized one. It stands in
  `signoff/pending` as a `tool:` item. Our own `make lane-proof` proves
  lanes 1 to 3 and 5 to 7 of `low_4` and `high_4` equal to lanes 0 and
  4, which the rtl check does prove; it relies on that check for lanes 0
  and 4 and on the RTL loading the merged clamp registers of a group
  alike, which it does not prove itself.
- `signoff run --release` was not run on release 1.1, which is not
  signed off. `runs/signoff.csv` holds release 1.1's figures, from
  `signoff run --record` on each revision of R1.1 (R1.1R, SIGNOFF OPEN
  with the same items and figures as R1.1c).
- The hold counts by class on release 1.0's routed database were not
  made (that database was not rebuilt); release 1.1's are in
  `runs/release_1_1.rst`.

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

RTL freeze: the RTL of releases 1.0 and 1.1 is that of commit 379caec.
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
  detailed routing (`runs/resources.rst`); the route now stops after pass 7
  and took 2 h 50 min in Q2, and the detailed route needs 52 GB of memory and swap
  together. Before the route starts, `scripts/route_memory.py` adds the
  missing swap as a file under /var/cache when run as root, or stops with
  the need (`runs/resources.rst`). It runs outside CI.
- `make checks`: our own checks of the final database, for the targets
  that `signoff` does not measure: scan shift through all 16 chains, SLVT
  share, clock insertion, skew and slew at every tree pin, the spare
  cells (tied inputs, open outputs, off the chains, tie fanout, keepouts,
  no hold buffer in revision B's error-return channel, every cell within
  25 um of a group), the four-state reset simulation, the floorplan check,
  the load of every hand-off view of both revisions, and the lane proof of
  the statistics unit's clamp registers that stands in for sign-off's rtl
  check on those bits (`make lane-proof`). On release 1.0's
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
finishing stage takes its result. It splits each clock net driven by a
cell with a sink pin (register, macro or clock cell input) over 60 ps at
SS: a copy of the net's buffer drives the half of the sinks away from it,
and the buffer moves to the middle of the half it keeps. It then repairs
hold on the routed wires in rounds, and moves any spare cell that stands
on a macro's halo or pin strip out of it in the legalisation.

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
trial E11). In release 1.1 the closing ECO also routes again three held
nets next to rerouted ones (`flow/close_reroute.txt`, from trial E20) and
keeps out of 38 places from trials E19 to E22, and revision B keeps out
of 15 places from trials B9 to B11, one of them as a whole place
(`eco/revb_keepouts.txt`); its reroute list (`eco/revb_reroute.txt`) is
empty. These lists belong to the databases they were made on: a change
to the route before them needs a new trial and a new sign-off run to
confirm them. Sign-off's routing check is what judges an ECO route.
Release 1.1's lists are in `eco/release_1_1` (run at d724636), and release
1.2's start empty. From release 1.2 on, the detailed route stops after
pass 7, and the closing ECO also routes again the signal nets of the
router's remaining markers (`route/route_drc.rpt`).

## Known weaknesses

Release 1.2:

- It is not signed off: sign-off judges the closing ECO's new
  router-rule markers (R1.2q failed on ten, in its routing and drc
  checks), and E42, the first trial at the head without new markers, has
  not been signed off. The layout that did sign off (E33, R1.2p) fails
  our clock slew and spare checks.
- The scratch router does not check corner spacing against held wiring,
  so each closing ECO trial needs the rule check and a next trial; over
  the input buffer, keepouts on M2 stall the scratch route (E28, E35), so
  M2 places route their nets again instead.
- Hold at FF is +6.55 ps on E39 (+6.85 ps on E33), against the 6 ps goal.
- Its figures come from stages built one at a time in the development
  build folder; no clean-checkout `make signoff` has run on it.
- The bench does not compare the 96 samples of a block with an input
  fault, whose values the interface leaves free.
- The 4/3 factor on E is exact in expectation for white signals only; in
  a bin near a null of a branch's channel the first MMSE weights can be
  off (review row 26). No test has a frequency-selective channel with a
  null.
- No test has an error-return latency of 328 or more.
- The new D sum is one of the longer paths of the statistics unit (+5.6 ps
  at the global route of Q1).

Release 1.1:

- Sign-off's rtl check fails after the scan reorder (see Release 1.1),
  so release 1.1 is not signed off.
- The closing ECO's keepout places were found by trials on this route
  (E19 to E23). The scratch router does not flag corner spacing and
  line-end rules against held wiring, so a new route needs new trials.
- T2 and T3 ran the global route at 6 and 4 threads beside other runs, not
  at the flow's pinned 8; T4 and R1.1a ran at 8.
- The spare flop's clock pin is tied low; a fix that uses it must also
  connect its clock to a leaf, whose headroom `doc/spares.rst` gives.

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
- `doc/spares.rst`: the spare-cell groups with their nearest clock leaf,
  generated by `make spare-table` from the finished database
- `runs/`: the run table and a record of each run that decided something.
  `runs/release.rst` is the record of the release run R1.0,
  `runs/release_1_1.rst` that of release 1.1's runs and its run of record
  R1.1, and `runs/resources.rst` gives each stage's wall time and peak memory
- `tests/proofs/README.rst`: the proofs for the mutants that sign-off
  leaves alive

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) and the installed `signoff` command, which is
the project's sign-off.

## Test command

    .ci/run        # runs: make ci
