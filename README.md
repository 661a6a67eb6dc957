# Calpe-FDC

Calpe-FDC is the two-branch frequency-domain MMSE diversity combiner of an
E-band backhaul modem, implemented in ASAP7 at 1.06 GHz. Each branch is cut
into 128-point overlap-save blocks and transformed, every bin is weighted by
a regularised 2x2 MMSE solution, and an inverse FFT returns 96 combined
samples a block. Decision-directed errors from the demapper drive the
per-bin statistics from which the weights are solved. The design is one
flat block of about 60,000 cells and 13 fakeregfile macros.

Status: work in progress. Nothing is signed off yet.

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
