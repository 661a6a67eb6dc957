# Calpe-FDC

Calpe-FDC is the two-branch frequency-domain MMSE diversity combiner of an
E-band backhaul modem, implemented in ASAP7 at 1.06 GHz. Each branch is cut
into 128-point overlap-save blocks and transformed, every bin is weighted by
a regularised 2x2 MMSE solution, and an inverse FFT returns 96 combined
samples a block. Decision-directed errors from the demapper drive the
per-bin statistics from which the weights are solved. The design is one
flat block of about 107,000 placed cells and 13 fakeregfile macros.

![Placed revision A, run P2](runs/placed_revA.png)

Status: not signed off. The RTL, the reference model and the testbench are
complete and agree cycle for cycle; the flow reaches detailed placement with
setup timing met at the slow corner. Clock tree, routing, GDS, the full
`signoff` run and the revision B ECO are still to come.

## Targets

Figures are from run P2 (see `runs/`) on the commit that adds this table,
and from `signoff run --only lock,design,bench` for the bench figures.
Timing before the clock tree uses ideal clocks and placement parasitics;
any figure through a macro rests on its typical-only view and is an
estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, WNS >= 0 | WNS -0.2 ps placed (P2) | open until routed |
| Hold at FF | >= 0 | not yet timed | open |
| Throughput | >= 795 MS/s | 795.33 MS/s (bench workload) | met |
| Latency, sample in to out | <= 560 cycles | 364 cycles (bench workload) | met |
| Branch input budget, rev. B margin | 113 ps slack at 377 ps | 456 ps (P2) | met before CTS |
| Output budget, rev. B margin | 95 ps slack at 377 ps | 316 ps (P2) | met before CTS |
| Error-return input | 424 ps | 422 ps slack (P2) | met before CTS |
| Utilisation of the L | 52% | 51.6% (P2) | met |
| SLVT share | <= 32% of cells | 0% (P2) | met so far |
| Cells | about 50,000 planned | 105,594 synthesised, 106,878 placed | over plan, see specification, Size |
| Scan | 16 chains of equal length | 16 chains of 1,215 or 1,216 flops | 19,454 flops do not divide by 16 |
| Static IR drop | <= 3% per rail | not yet run | open |
| DRC, LVS | clean | not yet routed | open |
| Revision B ECO | signed off | not started | open |

## Checks

- `make ci` (the test command, through `.ci/run`): vector regeneration,
  signoff's lock, design, bench, coverage and mutants, the flow through
  global placement with its constraint and floorplan checks, and
  `signoff run --early` on the placed database.
- `make fourstate`: the bench in Icarus on the resets and start-up
  vectors, failing on any unknown output after reset.
- `make unit-vectors unit-tests`: unit testbenches against the model's
  arithmetic.
- `make place`: the flow to detailed placement and its timing report.

## Documents

- `doc/specification.rst`: the plan of record (formats, schedule, units, memories)
- `doc/interface.rst`: port-level behaviour for integration
- `doc/units.rst`: signals between units
- `doc/verification.rst`: model, vectors and tests
- `doc/design_review.rst`: review findings and their cover

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) and the installed `signoff` command, which is
the project's sign-off.

## Test command

    .ci/run        # runs: make ci
