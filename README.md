# Calpe-FDC

Calpe-FDC is the two-branch frequency-domain MMSE diversity combiner of an
E-band backhaul modem, implemented in ASAP7 at 1.06 GHz. Each branch is cut
into 128-point overlap-save blocks and transformed, every bin is weighted by
a regularised 2x2 MMSE solution, and an inverse FFT returns 96 combined
samples a block. Decision-directed errors from the demapper drive the
per-bin statistics from which the weights are solved. The design is one
flat block of 117,737 placed cells and 13 fakeregfile macros.

![Routed revision A, run A2](runs/routed_revA2.png)

Status: **not signed off.** Revision A is the routed database of run A2.
Sign-off run S7 on it passes every check but one: the clock slew at the
typical corner reaches 70.98 ps at 13 of 19,441 clock pins, against
60 ps, on two leaves of the error receiver's gated entry clocks, where
the wire and not the driver sets the edge. Three attempts at it missed
(`runs/closing_eco.rst`): a stronger leaf driver gained 4 ps, and the
leaves split in two met the slew (56.0 ps) but could not be routed
without corner spacing and line-end markers around the new wires. The
item is listed in `signoff/pending`, so the verdict is SIGNOFF OPEN.
Setup and hold are met in both modes at SS, TT and FF, and IR drop, DRC,
LVS, routing and the check of the final netlist against the RTL pass.

Revision B is `make eco` on revision A's finished database (run B6). It
moves the 23 error-return pins to the east end of the south edge and
touches no instance, since no port path needs repair at the new budgets.
Sign-off run RB6 of `signoff/calpe_fdc_revb.toml` gives SIGNOFF OPEN:
it passes frozen (clock tree, logic, ports, pins and outline unchanged),
equivalence with the RTL, routing, DRC, LVS and every timing check, and
its one open item is the clock slew inherited from revision A's frozen
tree.

RTL freeze: the RTL of commit 379caec is frozen. It passed the rtl check
in full in S7, and has not changed since that commit. From here on any
RTL change needs a reason from a report, the review or a failing test,
recorded with the change.

## Targets

Figures are from sign-off run S7 on the routed database of run A2, built
by the flow of commit 06c5bdf on the RTL of commit 379caec and finished
again at commit 27b0945, and from run RB6 on revision B (run B6), unless
the row names another run (see `runs/`). Any figure through a macro rests
on its typical-only timing view and is an estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, slack >= 0 | +11.1 ps (S7, RB6) | met |
| Hold at FF | slack >= 0 | +2.1 ps (S7, RB6) | met |
| Hold at SS and TT | slack >= 0 | +12.9 ps, +8.7 ps (S7) | met |
| Scan shift at 100 MHz | slack >= 0 | setup +5.70 ns, hold +2.1 ps (S7) | met |
| Throughput | >= 795 MS/s | 795.33 MS/s (bench workload, S7) | met |
| Latency, sample in to out | <= 560 cycles | 364 cycles (bench workload, S7) | met |
| Port registers against the mean arrival | 47.15 ps (5% of the period) | 25.6 ps at SS (S7) | met |
| Clock pin slew at TT | 60 ps | 70.98 ps at 13 pins (S7); own check 71.0 ps; 56.0 ps with the split leaves of E10, which broke routing rules | open |
| Clock insertion and skew at SS | figures only | 294.7 to 352.7 ps, skew 58.0 ps (own check on A2) | no limit |
| SLVT share | <= 32% of cells | 0.24% of 118,740 (own check on A2's final database) | met |
| Utilisation of the L | 52% | 51.6% placed (P2) | met |
| Static IR drop | <= 3% per rail | 2.08% VDD, 1.50% VSS at 180 mW (S7) | met |
| DRC | no rule beyond a stock block's | 0 markers, 258 rules (S7, RB6) | met |
| LVS | clean | passes (S7, RB6) | met |
| Routing, M1 to M7 | no violation | 0 markers, nothing above M7 (S7, RB6) | met |
| Revision B port margins in revision A | 113 ps on `br_`, 95 ps on `out_` | 270.5 ps and 342.4 ps at SS (A2, flow extraction) | met |
| Revision B budgets | slack >= 0 at 490, 472 and 424 ps | `br_` 157.5 ps, `err_` 210.9 ps (B6, flow extraction), `out_` 250.1 ps (RB6) at SS | met |
| Revision B ECO size | <= 3% of instances | 0 added, resized or moved, 25 nets rerouted (RB6) | met |
| Revision B frozen tree, macros, outline, pins | unchanged | frozen check passes (RB6) | met |
| Scan | 16 chains of equal length | 16 chains shift through, 19,439 flops (own check on A2) | 19,439 flops do not divide by 16 |
| Cells | about 50,000 planned | 105,577 synthesised, 118,251 nets routed (A2) | over plan, see specification, Size |

The pending list (`signoff/pending`) holds two rows: sign-off's clock
slew item for both revisions, with the three attempts that missed it,
and our clock tree check's figure for the same pins.

## Checks

- `make ci` (the test command, through `.ci/run`): vector regeneration,
  signoff's lock, design, bench, coverage and mutants, the flow through
  global placement with its constraint and floorplan checks, and
  `signoff run --early` on the placed database.
- `make signoff`: every stage from a clean checkout to GDS, the hand-off
  views, the revision B ECO, `signoff` on both revisions and our own
  checks. It takes about seven hours, five of them in detailed routing
  (run A2), and needs 48 GB of memory and swap for detailed routing, so it
  runs outside CI.
- `make checks`: our own checks of the final database, for the targets
  that `signoff` does not measure: scan shift through all 16 chains, SLVT
  share, clock insertion, skew and slew at every tree pin, the four-state
  reset simulation and the floorplan check. `make checks-selftest` shows
  each of them failing on a bad input.
- `make unit-vectors unit-tests`: unit testbenches against the model's
  arithmetic.

## Flow

`make synth floorplan place cts groute route finish views` builds the
stages one after another, each into its own folder under `build/` and each
rerun only when its inputs' content changes. `make eco` builds revision B
from revision A's finished database.

Both ECOs route in a scratch database. The edits end with the patched
database, its DEF and the list of nets without wires;
`scripts/eco_scratch_route.py` reads the DEF, holds every other net as
special wiring and routes the listed nets, and
`scripts/eco_splice_wires.py` copies their wires back. The router's
in-place incremental route could not route a few nets on this database
(runs E6 and B2). The scratch router does not flag corner spacing and
line-end rules against the held wiring, so sign-off's routing check is
what judges an ECO route. That is why revision B routes three held nets
again with its own, named from trial B3's markers, so a revision A
database other than A2's needs a new revision B sign-off to confirm that
list. It is also why `make close`, the closing ECO that splits the
two long clock leaves, is not part of the chain (runs E9 and E10 in
`runs/closing_eco.rst`).

## Documents

- `doc/specification.rst`: the plan of record (formats, schedule, units, memories, floorplan, clocks)
- `doc/interface.rst`: port-level behaviour for integration
- `doc/units.rst`: signals between units
- `doc/verification.rst`: model, vectors and tests
- `doc/design_review.rst`: review findings and their cover
- `runs/`: the run table and a record of each run that decided something

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) and the installed `signoff` command, which is
the project's sign-off.

## Test command

    .ci/run        # runs: make ci
