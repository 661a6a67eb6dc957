# Calpe-FDC

Calpe-FDC is the two-branch frequency-domain MMSE diversity combiner of an
E-band backhaul modem, implemented in ASAP7 at 1.06 GHz. Each branch is cut
into 128-point overlap-save blocks and transformed, every bin is weighted by
a regularised 2x2 MMSE solution, and an inverse FFT returns 96 combined
samples a block. Decision-directed errors from the demapper drive the
per-bin statistics from which the weights are solved. The design is one
flat block of 114,150 placed cells and 13 fakeregfile macros.

![Routed revision A, run R1](runs/routed_revA.png)

Status: **not signed off.** Revision A is routed, filled and streamed to
GDS with no router violation, and the first full `signoff` run (S1) passes
23 checks, setup timing at every corner among them. It fails six, each
listed in `signoff/pending` with its figure and cause: hold at FF by
4.6 ps at seven endpoints, slew at a shared tie cell, static IR drop,
one DRC rule in the power grid's via stacks, the check of the final
netlist against the RTL, and the missing run record. The revision B ECO
is scripted but has not been run through sign-off on the routed database,
so revision B is open.

RTL freeze is not declared yet. The RTL check of S1 is open, and four
flops of the statistics unit hold a constant, which the slew miss brought
to light; either may call for an RTL change.

## Targets

Figures are from sign-off run S1 on the routed database of run R1, at
commit 254a0d5, unless the row names another run (see `runs/`). Any figure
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
on the routed database (clock port buffer, tie fanout, slew and hold on
extracted parasitics). Its two attempts stopped in the router, so it
is not part of the chain; see `runs/closing_eco.rst`.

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
