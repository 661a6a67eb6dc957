Calpe-FDC specification
=======================

Calpe-FDC combines the two receive branches of the E-band backhaul modem in
the frequency domain. Each branch is cut into overlap-save blocks of 128
points (32 old, 96 new) and transformed. Per bin, two complex weights from a
regularised 2x2 MMSE solution combine the branches, and an inverse FFT
returns 96 time samples a block. The demapper returns a decision-directed
error for every output sample. We transform those errors and use them to
update the per-bin statistics from which the weights are solved.

The block runs on one clock (``clk``, 943 ps) and keeps a fixed schedule of
128-cycle frames. Every frame, 96 samples per branch come in and 96 combined
samples go out, so the output rate is 96/128 of the clock (795 MS/s).

This document is the plan of record. The port-level behaviour, the
registers and all cases where requests meet are in ``interface.rst``. The
reference model in ``model/`` follows this document bit for bit and cycle
for cycle at the ports.

Units
-----

=====================  ===================  ==============================================
Instance               Module               Function
=====================  ===================  ==============================================
``u_seq``              frame_sequencer      memory initialisation, frame and bin counters
``u_inbuf_a/_b``       input_buffer         96 new samples a block, 32 replayed, alignment
``u_fft_a/_b``         fft_forward          128-point radix-2^2 DIF SDF, natural in
``u_weights``          weight_memory        w1, w2 per bin
``u_comb``             combiner             Y = conj(w1) X1 + conj(w2) X2
``u_store``            spectrum_store       X1, X2, Y of the last four blocks
``u_ifft``             fft_inverse          radix-2^2 DIT SDF, bit-reversed in
``u_out``              output_stage         saturation, ``out_`` registers, status flags
``u_erx``              error_receiver       link decoding, block matching, error buffer
``u_efft``             fft_error            DIF SDF of [32 zeros, 96 errors]
``u_stats``            bin_statistics       recursive averages of R and p
``u_adapt``            adapt_control        update counts, start-up phases
``u_solver``           weight_solver        2x2 inverse, ``SOLVER_BINS`` bins a frame
``u_cfg``              config_registers     packet decoding, frame-aligned registers
=====================  ===================  ==============================================

Wrappers: ``ram_64x64``, ``ram_32x46`` and ``ram_128x64`` hold the
fakeregfile macros (instance ``u_macro`` inside each), ``clock_gate`` holds an
ICG cell, and ``reset_sync`` holds the reset synchroniser.

Number formats
--------------

All values are two's complement integers. ``clamp(v, lo, hi)`` limits v to
[lo, hi]. ``v >> s`` is an arithmetic shift (floor). Rounding is half up:
``rnd(v, s) = (v + 2^(s-1)) >> s`` for s >= 1 and ``rnd(v, 0) = v``.

==========================  =======  ==========================================
Quantity                    Bits     Scale
==========================  =======  ==========================================
branch sample x             8 + 8    input LSB
forward/error FFT internal  13 + 13  forward: x * 16, error: e * 4
spectrum X1, X2             10 + 10  clamp(FFT output, -512, 511), DFT(x) / 8
combined spectrum Y         10 + 10  same scale as X
IFFT internal               16 + 16  Y * 32
output sample               12 + 12  4 x input LSB (two fraction bits)
error e                     10 + 10  output LSB
error spectrum E            13 + 13  DFT(e) / 32, same scale as Y
desired spectrum D          12 + 12  clamp(Y + E + rnd(85 E, 8), -2048, 2047)
R11, R22                    16       0 .. 32767
R12, p1, p2 (each part)     16       -32767 .. 32767
weights w1, w2 (each part)  16       Q3.12, 4096 = 1.0, -32767 .. 32767
delta                       16       1 .. 65535, same scale as R
==========================  =======  ==========================================

The scales close the loop: with w1 = 1 and w2 = 0 the output is four times
branch A, and E is the spectrum of the error in the units of Y. Only the
96 samples that leave carry an error, so the error transform gets 0 for
the 32 overlap samples, while Y covers all 128. E therefore holds 96/128
of the error's correlation with the branches, exactly in expectation for
white signals and to within a term of the order of the channel length over
the block for short channels. D scales E by 4/3 (1 + 85/256, 0.1% low),
so X conj(D) averages to the correlation of the branch with the decisions
and p is the branch-to-decision correlation. In a bin near a null of a
branch's channel the term left over can be large against that bin's own
correlation, so the first weights there can be off. It vanishes as the
error becomes uncorrelated with the branches, so the converged weights
are not moved.

Frame schedule
--------------

Frame b occupies cycles F(b) + c, c = 0 .. 127, with F(b) = F(0) + 128 b.
F(0) is set once after reset by the input buffer (see below). Every per-bin
unit works in bin frame b, cycles B(b) + j, with B(b) = F(b) + 152 and
slot j = 0 .. 127. Slot j carries bin k = bitrev7(j), and every per-bin
memory is addressed by the slot, so no unit reorders. Block numbers are
kept modulo 16.

A signal "in cycle t" is valid during cycle t and is sampled by the rising
edge that ends the cycle. These times are exact and the RTL meets them:

=====================================================  ====================
Event                                                  Cycle
=====================================================  ====================
sample c of block b at the forward FFT inputs          F(b) + c
X1, X2 slot j of block b at the FFT outputs             B(b) + j
w1, w2 of slot j read for block b                       B(b) + j
Y slot j of block b at the combiner output              B(b) + j + 4
X1, X2, Y, number of block b written to the store       B(b) + j + 5
stored block b-4 and E of block b-4 at u_stats          B(b) + j
new R, p of slot j written and passed to the solver     B(b) + j + 6
weight of slot j written by the solver                  B(b) + j + 70
IFFT output sample n of block b                         F(b) + 308 + n
``out_`` port, sample n = 32 .. 127 of block b          F(b) + 310 + n
error sample n of block b at the error FFT input        F(b + 4) + n
E slot j of block b at the error FFT output             B(b + 4) + j
=====================================================  ====================

So the forward, error and inverse FFTs each have a latency of exactly 152
cycles from sample 0 in to the first output, the combiner 4, the statistics
update 6 and the solver 64. Units pad their pipelines to these figures.
The first output sample of block b (n = 32) leaves in cycle
O(b) = F(b) + 342 with ``out_first``.

The weights solved in bin frame b + 4 from the statistics of block b are
written by cycle B(b+4) + 197 at the latest and read for block b + 5 from
B(b+5) on, so they serve block b + 5. The write never meets the read of the
same slot, because the write of slot j happens 72 cycles after the weight
memory's read of that slot (issued in B(b) + j - 2) in the frame before,
and 56 cycles before its next one.

Input buffer
------------

The branch ports carry one sample per branch in every cycle with
``br_valid`` high. A sample present in cycle t is accepted when
``br_valid`` = 1 and t >= A0, where A0 is the first cycle after start-up
(see Reset). Accepted samples are numbered 0, 1, 2, ... from A0 on, for
both branches together. A sample accepted in cycle t can be read from
cycle t + 2 on.

Frame 0 starts when sample 47 can be read: F(0) = t47 + 2, where t47 is the
cycle in which sample 47 is accepted. Block b reads samples base(b) + c in
cycles F(b) + c, with base(0) = 0 and base(b+1) = base(b) + 96. The first
32 samples of a block are the last 32 of the block before.

Each branch stores samples in 64 entries, sample n in entry n mod 64. The
level at the start of a frame is nominally 48 samples, which leaves 16 of
margin against late input (underrun) and 16 against early input (overrun).

* Underrun: in cycle F(b) + c, sample base(b) + c cannot be read yet.
* Overrun: sample n is accepted in cycle F(b) + c while
  n - 64 >= base(b) + min(c, 96), so it would overwrite a sample still
  needed. Samples accepted before F(0) never overrun.

Either fault sets flag 0, marks block b as invalid (its spectra are not
stored, see Spectrum store) and re-aligns at the next frame:
base(b+1) = A - 48, where A is the number of samples accepted up to cycle
F(b+1) - 2. Flag 0 is set in cycle F(b+1) (seen at the port from
F(b+1) + 1). A fault in the same frame as a re-alignment starts another.

The input contract of the modem keeps ``br_valid`` high on at most 3 in any
4 cycles with 96 per frame on average, so the level stays within one sample
of 48 and neither fault happens in normal operation.

FFTs
----

All three transforms are single-path delay-feedback pipelines with
radix-2^2 twiddle factoring. They share one arithmetic definition, given
here as the transform of a whole block. Stage s (s = 1 .. 7) pairs elements
whose indices differ by D_s = 64 / 2^(s-1).

Butterfly of stage s, for every index p with bit D_s clear::

    a, b = v[p], v[p + D_s]
    v[p]       = (a + b + 1) >> 1          (per part)
    v[p + D_s] = (a - b + 1) >> 1

Trivial rotation T1, T3, T5 multiplies by -j (forward) or +j (inverse) at
the indices p whose two bits D_s and D_s/2 are both set, for s = 1, 3, 5
(p mod 128 >= 96, p mod 32 >= 24, p mod 8 >= 6)::

    -j:  (re, im) -> (im, -re)        +j:  (re, im) -> (-im, re)

Twiddle T2, T4, T6 after stages 2, 4 and 6, with Np = 128, 32 and 8 and the
two bits h = bit(Np/2) and d = bit(Np/4) of p::

    e = (p mod (Np/4)) * (h + 2 d)
    w = W(e, Np) = (round(512 cos(2 pi e / Np)), -round(512 sin(2 pi e / Np)))
    re' = (re * w.re - im * w.im + 256) >> 9
    im' = (re * w.im + im * w.re + 256) >> 9

``round`` is half away from zero (``floor(x + 0.5)`` for x >= 0). The
inverse transform uses conj(w). Twiddles are 11-bit signed.

* Forward (DIF, natural in, bit-reversed out): v = x * 16, then stage 1,
  T1, stage 2, T2, stage 3, T3, stage 4, T4, stage 5, T5, stage 6, T6,
  stage 7. Output slot j is v[j]. X = clamp(v[j], -512, 511) per part.
* Error (DIF, same order): v = e * 4, with e = 0 for n < 32 and the 96
  errors of the block for n = 32 .. 127. E = v[j], 13 bits, unclamped.
* Inverse (DIT, bit-reversed in, natural out): input slot j is v[j] = Y * 32.
  Then stage 7, T6*, stage 6, T5*, stage 5, T4*, stage 4, T3*, stage 3,
  T2*, stage 2, T1*, stage 1, where * is the conjugate (+j for the trivial
  rotations). Output sample n is v[n], 16 bits.

The forward chain computes the DFT of x scaled by 1/8. The inverse chain
is its transpose with conjugate twiddles and computes sum(Y W^-nk) / 4.
Values never exceed their widths: every butterfly halves, twiddles keep the
magnitude, and the inputs are at most 2896 (forward), 2896 (error) and
23170 (inverse) in magnitude.

Delay lines: the forward FFT keeps stage 1 (64 words) in its fakeregfile
64x64 and the other stages (32 .. 1) in flops. The error FFT keeps stage 1
in a 64x64 and stage 2 (32 words) in a 32x46. The inverse FFT runs its
stages in the opposite order and keeps its last two, stage 2 (32 words) and
stage 1 (64 words), in a 32x46 and a 64x64. Each word holds
one complex value: bits [12:0] real and [25:13] imaginary (13-bit stages),
or [15:0] and [31:16] (inverse). Higher bits are not written (mask 0)
because the stage needs no more. Each line writes one word and reads
another in every cycle, the read address leading the write address, so a
line never reads and writes one word in the same cycle.

Combiner
--------

For each slot, with 28-bit sums::

    s.re = w1.re X1.re + w1.im X1.im + w2.re X2.re + w2.im X2.im
    s.im = w1.re X1.im - w1.im X1.re + w2.re X2.im - w2.im X2.re
    Y    = clamp((s + 2048) >> 12, -512, 511)        (per part)

Spectrum store
--------------

Block b is written to memory b mod 4 in bin frame b, one word per slot:
X1 [9:0] re, [19:10] im, X2 [29:20], [39:30], Y [49:40], [59:50], block
number b mod 16 in [63:60]. In bin frame b the same memory is read for
block b - 4, each slot 7 cycles before it is overwritten. After reset every
word holds zeros and block number 8, which no block read in bin frames 0 to
3 (numbers 12 to 15) can match.

A block marked invalid by the input buffer is written like any other, but
with the number (b + 8) mod 16. The only read of the word, in bin frame
b + 4, expects b, so the block updates nothing, and the write of block
b + 4 replaces the word in the same frame. Every word is therefore
rewritten every four frames, and no old block can match its number again
16 blocks later.

Bin statistics
--------------

In bin frame b the statistics are updated with block b - 4, whose errors
have just been transformed. For each slot, with X1, X2 and Y from the store
and E from the error FFT::

    D    = clamp(Y + E + rnd(85 E, 8), -2048, 2047)          (per part)
    s11  = min((X1.re^2 + X1.im^2) >> 2, 32767)
    s22  = min((X2.re^2 + X2.im^2) >> 2, 32767)
    s12  = clamp((X1 conj(X2)) >> 2, -32767, 32767)          (per part)
    sp1  = clamp((X1 conj(D)) >> 2, -32767, 32767)
    sp2  = clamp((X2 conj(D)) >> 2, -32767, 32767)

where X conj(Z) = (X.re Z.re + X.im Z.im) + j (X.im Z.re - X.re Z.im).
Each average A (R11, R22, R12.re, R12.im with k_R; p1, p2 parts with k_p)
follows the first-order recursive form with a power-of-two weight and
round-to-nearest, after the reference paper on FPGA digital PID controllers
(section 4, the first-order model and its rounding to the nearest integer).
We fix the tie rule as half up::

    A = A + rnd(s - A, k)

A stays between its old value and s, so no clamp is needed.

A slot is updated only when the frame is an update frame (adapt_control),
the block's errors are valid (error_receiver), and the stored block number
equals (b - 4) mod 16. Otherwise neither memory is written. R and p are
always updated together, from the same stored block, so both averages
cover the same blocks.

Adaptation control
------------------

One counter n counts valid update frames since the last restart (up to
1024). A frame is an update frame when slot 0 of bin frame b finds the
stored number equal to (b - 4) mod 16, the errors of block b - 4 are valid,
and no hold-off is running. The frame's weights are::

    n'      = min(n + 1, 1024)             (the count including this frame)
    k_eff   = min(k_cfg, floor(log2(n')))  (separately for k_R and k_p)

so the first update after a restart copies s into A, and the weight doubles
with the count until it reaches the configured k. Neither average then
starts with a bias, whatever k_R and k_p are.

Start-up has three phases.

1. Branch choice. After reset the weights are w1 = 1, w2 = 0. In the
   first update frame f with n' >= 2^k_R, u_stats sums R11 and R22 over
   all 128 slots as they stand after the frame's update. Branch B is chosen if its sum is larger, else branch A.
2. Training. In bin frame f + 1 every slot's weight is written with the
   chosen branch (1, 0 or 0, 1) in the solver's write cycle. Updates are
   held off in bin frames f + 1 to f + 5, whose blocks were combined with
   the old weights, and n restarts at 0. The first block combined with the
   new weights (f + 2) updates in frame f + 6 and copies s into A.
3. MMSE. In every update frame with n' >= 2^k_p after the branch choice
   (frame f itself solves nothing), the solver refreshes the due slots.

One branch serves every bin during training, so branches in antiphase
cannot cancel, and a branch-per-bin choice cannot scramble the block.

Solver
------

With ``I = 128 / SOLVER_BINS``, slot j is due in bin frame b when
j mod I = b mod I, so every slot is refreshed once in I frames. A due slot
is solved only if it was updated in that frame. The solver takes R and p
from the statistics write stream in the same cycle, and writes the weight
64 cycles later.

Arithmetic, with delta from the configuration::

    a     = R11 + delta,   d = R22 + delta
    det   = a d - (R12.re^2 + R12.im^2)
    bound = delta (R11 + R22 + delta)
    num1  = d p1 - R12 p2
    num2  = a p2 - conj(R12) p1

For a positive semidefinite R, det >= bound. Rounding in the averages can
break that, and then the solution is meaningless. So when det < bound the
slot keeps its old weights (no write) and flag 2 is set. Otherwise the
reciprocal of det is formed by normalisation, a table seed and one
Newton-Raphson step::

    s     = bit length of det - 1
    m     = (det << 15) >> s  if s <= 15 else det >> (s - 15)     (2^15 <= m < 2^16)
    y0    = SEED[(m >> 8) & 127]
    SEED[i] = floor(2^23 / (128 + i + 0.5) + 0.5),  i = 0 .. 127
    e     = 2^31 - m y0
    y     = y0 + ((y0 e + 2^30) >> 31)
    w     = clamp((num y + 2^(s+3)) >> (s + 4), -32767, 32767)   (per part)

w1 comes from num1 and w2 from num2. The weights are w = 4096 num / det
to within one or two LSB.

The solver is built of ``SOLVER_BINS / 16`` lanes. Each lane solves one
slot every 8 cycles on a fixed grid, and shares its multipliers over those
8 cycles. Due slots are I cycles apart except at the frame edge, so a hold
register takes each due slot and hands it to the next lane on its grid,
2 to I + 1 cycles later. The fixed 64-cycle latency includes that wait. ``SOLVER_BINS`` is 16, 32 or 64 and
sets the solver's size. It does not change the throughput.

Flag 2 collects the slots of bin frame b whose det was below the bound and
is set in cycle B(b+1) + 80.

Output stage
------------

The inverse FFT output z (16 bits) of sample n = 32 .. 127 becomes
``out_i`` / ``out_q`` = clamp(z, -2048, 2047) in cycle F(b) + 310 + n, with
``out_valid`` = 1, and ``out_first`` = 1 for n = 32. Samples 0 .. 31 are
dropped. Every block from block 0 on is sent, also one marked invalid.
Outside these cycles ``out_valid``, ``out_first``, ``out_i`` and ``out_q``
are 0.

Error receiver
--------------

The link ``err_valid``, ``err_tag``, ``err_i``, ``err_q`` carries errors
(tag 0), the first error of a block (tag 1, the marker), configuration
headers (tag 2) and configuration data (tag 3). Items are accepted from
cycle A0 on.

The demapper returns the error of the output sample sent in cycle t in
cycle t + L, with the error-return latency L fixed between 72 and 199
cycles. The first error of a block carries the marker. A flag set in cycle
X reads 1 at ``out_flags`` from cycle X + 1.

Block b is awaited for a marker at the port in cycles
O(b) + 72 <= t <= O(b) + 199, the 128 cycles in which a latency in range
puts its marker, until its marker is accepted. The last of these cycles is
F(b+4) + 29, so a marker accepted in it reaches entry 0 in F(b+4) + 30, one
cycle before the error FFT reads that entry. The windows of successive
blocks follow each other without overlap, so at most one block is awaited
at any time, and a marker is accepted for that block. The receiver then
stores the block's errors, the marker's one first, in entries 0 to 95 of a
96-entry buffer, and the error FFT reads entry n - 32 in cycle
F(b+4) + n - 1. Each entry holds the error
and the block's number modulo 2, and is marked full from its write until
its read. A write to an entry in the cycle of its read is allowed (the
read gets the old error). The error of a sample is in time when it arrives
by cycle F(b+4) + n - 3, which L <= 199 guarantees, and the next block's
error for the same entry is written no earlier than that read when
L >= 72. So the specified range of L is 72 to 199.

Block b's errors are valid for the update in bin frame b + 4 unless one of
these happens before cycle F(b+4) + 127. Each also sets flag 1, in cycle
t + 3 for an item at the port in cycle t, or for a missing entry in cycle
F(b+4) + n + 1:

* A marker arrives while block b has fewer than 96 errors (short block).
  The marker is then accepted for the awaited block, if there is one.
* An error arrives after block b's 96th (long block). It is dropped.
* An error is written to a full entry (overflow). It is dropped.
* Entry n - 32 is not full with block b's error when it is read (missed
  slot, which includes a block whose marker never came). The error FFT
  then gets 0 for that sample, and later errors of block b are dropped.

A link item at the port in cycle t is written to its entry in cycle
t + 1. Short and long blocks count every error that
arrives for the open block, dropped ones included, and the events set flag 1
whenever they happen; the deadline F(b+4) + 127 only decides whether the
block's errors are still used. After a missed slot, errors of that block
written later than the read that found the miss are dropped without a flag.
The buffer is read and checked only from frame 4 on, for blocks 0 and
later.

The marker carries no block number, and the windows cover every cycle,
so a latency out of range puts a marker in the window of a neighbouring
block. When L falls below 72, the first such marker lands in the window of
the block before its own, which has already had its marker, so it is
dropped with flag 1. From then on block b's marker falls in the window of
block b - 1 and looks like one of L + 128 for that block, and later blocks
are matched one block early without a further flag. A latency above 199 is
flagged when its first block misses its slot, and a latency held between
200 and 327 puts block b's marker in the window of block b + 1 and looks
like one of L - 128 for that block, so later blocks are matched one block
late without a further flag. The sticky flag 1 records that the link left its
range. A latency of L + 128 m behaves as L with the errors matched m
blocks late, after m blocks that miss their slots.

A single fault on the link costs one or two blocks, and the next marker
that arrives in its own block's window is matched correctly again:

* A lost marker (missing, or sent with the error tag) loses its block b,
  which misses its slots. Its errors count as errors after the 96th of
  block b - 1, which is lost too when the first of them arrives before
  F(b+3) + 127 = O(b) + 169, that is for L <= 168 when the marker came
  with the error tag and L <= 167 when it is missing.
* An error m of block b (m = 1 .. 95) sent with the marker tag ends block
  b as a short block. When it arrives in block b + 1's window
  (L + m >= 200) it is accepted for block b + 1, whose own marker then
  finds a short block too, so blocks b and b + 1 are lost. Otherwise it
  is dropped, and block b alone is lost.
* When L falls below 72, the first marker with the new latency is dropped,
  its block misses its slots, and its errors end the block before as a
  long block, so both are lost.

A marker with no awaited block is dropped. It sets flag 1 unless no marker
has been accepted since reset, so that errors still returning from before a
reset are dropped silently. The marker is not counted, and an open block
stays open. Errors with no block open are dropped likewise.

Configuration
-------------

A packet is a header (tag 2) followed by one data item (tag 3) as the next
accepted item on the link. The header's ``err_i[1:0]`` is the register
address, the data is ``{err_q, err_i}`` (20 bits). A data item that does
not follow a header, a header followed by anything other than data, and a
header with address 3 (the following data item is then taken as the
dropped packet's data, without a second flag) set flag 3 in cycle t + 3, for the offending item at the
port in cycle t, and the packet is dropped. The item that broke a packet is still
handled as itself.

A packet whose data is accepted in cycle t takes effect in the first bin
frame b with B(b) >= t + 3: k values and delta for all of that frame's
updates and solutions, and the flag clear in cycle B(b) (the flags read 0
from B(b) + 1 unless set again in that cycle, since setting wins).

=======  ============  ============================================  ========
Address  Register      Fields                                        Reset
=======  ============  ============================================  ========
0        ``k_stats``   [3:0] k_R, [7:4] k_p (11 .. 15 act as 10)     0x66
1        ``delta``     [15:0] delta (0 acts as 1)                    16
2        ``clear``     [3:0] write 1 to clear the flag               -
=======  ============  ============================================  ========

Several packets to one register before it takes effect: the last one wins.
Clear bits accumulate.

Reset and start-up
------------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser. Its minimum length is two rising edges of ``clk`` with
``rst_n`` low. Reset clears all control state, the configuration and the
flags; datapath registers have no reset and are flushed by the frame
schedule. Let t_r be the first cycle with ``rst_n`` high. The internal
reset ends in cycle t_r + 2, and the sequencer then initialises the
memories for 128 cycles: both statistics memories to zero, the weights to
w1 = 1, w2 = 0 and every store word to block number 8. No port accepts a
transfer during reset or initialisation. The first cycle in which a sample
or link item is accepted is A0 = t_r + 130.

From A0 the buffers fill, frame 0 starts 2 cycles after sample 47 is
accepted, and the first block leaves in O(0) = F(0) + 342.

The ``out_`` registers clear in the cycle after ``rst_n`` falls and stay 0
until O(0).

Latency and throughput
----------------------

Sample c = 32 .. 127 of block b leaves in cycle F(b) + 310 + c and was
accepted by F(b) + c - 2, so no sample waits less than 312 cycles. At the
nominal level of 48 the oldest new sample (c = 32) was accepted about 16
samples, 22 cycles, before the frame started, which gives a latency of
about 364 cycles. The input contract lets the level vary by one sample, so
the worst case stays under 370, well within the 560 required. 96 samples
leave in every 128-cycle frame, 795 MS/s at 1.06 GHz.

Memories
--------

All thirteen are ASAP7 fakeregfile macros (1R1W, synchronous read, write
mask) with ``rclk`` and ``wclk`` on ``clk``. No unit reads and writes one
address in the same cycle, and the wrapper's simulation model returns X if
it happens.

==========================  ==================  ==========================
Instance                    Macro               Contents
==========================  ==================  ==========================
``u_fft_a/u_line64``        fakeregfile_64x64   forward A, stage 1 (26 bits)
``u_fft_b/u_line64``        fakeregfile_64x64   forward B, stage 1 (26 bits)
``u_ifft/u_line64``         fakeregfile_64x64   inverse, stage 1 (32 bits)
``u_ifft/u_line32``         fakeregfile_32x46   inverse, stage 2 (32 bits)
``u_efft/u_line64``         fakeregfile_64x64   error, stage 1 (26 bits)
``u_efft/u_line32``         fakeregfile_32x46   error, stage 2 (26 bits)
``u_stats/u_ram_r``         fakeregfile_128x64  R11, R22, R12.re, R12.im
``u_stats/u_ram_p``         fakeregfile_128x64  p1.re, p1.im, p2.re, p2.im
``u_weights/u_ram``         fakeregfile_128x64  w1.re, w1.im, w2.re, w2.im
``u_store/u_ram0`` .. 3     fakeregfile_128x64  X1, X2, Y, block number
==========================  ==================  ==========================

Statistics and weight words hold four 16-bit fields, the first in [15:0].
(The inverse FFT's stage 1 is its last in processing order, delay 64.)

Clocks, reset and test
----------------------

There is one clock, ``clk``, in both modes: ``func`` at 943 ps with
``scan_en`` = 0, and ``shift`` at 10 ns with ``scan_en`` = 1. The macros'
``rclk`` and ``wclk`` are on ``clk`` and hang on the register tree, not on a
separate macro tree, so that their read data arrive with the registers that
take them.

The tree is one build of BUFx12 in LVT, with sink clustering and its wires
estimated on M5, the layer its trunk uses. Each macro clock pin loads
25 fF, as much as fifty flops, so the macros are taken off the net while
the tree is built. Each then gets a BUFx12 of its own beside its clock pins,
fed from the net that feeds the nearest leaf buffer, which puts it at the
depth of a register leaf. The ``clk`` pin is in the middle of the south
edge, about 98 um from the root buffer, and the pin drives that wire with
no buffer of its own. A delay buffer beside the pin starts a second,
smaller branch that the tree balances against the first. Timing repair after the tree reads the SDC again with the tree built,
so the port budgets count from the mean register arrival, and repairs setup
at SS and hold at FF in one session with both corners loaded.

Hold keeps 6 ps of slack at every corner in both modes, on both revisions.
A top that times the block flat, with its own extraction and input
drivers, reads hold inside a block 4 to 6 ps worse than the block's own
sign-off does, so a block that only meets hold at 0 can fail there
(release 1.0 had 2.1 ps at FF). The margin stands as a goal on
``hold_slack_ns`` in both sign-off configurations. The flow repairs hold
at global route in two rounds, the second on the legalised placement and
its new routes, to ``HOLD_MARGIN_PS`` for every endpoint. Functional hold
cells may take the SS setup slack of their path down to
``HOLD_SETUP_MARGIN_PS`` and no further, since a hold cell costs two to
three times its FF delay at SS. Scan input links whose two flops hang on
different clock leaves get ``SI_HOLD_MARGIN_PS``, since their setup has
almost the whole period. What the route takes back beyond that is mended
by the closing ECO.

Register banks with one write enable (the 64 entries of each input buffer
and the 96 entries of the error buffer) sit behind ``clock_gate``, an ICG
cell whose test enable is ``scan_en``, so every gated clock runs in shift.
A synchronous reset of a gated register is ORed into its gate's enable.

``reset_sync`` holds the only two flops with an asynchronous reset. They
stay out of the scan chains. Every other flop is replaced by a scan flop
after synthesis and joins one of 16 chains, stitched in placement order,
whose lengths differ by one flop at most. Once the tree is built, each
chain keeps its flops and its two end flops and is reordered so that the
flops of one clock leaf follow each other. In placement order two links
in three joined flops on different leaves, whose skew and on-chip
variation then had to be covered by hold buffers; after the reorder one
link in five does (``runs/release_1_1.rst``). ``scan_in[15:0]`` and ``scan_out[15:0]`` exist only in the
netlist. Shifting scrambles the state, so ``shift`` is left through a reset.

Size
----

The solver is the only unit whose size ``SOLVER_BINS`` sets, and 16 bins,
the smallest accepted, come nearest the planned 50,000 cells. The other
units are at the width the formats above need, so the planned size is
corrected to about 100,000 synthesised cells. The first synthesis with
plain adders gave 102,378 cells at 16 bins and 108,500 at 32 bins
(``runs/synthesis.rst``). Pipelining the wide adds for the clock then added
3%.

From release 1.1 on, the layout adds 1,000 spare and tie cells after the
clock tree (Spare cells), which synthesis does not count.

The synthesis of record (run A2, ABC at 943 ps, ASAP7 LVT at SS) gives
these counts per unit, from ``build/synth/cells_by_unit.txt``, which
``scripts/cells_by_unit.py`` writes at synthesis. The 13 macros come on
top, so sign-off counts 105,577 synthesised cells.

==============  =======  ======  ===============================================
Unit            Cells    um2     Main content
==============  =======  ======  ===============================================
u_stats          16,426   2,295  16 products, ten averages
u_ifft           14,391   1,960  two 16 x 11 twiddle products, 32 words in flops
u_fft_b          13,562   1,902  two 13 x 11 twiddle products, 63 words in flops
u_fft_a          13,492   1,893  as u_fft_b
u_solver         12,711   1,787  one lane (16 bins), three multipliers
u_efft           12,095   1,652  as the forward FFT, 31 words in flops
u_comb            9,203   1,095  eight 16 x 10 products
u_erx             5,157     982  96-entry error buffer
u_inbuf_a, _b     5,722     991  64 entries each
others            2,805     423  store, adaptation, configuration, weights, output
total           105,564  14,979  19,441 flops, 224 clock gates
==============  =======  ======  ===============================================

Floorplan
---------

The outline is an L: a box of 1.3:1 with its north-east quarter left to the
carrier-recovery block. Its size follows from the 52% utilisation of the L,
which we measure on the placed design, after global placement and scan
stitching and before repair and the clock tree, as ``scripts/check_floorplan.py``
does. At that stage the design of run A2 holds 16,398 um2 of logic cells,
184 um2 of tap cells and 3,107 um2 of macros, 19,689 um2 in all, so the
core L must be about 37,860 um2.

With a box of W x H, W = 1.3 H, and a core margin m of 2.16 um, the core L
is (W - 2m)(H - 2m) - WH/4, since the notch is a quarter of the box. That
gives H = 202.2 um, which we round up to a die of 264 x 203 um (53,592 um2),
a core box of 259.6 x 198.5 um and a core L of 38,161 um2 after rounding to
rows and sites (sign-off run S8 reads 259.632 x 198.45 um). The south arm is the die's full width and 101.5 um high,
the west arm its full height and 132 um wide.

The placed design of run A2 fills 51.6% of that L (``make checks``, the
floorplan check's utilisation line, which also gives the areas above). Repair, the clock tree and the closing ECO grow the
logic cells to 18,135 um2 (sign-off run S8, placement figures), so the
finished L holds 21,425 um2 with taps and macros, 56.1%, or 55.7% without
the taps. The 10.6% of growth after placement stays under the 15% that
we first allowed for, and fill takes the rest of the rows.

Data flow west to east. Branch A enters on the west edge in the north half,
branch B in the south half, and each forward FFT with its 64x64 line sits
in its own quadrant. Both spectra meet the statistics, solver and combiner
at the inner corner. The six 128x64 macros of the statistics and the store
stand as two columns of three in the west arm next to the notch line,
their pin edges facing each other across the junction logic. The weight
memory stands alone in the south-east arm beside the combiner. The inverse
and error FFT lines sit in the south-east arm, away from the east edge,
where the output and error-return pins are. The east end of the south edge
stays free of macros for 20 um, for the revision B error-return pins.

Each macro has a 1 um halo and, beside its pin edge, a 4 um strip with a
partial placement blockage for its read-data registers and hold buffers.

Spare cells
-----------

Revision A carries groups of spare gates so that a functional fix after
the base masks are made needs new metal only. A group holds the gates a
metal fix most often needs, taken from the cells the netlist uses most,
and one plain flop:

=====================  =====  ==============================================
Cell                   Count  Use
=====================  =====  ==============================================
NAND2x1, NOR2x1        2 + 2  two-input logic
INVx1                  2      inversion, a mux select
BUFx2                  1      a buffer or delay
AO21x1, OA21x2         1 + 1  AND-OR and OR-AND
XOR2x2, XNOR2x2        1 + 1  parity and compare
AO22x1                 1      2:1 mux, with an inverter on the select
DFFHQNx1               1      a plain flop (not the SDFH scan flop)
TIELOx1                7      one for every two spares
=====================  =====  ==============================================

The kit has no 2:1 mux cell, and the netlist builds its muxes from AO22 and
OA22, so AO22x1 with the group's inverter serves as one. Every input of a
spare, the flop's clock and data included, is tied low, every output is
open, and spares and tie nets are dont_touch. Every spare is named
``spare_gNNN_<role>``, and scan stitching and the scan shift check skip
that prefix, so the spare flop is on no chain.

``scripts/spares.py`` places the groups after the clock tree and its hold
repair, so that neither the tree builder nor the repairs meet a dont_touch
cell. Groups start on a 32 um grid over the L, whose points lie at most
22.6 um from any cell. A point on a macro, its halo or pin-edge strip (plus
1 um for legalisation) or in the error-return channel of revision B (the
east 48 um of the south edge, 12 um deep) moves to the nearest free place,
and a group is added wherever a cell would still lie more than 25 um from
one. The design gets 50 groups of 13 spares and 7 tie cells, 1,000 cells or
0.86% of the placed cells, with every cell within 22.7 um of a group
(``runs/release_1_1.rst``). Hold buffers stay out of the error-return
channel too: for each legalisation after a hold repair the channel is a
placement blockage with its other cells held in place. ``make
check-spares`` holds the final database to these rules, and ``doc/spares.rst`` lists each group with its position
and the nearest clock leaf, whose slew headroom against 60 ps at TT tells
whether the spare flop can be clocked from it.

Power grid
----------

Rails on M1 and M2 follow the rows. A light M5/M6 mesh spreads the current
and reaches the macros' M4 pins through M5. The main straps run on M8
(horizontal) and M9 (vertical) with the block pins on M9. Signals use M1 to
M7. With 1.5 mW per macro the static drop must stay under 3% per rail.

Threshold voltages
------------------

Synthesis maps everything to LVT, flops and clock buffers included. Repair
may swap cells to SLVT, at most 32% of the cells, counted by
``scripts/vt_share.py``.
