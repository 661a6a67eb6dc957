Verification plan
=================

The reference model (``model/``) is written from the specification. It is
exact at the ports, cycle by cycle, and computes the transforms, averages
and weights block by block with the specification's integer arithmetic.
Its vector generator plays the modem around it: two branch signals through
short channels with noise, and a decision-directed demapper that returns
the error of every output sample after a set latency. The vectors it
writes go to ``tests/cases/`` and are regenerated identically in CI.

The top-level testbench ``tb/calpe_fdc_tb.sv`` drives the vectors into
``calpe_fdc`` and compares every ``out_*`` port in every cycle. It also
checks, from the specification alone, the properties that hold whatever
the data: 96 valid outputs per frame in one run, ``out_first`` every 128
cycles, data at zero while ``out_valid`` is low, no unknown output after
reset. It measures the latency and the throughput.

Vector files
------------

Each run NAME has three files in ``tests/cases/``, one hex word per line.

``NAME.len``
    One word: the number of cycles N.

``NAME.in``
    N words of 57 bits, the inputs of each cycle, most significant first:
    ``rst_n``, ``br_valid``, ``br_a_i[7:0]``, ``br_a_q[7:0]``,
    ``br_b_i[7:0]``, ``br_b_q[7:0]``, ``err_valid``, ``err_tag[1:0]``,
    ``err_i[9:0]``, ``err_q[9:0]``. ``scan_en`` is 0.

``NAME.out``
    N words of 30 bits, the expected outputs in the same cycle:
    ``out_valid``, ``out_first``, ``out_i[11:0]``, ``out_q[11:0]``,
    ``out_flags[3:0]``. A word of all ones in bit 29 .. 0 means the outputs
    are not compared in that cycle (only used before the first reset).

Cycle 0 is the first cycle of the file. Inputs change right after a
rising edge and are steady for the cycle.

Tests
-----

Sign-off takes twelve bench runs at most, so three runs play several tests
one after another, each from its own reset (``RUNS`` in
``model/gen_vectors.py``).

=================  ==================  ===========================================
Run                Test                Covers
=================  ==================  ===========================================
workload           workload            sustained full rate, MMSE converged,
                                       ``FIGURE output_msps`` and
                                       ``FIGURE latency_cycles``, activity for
                                       power
startup            startup             reset to MMSE with k_R = 4 and k_p = 2,
                                       branch B chosen, unequal ramps, weights
                                       reach the model's values
\                  first_mmse_gain     known symbols as decisions, k_R = 8,
                                       k_p = 6: the first MMSE weights give a
                                       gain of 0.90 to 1.02 within 0.1 rad
                                       (44,300 cycles)
antiphase          antiphase           branch B the negative of branch A plus
                                       noise
dead_branch        dead_branch         branch B at zero
full_scale         full_scale          16-QAM at full scale with DC offsets of
                                       both signs, R12 at its limit, both
                                       forward FFT clamps, det below the bound
link_faults        link_faults         dropped error, extra error, dropped
                                       marker, a stray marker in a taken window
                                       and an early one in the next window, an
                                       error gap of 12 blocks while branch B
                                       turns by 90 degrees (weights stay below
                                       1.2 afterwards)
\                  lost_marker         one marker lost at L = 72: only that
                                       block and the one before update nothing,
                                       and flag 1 stays 0 after a clear
\                  stray_marker        an error tagged as a marker at L = 168,
                                       when no block is awaited: that block
                                       updates nothing, the next one does
latency_min        latency_min         L = 72, then L = 71 (the first marker is
                                       dropped, later ones are taken for the
                                       block before their own)
latency_max        latency_max         an error one cycle late that stays in its
                                       entry and overflows the next block,
                                       L = 199, 200, back to 150 through 175, a
                                       pause inside a block, L = 201 and back
                                       to 180, a block lost at the demapper,
                                       and a miss while the block is still open
config             config              k, delta (also 0) and flag clear changed
                                       mid-stream, clear data at B(b) - 3 and
                                       B(b) - 2, set and clear in one cycle,
                                       broken packets
resets             resets              reset in mid-traffic and mid-block at the
                                       minimum length, a sample and a link item
                                       in A0 and ignored ones in A0 - 1, a
                                       marker after reset before any accepted
                                       marker
input_faults       input_faults        input overrun (one first seen in frame
                                       cycle 127) and underrun, re-alignment
\                  invalid_blocks      underruns in frames 0, 4 and 8, and in
                                       four frames 4 apart while the solver
                                       runs: bin frames b + 4 update, solve
                                       and write nothing
solver_bound       solver_bound        det below the bound (weights kept,
                                       flag 2)
=================  ==================  ===========================================

The unit testbenches in ``tb/unit`` check each FFT, the combiner, the
store, the statistics, the weight memory, the solver (at 16, 32 and 64
bins) and the 128x64 wrapper against vectors that ``tests/unit/*.py`` make
with ``model/arith.py`` (``make unit-vectors unit-tests``). ``make
fourstate`` runs the bench in Icarus, which keeps X, on the resets and
start-up vectors.

Netlist and layout checks
-------------------------

``signoff`` runs the bench on the synthesised and final netlists, proves
the final netlist against the synthesised one and times the layout. Our own
checks cover what it does not (``make checks``, each with a selftest that
must fail on a bad input, ``make checks-selftest``):

================  ===========================================  ======================
Check             What it does                                 Selftest input
================  ===========================================  ======================
scan-shift        writes the netlist of a database, traces     one flop's scan input
                  the 16 chains from ``scan_out`` back to      left open
                  ``scan_in``, shifts a pattern through all
                  of them in Icarus and compares it at
                  ``scan_out``
vt-share          SLVT cells over all logic and clock cells,   a limit under the
                  at most 32%                                  measured share
clock-tree        insertion and skew at SS and FF, and the     a 1 ps slew limit
                  slew at every pin of the tree at typical,
                  at most 60 ps
fourstate         the bench in Icarus, no unknown output       the send window of
                  after reset                                  the output stage
                                                               without its reset
check-floorplan   utilisation of the L, keep-outs, pin         a 70% utilisation
                  sides, macro orientation, chains, layers     target
================  ===========================================  ======================

Known gaps
----------

Some saturation paths are never reached by the vectors: the clamp of D in
the statistics, the clamp of Y in the combiner and the output stage's
saturation need a weight gain above one or crafted errors. The count limit
of 1,024 update frames needs about 131,000 cycles and is not reached either.
The FFT unit vectors seldom hit an exact rounding tie in the inverse
twiddle step.

The interface leaves the sample values of a block with an input fault
free, and such a block can read buffer entries that hold samples from
before a reset. The vectors therefore mark those 96 cycles as not
compared, so ``out_valid``, ``out_first`` and the flags are checked there
only by the bench's own rules (96 valid outputs and one ``out_first`` per
frame), and the sticky flags again in the cycles after.

Sign-off's mutant check leaves two mutants alive, because its own
equivalence proof runs out of time on the full design: a bit of the
forward FFT's clamp compare, and the phase select of the solver
reciprocal's bound test. ``make mutant-proofs`` proves both equivalent with
Yosys, and ``make mutant-proofs-selftest`` sees the same proofs fail on
nearby mutants that a test can reveal (``tests/proofs/README.rst``). For
the second mutant the proof covers lane 0's clamp register in the
sequencer, statistics and solver, and the step from there to the block's
outputs rests on reading the RTL.
