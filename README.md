# Calpe-FDC

Calpe-FDC is the two-branch frequency-domain MMSE diversity combiner of an
E-band backhaul modem, implemented in ASAP7 at 1.06 GHz. Each branch is cut
into 128-point overlap-save blocks and transformed, every bin is weighted by
a regularised 2x2 MMSE solution, and an inverse FFT returns 96 combined
samples a block. Decision-directed errors from the demapper drive the
per-bin statistics from which the weights are solved. The design is one
flat block of 116,509 placed cells (taps and fill aside) and 13
fakeregfile macros in an L-shaped outline of 264 x 203 um.

![Revision A of release 1.2 as finished (R1.2), spare-cell groups as blue squares, signal pins marked by group: br_ red, err_ orange, out_ green, scan_ violet](runs/release_1_2_revA.png)

Status: **release 1.2 is signed off.** Its run of record R1.2 is `make
signoff` in a fresh clone with an empty build folder, at commit 42c0ac7:
`signoff run` gives SIGNOFF PASS on revision A (`calpe_fdc`, 28 checks)
and on revision B (`calpe_fdc_revb`, 29 checks), and our own checks
pass (`runs/release_1_2.rst`). `signoff/pending` is empty. Every figure
below is R1.2's unless its row names another run.

## Targets

Figures are from R1.2's sign-off runs on each revision and from our
checks in the same run, except the port margins, which `make
port-slacks` read from R1.2's databases with the flow's extraction. Any
figure through a macro rests on its typical-only timing view and is an
estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, slack >= 0 | +12.16 ps in both revisions | met |
| Hold at FF | slack >= 0, goal 6 ps (`hold_slack_ns`) | +6.55 ps in both modes and revisions (SS +15.3 ps, TT +12.6 ps) | met |
| Scan shift at 100 MHz | slack >= 0 | setup +5.71 ns (revision B +5.69 ns), hold +6.55 ps | met |
| Throughput | >= 795 MS/s | 795.33 MS/s (bench workload) | met |
| Latency, sample in to out | <= 560 cycles | 364 cycles (bench workload) | met |
| Port registers against the mean arrival | 47.15 ps (5% of the period) | 20.7 ps at SS | met |
| Clock slew at TT | 60 ps | 33.1 ps at register clock pins (sign-off); own check 48.9 ps at any tree pin, 64.5 ps at SS at one macro clock buffer output | met at TT |
| Clock insertion and skew at SS | figures only | 295.8 to 350.9 ps, skew 55.1 ps (own check) | no limit |
| SLVT share | <= 32% of cells | 0.34% of 116,509 (own check) | met |
| Utilisation of the L, outline | 52%; die area <= 54,600 um2 | die 264 x 203 um, 53,592 um2 (goal `die_area_um2`) | met |
| Static IR drop | <= 3% per rail | 2.08% VDD, 1.45% VSS at 179.6 mW, in both revisions | met |
| DRC | no rule beyond a stock block's | 0 markers, 258 rules on 114 of 567 windows; 58,983 markers in 18 rules that stock blocks break too, not judged | met on the windows drawn |
| LVS | clean | passes | met |
| Routing, M1 to M7 | no violation | 0 violations, nothing above M7 | met |
| Revision B port margins in revision A | 113 ps on `br_`, 95 ps on `out_` | 279.1 ps and 301.6 ps at SS (flow extraction) | met |
| Revision B budgets | slack >= 0 at 490, 472 and 424 ps | `br_` 165.6 ps, `out_` 206.9 ps, `err_` 208.0 ps at SS (flow extraction) | met |
| Revision B ECO size | <= 3% of instances | 0 of 115,169 added, resized or moved; 23 nets routed again | met |
| Revision B frozen tree, macros, outline, pins | unchanged | frozen check passes | met |
| Scan | 16 chains of equal length | 16 chains of 1,215 to 1,216 flops shift through, 19,443 flops (own check) | met to one flop |
| Spare cells | every cell within 25 um of a group | 50 groups, 1,000 cells, farthest cell 22.5 um (own check) | met |
| Cells | about 50,000 planned, 100,000 in the locked limits, at most 150,000 by sign-off's size check | 105,639 synthesised with the 13 macros, 100,187 of them logic cells; 116,509 placed | size check passes, over the plan (specification, Size) |

## Releases

Release 1.2 (RTL of commit 517c188, laid out from commit f1dcc20 on)
mends four faults that release 1.0 shows at its ports: a lost block
marker at an error-return latency of 72, an error sent with the marker
tag at a latency of 128 to 199, a block marked invalid by the input
buffer, and the scale of the decision spectrum in the correlation p
(`doc/interface.rst`, Faults; tests `lost_marker`, `stray_marker`,
`invalid_blocks` and `first_mmse_gain`). Its layout keeps release 1.1's
flow, with two changes: the detailed route stops after pass 7, and the
closing ECO routes again the nets of the markers that are left, splits
every cell-driven clock net with a pin over 60 ps at SS, and moves spares
off macro strips. Its runs and the closing ECO's trials (E24 to E42) are
in `runs/release_1_2.rst`.

Release 1.1 (commit d724636) added 50 spare-cell groups and a 6 ps hold
margin to release 1.0's netlist. It was built from a clean clone (R1.1)
but not signed off, since sign-off's rtl check failed on 51 register bits
after the scan reorder, which release 1.2's databases pass
(`runs/release_1_1.rst`). Release 1.0 (commit 8752b99) was signed off on
both revisions in R1.0 (`runs/release.rst`) and has the four faults.

The closing ECO's and revision B's keepout and reroute lists belong to
the route they were found on. Release 1.1's lists stay in
`eco/release_1_1` and run at commit d724636, where the flow reads them
from `flow/` and `eco/`; release 1.0's run at 8752b99.

## Revision B

Revision B is `make eco` on revision A's finished database. It moves the
23 error-return pins to the east end of the south edge and touches no
instance, since no port path needs repair at the new budgets; its route
keeps out of four places that trial B13 marked (`eco/revb_keepouts.txt`)
and routes the 23 nets again. Sign-off's frozen check finds the clock
tree, logic, ports, pins and outline unchanged.

![Revision B of release 1.2 as finished (R1.2), with the err_ pins (orange) at the east end of the south edge](runs/release_1_2_revB.png)

## Hand-off views

`make views` writes revision A's views and `make views-revb` revision
B's, each into its own folder under `build/` (`views/`, `views_revb/`):
the LEF abstract, the GDS, the netlist, the SPEF, the Liberty timing
models at SS and FF (`_slow.lib`, `_fast.lib`, each written with one
corner loaded), and the functional and shift-mode SDC. `make check-views`
loads them all, and `doc/integration.rst` gives each revision's outline,
pins, supply, clock, port margins and scan hook-up.

## Checks

- `make ci` (the test command, through `.ci/run`): vector regeneration,
  signoff's lock, design, bench, coverage and mutants, the flow through
  global placement with its constraint and floorplan checks, and
  `signoff run --early` on the placed database.
- `make signoff`: every stage from a clean checkout to GDS, the closing
  ECO, the hand-off views, the revision B ECO, `signoff` on both
  revisions and our own checks. It took 5 h 16 min in R1.2, 3 h 16 min of them
  in the detailed route, which needs 52 GB of memory and swap together.
  Before the route starts, `scripts/route_memory.py` adds the missing
  swap as a file under /var/cache when run as root, or stops with the
  need (`runs/resources.rst`). It runs outside CI.
- `make checks`: our own checks of the final database, for the targets
  that `signoff` does not measure: scan shift through all 16 chains, SLVT
  share, clock insertion, skew and slew at every tree pin at each corner,
  the spare cells (tied inputs, open outputs, off the chains, tie fanout,
  keepouts, no hold buffer in revision B's error-return channel, every
  cell within 25 um of a group), the four-state reset simulation, the
  floorplan check, the load of every hand-off view of both revisions, and
  the lane proof of the statistics unit's clamp registers
  (`make lane-proof`), which stood in for sign-off's rtl check in release
  1.1. `make checks-selftest` shows each of them failing on a bad input,
  as `make route-memory-selftest`, `make pin-tables-selftest`, `make
  edge-clearance-selftest`, `make final-images-selftest` and `make
  compare-builds-selftest` do for the route's memory check and the
  integration and release scripts.
- `make mutant-proofs mutant-proofs-selftest` (in CI): Yosys proofs that
  the two mutants which sign-off's mutant check leaves alive change no
  output, and the same proofs failing on mutants that a test can reveal
  (`tests/proofs/README.rst`).
- `make unit-vectors unit-tests`: unit testbenches against the model's
  arithmetic.

## Flow

`make synth floorplan place cts groute route close finish views` builds
the stages one after another (the clock tree stage builds the tree,
reorders the scan chains by clock leaf, repairs timing and adds the spare
cells), each into its own folder under `build/` and each rerun only when
its inputs' content changes. `make eco` builds revision B from revision
A's finished database and `make views-revb` its views. `make pin-tables`
writes the generated pin tables in `doc/`, `make spare-table` the spare
table, `make port-slacks` the port slacks of each revision at its own
budgets, `make edge-clearance` each layer's clearance to the notch edges,
and `make final-images` the layout pictures of both revisions in `runs/`.
`make compare-builds REFERENCE=folder` compares every result file, and
every sign-off check, item and figure, of the build folder with another
one.

The detailed route stops after pass 7, before the router's
stubborn-tiles pass (`ROUTE_END_ITER` in `flow/settings.mk`). `make
close` is the closing ECO on its database, and the finishing stage takes
its result. It splits each clock net driven by a cell with a sink pin
(register, macro or clock cell input) over 60 ps at SS: a copy of the
net's buffer drives the half of the sinks away from it, and the buffer
moves to the middle of the half it keeps. It then repairs hold on the
routed wires in up to three rounds, and moves any spare cell that stands
on a macro's halo or pin strip out of it in the legalisation.

Both ECOs route in a scratch database. The edits end with the patched
database, its DEF and the list of nets without wires;
`scripts/eco_scratch_route.py` reads the DEF, holds every other net as
special wiring, releases the nets whose wires cross a new cell on M1, V1
or M2, and routes the listed nets with the signal nets of the detailed
route's remaining markers; `scripts/eco_splice_wires.py` copies their
wires back. The router's in-place incremental route could not route a
few nets on this design (runs E6 and B2), and the scratch router does not
flag corner spacing and line-end rules against held wiring. Each ECO
therefore keeps out of the held shapes at the places where an earlier
trial left a marker on M3 and above, and routes again the signal nets of
places on M2, where keepouts stall the scratch route
(`flow/close_keepouts.txt`, `flow/close_reroute.txt`,
`eco/revb_keepouts.txt`, `eco/revb_reroute.txt`). `make close-markers`
and `make eco-markers` run the router's own rule check around the ECO's
wires before and after it and list the new places. These lists belong to
the route they were found on: a change to the route before them needs new
trials and a new sign-off run to confirm them. Sign-off's routing check
is what judges an ECO route.

## Known weaknesses

- Our clock tree check reads the slews in the functional mode only, at
  SS, TT and FF, and judges them at TT, where the specification's 60 ps
  stands. At SS the output of the clock buffer of `u_store/u_ram3` reads
  64.5 ps (register and macro clock pins 49.8 ps). One reading in the
  shift mode, outside `make checks`, gave the same worst slews, but the
  timer passes no edge through the clock gates with `scan_en` at 1, so
  4,064 register clock pins had no arrival there (`runs/release_1_2.rst`).
- Hold at FF is +6.55 ps at sign-off against the 6 ps goal, which leaves
  little for a top that times the block flat with its own extraction.
- The scratch router does not check corner spacing and line-end rules
  against held wiring, so the closing ECO's and revision B's keepout and
  reroute lists hold only for the route they were found on (Q2, and R1.2,
  which repeats it). After any change ahead of the closing ECO, `make
  close-markers`, `make eco-markers` and a sign-off run must confirm them
  again.
- R1.2 ran its stages by their own make targets in the clone before `make
  signoff`, which then found them built. We added 16 GB of swap by hand
  before its route, and the route's memory check does not reserve
  memory.
- `signoff run --release` and `--record` have not run on release 1.2, so
  `runs/signoff.csv` still holds release 1.1's figures, within whose 2%
  band R1.2's record check passed.
- The bench does not compare the 96 samples of a block with an input
  fault, whose values the interface leaves free. The 4/3 factor on E is
  exact in expectation for white signals only, and no test has a
  frequency-selective channel with a null (review row 26), or an
  error-return latency of 328 or more.
- The scan chains differ by one flop (1,215 and 1,216), because 19,443
  scan flops do not divide by 16.
- The design has about 116,500 placed cells against the plan's 50,000
  (specification, Size).
- The Liberty models' clock insertion is 5 to 28 ps below our check's
  figures on the flat database, and only part of the difference (the
  `clk` driver, which the models leave to the top) is explained
  (`doc/integration.rst`, Clock).
- Sign-off's drc check runs the deck on 114 of the die's 567 windows,
  drawn by a seed, so part of the die has not been checked by the deck.
  In the windows drawn, 58,983 markers lie in 18 rules that stock blocks
  break too, which sign-off does not judge.
- The kit has no LVS deck. Sign-off's lvs traces the GDS's metal and vias
  to the cells' pins and extracts no device, and the macros are black
  boxes taken as their LEF pins in the GDS, DRC and LVS.
- Equivalence and the rtl check compare the design with `scan_en` at 0
  only. 54 of the rtl check's 20,134 register next states
  rest on 64 random runs of 20,000 cycles rather than a proof.
- Sign-off's mutant check leaves two mutants alive, which our proofs
  show to be equivalent (`tests/proofs/README.rst`). For the second one
  the step from the proved solver lane register to the block's outputs
  rests on reading the RTL.
- The spare flop's clock pin is tied low; a fix that uses it must also
  connect its clock to a leaf, whose headroom `doc/spares.rst` gives.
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
  `runs/release_1_2.rst` is the record of release 1.2's runs and its run
  of record R1.2, `runs/release_1_1.rst` and `runs/release.rst` those of
  releases 1.1 and 1.0, and `runs/resources.rst` gives each stage's wall
  time and peak memory
- `tests/proofs/README.rst`: the proofs for the mutants that sign-off
  leaves alive

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) and the installed `signoff` command, which is
the project's sign-off.

## Test command

    .ci/run        # runs: make ci
