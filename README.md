# Calpe-FDC

Calpe-FDC is the two-branch frequency-domain MMSE diversity combiner of an
E-band backhaul modem, implemented in ASAP7 at 1.06 GHz. Each branch is cut
into 128-point overlap-save blocks and transformed, every bin is weighted by
a regularised 2x2 MMSE solution, and an inverse FFT returns 96 combined
samples a block. Decision-directed errors from the demapper drive the
per-bin statistics from which the weights are solved. The design is one
flat block of 114,150 placed cells and 13 fakeregfile macros.

![Routed revision A, run R1](runs/routed_revA.png)

Status: **not signed off.** The last full `signoff` run, S1, judged the
routed revision A of run R1 and passed 23 checks, setup timing at every
corner among them. It failed six, each listed in `signoff/pending` with its
figure and cause: hold at FF by 4.6 ps at seven endpoints, slew at a
shared tie cell, static IR drop, one DRC rule in the power grid's via
stacks, the check of the final netlist against the RTL, and the missing run
record.

The flow now carries a fix for each of them, and run A2 rebuilds revision
A with these fixes (`runs/revA_run2.rst`). A2 was still in detailed
routing, with 87 router violations left after six passes, when this was
written, so none of the fixes is signed off yet:

- power grid: a mesh to M9 through M7 straps, macro grids up to M7 and M5
  straps at 5.4 um; an estimate on R1's clock-tree database with S1's
  instance power gave 2.1% of drop against 21.2% (`runs/power_grid.rst`).
  No via above M5 spans more than one layer, which removes the M6.W.2
  patches.
- RTL check: register arrays are mapped to flops before optimisation, and
  no register joins a ROM read port. A trial `signoff run --only rtl` on
  A2's placed database, with the 75 register bits that synthesis removes
  listed under `[[retimed]]`, passed every item, its random runs included,
  but the stale pending row that it asks to remove.
- tie cells beside each load, a 15% slew margin and a 12 ps hold margin at
  global route.

The revision B ECO is scripted but has not been run on a routed database
of the current flow, so revision B is open. The incremental route that
it and the closing ECO need was traced in trials E3 and E4
(`runs/closing_eco.rst`): the router retraces every net that keeps its
guides, so the ECOs now keep guides only on the nets they reroute.

RTL freeze is not declared yet, since the RTL check has passed only in a
trial. The RTL has not changed since commit 379caec.

## Targets

Figures are from sign-off run S1 on the routed database of run R1, at
commit 254a0d5, unless the row names another run (see `runs/`). The flow
has changed since, as described above. Any figure
through a macro rests on its typical-only timing view and is an estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, slack >= 0 | +22.5 ps (S1) | met |
| Hold at FF | slack >= 0 | -4.6 ps at 7 endpoints (S1) | open |
| Hold at SS and TT | slack >= 0 | +7.4 ps, +3.1 ps (S1) | met |
| Scan shift at 100 MHz | slack >= 0 | setup +5.7 ns, hold as above (S1) | open with hold |
| Throughput | >= 795 MS/s | 795.33 MS/s (bench workload) | met |
| Latency, sample in to out | <= 560 cycles | 364 cycles (bench workload) | met |
| Port registers against the mean arrival | 30 ps | 21.5 ps (S1) | met |
| Clock pin slew at TT | 60 ps | 57.8 ps (S1) | met |
| SLVT share | <= 32% of cells | 0.19% of 114,150 (own check on S1's database) | met |
| Utilisation of the L | 52% | 51.6% placed (P2) | met |
| Static IR drop | <= 3% per rail | 21.2% VDD, 24.3% VSS at 180 mW (S1) | open |
| DRC | no rule beyond a stock block's | 49 markers of M6.W.2 (S1) | open |
| LVS | clean | passes, metal traced to cell pins (S1) | met |
| Routing, M1 to M7 | no violation | 0 markers, nothing above M7 (R1, S1) | met |
| Revision B port margins in revision A | 113 ps on `br_`, 95 ps on `out_` | 285 ps and 331 ps at SS, extracted | met |
| Scan | 16 chains of equal length | 16 chains of 1,215 or 1,216 flops | 19,454 flops do not divide by 16 |
| Cells | about 50,000 planned | 105,607 synthesised, 114,150 placed | over plan, see specification, Size |
| Revision B ECO | signed off | scripted; run B1 stopped in its detailed route | open |

## Checks

- `make ci` (the test command, through `.ci/run`): vector regeneration,
  signoff's lock, design, bench, coverage and mutants, the flow through
  global placement with its constraint and floorplan checks, and
  `signoff run --early` on the placed database.
- `make signoff`: every stage from a clean checkout to GDS, the hand-off
  views, the revision B ECO, `signoff` on both revisions and our own
  checks. It takes about five hours and needs 48 GB of memory and swap for
  detailed routing, so it runs outside CI.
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
E4, but it has not been run in this form and is not part of the chain; see
`runs/closing_eco.rst`.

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
