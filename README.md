# Calpe-FDC

Calpe-FDC is the two-branch frequency-domain MMSE diversity combiner of an
E-band backhaul modem, implemented in ASAP7 at 1.06 GHz. Each branch is cut
into 128-point overlap-save blocks and transformed, every bin is weighted by
a regularised 2x2 MMSE solution, and an inverse FFT returns 96 combined
samples a block. Decision-directed errors from the demapper drive the
per-bin statistics from which the weights are solved. The design is one
flat block of 117,737 placed cells and 13 fakeregfile macros.

![Routed revision A, run A2](runs/routed_revA2.png)

Status: **not signed off.** Sign-off run S3 judged the routed revision A
of run A2 and passed every check but one: the clock slew at the typical
corner reaches 70.98 ps at 13 of 19,441 clock pins, against 60 ps, on
leaf buffers of the error receiver's gated entry clocks. That item is
listed in `signoff/pending`, so the verdict is SIGNOFF OPEN. Setup and
hold are met in both modes at SS, TT and FF, and the static IR drop
(2.08%), DRC, LVS and the check of the final netlist against the RTL
pass (`runs/revA_run2.rst`).

The closing ECO (`make close`), which resizes such clock leaves, picked
the two leaves over the limit (entries 61 and 62; entry 61's 12 flops
spread over 33 um). It reached its incremental route and was stopped
there to free the machine for the sign-off run, so it is not part of the
chain yet and the clock slew stays open.

The revision B ECO is scripted but has not been run on A2's database,
so revision B is open. On A2's database at revision B's budgets, before
any edit, the branch inputs keep 157.5 ps of setup slack at SS and the
combined outputs 247.4 ps (`eco/port_slack.tcl`, flow extraction).

RTL freeze: the RTL of commit 379caec is frozen. It passed the rtl check
in full in S3, and has not changed since that commit. From here on any
RTL change needs a reason from a report, the review or a failing test,
recorded with the change.

## Targets

Figures are from sign-off run S3 on the routed database of run A2, built
by the flow of commit 06c5bdf on the RTL of commit 379caec, unless the
row names another run (see `runs/`). Any figure through a macro rests on
its typical-only timing view and is an estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, slack >= 0 | +11.1 ps (S3) | met |
| Hold at FF | slack >= 0 | +2.1 ps (S3) | met |
| Hold at SS and TT | slack >= 0 | +12.9 ps, +8.7 ps (S3) | met |
| Scan shift at 100 MHz | slack >= 0 | setup +5.70 ns, hold +2.1 ps (S3) | met |
| Throughput | >= 795 MS/s | 795.33 MS/s (bench workload, S3) | met |
| Latency, sample in to out | <= 560 cycles | 364 cycles (bench workload, S3) | met |
| Port registers against the mean arrival | 47.15 ps (5% of the period) | 25.6 ps at SS (S3) | met |
| Clock pin slew at TT | 60 ps | 70.98 ps at 13 pins (S3); own check 71.0 ps | open |
| Clock insertion and skew at SS | figures only | 294.7 to 352.7 ps, skew 58.0 ps (own check on A2) | no limit |
| SLVT share | <= 32% of cells | 0.24% of 118,740 (own check on A2's final database) | met |
| Utilisation of the L | 52% | 51.6% placed (P2) | met |
| Static IR drop | <= 3% per rail | 2.08% VDD, 1.50% VSS at 180 mW (S3) | met |
| DRC | no rule beyond a stock block's | 0 markers, 258 rules (S3) | met |
| LVS | clean | passes (S3) | met |
| Routing, M1 to M7 | no violation | 0 markers, nothing above M7 (A2, S3) | met |
| Revision B port margins in revision A | 113 ps on `br_`, 95 ps on `out_` | 270.5 ps and 342.4 ps at SS (A2, flow extraction) | met |
| Scan | 16 chains of equal length | 16 chains shift through, 19,439 flops (own check on A2) | 19,439 flops do not divide by 16 |
| Cells | about 50,000 planned | 105,577 synthesised, 118,251 nets routed (A2) | over plan, see specification, Size |
| Revision B ECO | signed off | scripted, not run on A2 | open |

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
rerun only when its inputs' content changes. `make close` is a closing ECO
on the routed database (clock leaf drive, slew and hold on extracted
parasitics). Its incremental route keeps the guides of the nets to route
only and reroutes the touched cells' neighbours too, after trials E3 and
E4. Its one run in this form, trial E5 on A2's database, was stopped in
its detailed route, so it is not part of the chain; see
`runs/closing_eco.rst` and `runs/revA_run2.rst`.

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
