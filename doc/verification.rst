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

Each test NAME has three files in ``tests/cases/``, one hex word per line.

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

=================  ==========================================================
Run                Covers
=================  ==========================================================
workload           sustained full rate, MMSE converged, ``FIGURE output_msps``
                   and ``FIGURE latency_cycles``, activity for power
startup            reset to MMSE through branch choice and training, weights
                   reach the model's values, no zero-weighted block
antiphase          branch B the negative of branch A plus noise
dead_branch        branch B at zero
full_scale         full-scale correlated branches (R12 range)
link_faults        dropped error, extra error, dropped marker, stray marker
latency_min        L = 72, then L = 71 (buffer overflow flagged)
latency_max        L = 199, then L = 200 (missed slot flagged)
config             k, delta and flag clear changed mid-stream, broken packets
resets             reset in mid-traffic and mid-block at the minimum length,
                   a sample and a link item in the first accepted cycle A0
input_faults       input overrun and underrun, re-alignment
solver_bound       det below the bound (weights kept, flag 2)
=================  ==========================================================
