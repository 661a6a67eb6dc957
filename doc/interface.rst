Calpe-FDC interface
===================

Calpe-FDC takes one sample per branch in a cycle with ``br_valid`` high,
returns 96 combined samples in every 128-cycle frame, and takes back one
decision-directed error for each sample it sent. Configuration packets share
the error-return link. Everything runs on ``clk``, and every input is
sampled by a port flop without logic in front of it, so a value present in
cycle t is used from cycle t + 1.

Times below are in cycles of ``clk``. A signal "in cycle t" is valid during
t and is sampled by the rising edge that ends t. F(b) is the first cycle of
frame b, and B(b) = F(b) + 152 is the first cycle of bin frame b. t_r is
the first cycle with ``rst_n`` high after a reset.

Ports
-----

Samples, errors and outputs are two's complement. The input and output
delays are the share of the 943 ps cycle that the surrounding logic uses,
for revision A and, where it differs, revision B.

===============  =====  =====  =======================  ======  ============================================
Port             Dir    Bits   Delay (A / B)            Reset   Meaning
===============  =====  =====  =======================  ======  ============================================
``clk``          in     1      943 ps, 10 ns in shift   \-      the only clock
``rst_n``        in     1      asynchronous             \-      reset, active low
``scan_en``      in     1      \-                       \-      0 in operation, 1 in scan shift
``br_valid``     in     1      377 ps / 490 ps          \-      a sample pair is present
``br_a_i``       in     8      377 ps / 490 ps          \-      branch A, in-phase
``br_a_q``       in     8      377 ps / 490 ps          \-      branch A, quadrature
``br_b_i``       in     8      377 ps / 490 ps          \-      branch B, in-phase
``br_b_q``       in     8      377 ps / 490 ps          \-      branch B, quadrature
``err_valid``    in     1      424 ps                   \-      a link item is present
``err_tag``      in     2      424 ps                   \-      kind of link item
``err_i``        in     10     424 ps                   \-      error, in-phase (output LSB), or payload
``err_q``        in     10     424 ps                   \-      error, quadrature (output LSB), or payload
``out_valid``    out    1      377 ps / 472 ps          0       ``out_i`` and ``out_q`` carry a sample
``out_first``    out    1      377 ps / 472 ps          0       first sample of a block
``out_i``        out    12     377 ps / 472 ps          0       combined sample, in-phase
``out_q``        out    12     377 ps / 472 ps          0       combined sample, quadrature
``out_flags``    out    4      377 ps / 472 ps          0       status flags
===============  =====  =====  =======================  ======  ============================================

An output sample is four times the input LSB (two fraction bits) and is
saturated to -2048 .. 2047. With weights w1 = 1 and w2 = 0, ``out_i`` and
``out_q`` are branch A's samples times four, apart from the rounding of the
transforms.
The netlist also has ``scan_in[15:0]`` and ``scan_out[15:0]`` for the 16 scan
chains, which the RTL does not have.

Link items
----------

An item is accepted when ``err_valid`` is 1 in a cycle from A0 on.

===  ==============  ==========================================================
Tag  Item            Payload
===  ==============  ==========================================================
0    error           ``err_i``, ``err_q``: the error of one output sample
1    marker          the same, for the first output sample of a block
2    header          ``err_i[1:0]``: register address
3    data            ``{err_q, err_i}``: 20-bit register value
===  ==============  ==========================================================

Status flags
------------

A flag is set by its event, stays set, and is cleared only by a reset or
through the ``clear`` register. A flag set in cycle X reads 1 from X + 1.
When a flag is set and cleared in the same cycle, the set wins.

===  ==================================  ============================================
Bit  Set by                              Set in cycle
===  ==================================  ============================================
0    input overrun or underrun in        F(b+1)
     frame b
1    link fault (see below)              t + 3 for an item at the port in cycle t,
                                         F(b+4) + n + 1 for a missing error of
                                         sample n of block b
2    a slot of bin frame b kept its      B(b+1) + 80
     weights because det < bound
3    broken configuration packet         t + 3 for the offending item in cycle t
===  ==================================  ============================================

Configuration registers
-----------------------

=======  ============  ============================================  ========
Address  Register      Fields                                        Reset
=======  ============  ============================================  ========
0        ``k_stats``   [3:0] k_R, [7:4] k_p (11 .. 15 act as 10)     0x66
1        ``delta``     [15:0] delta (0 acts as 1)                    16
2        ``clear``     [3:0] a 1 clears the flag of its bit          \-
3        none          a packet to it is broken and sets flag 3      \-
=======  ============  ============================================  ========

A packet is a header followed by a data item as the next accepted item on
the link. Cycles with ``err_valid`` low may separate them. A packet whose
data is accepted in cycle t takes effect in the first bin frame b with
B(b) >= t + 3. The new k values and delta then serve every update and
solution of that frame, and the flags selected by ``clear`` are cleared in
cycle B(b), so they read 0 from B(b) + 1.

Normal operation
----------------

``rst_n`` may fall in any cycle. It must stay low for at least two rising
edges of ``clk``. The ``out_`` ports read 0 from the cycle after ``rst_n``
falls. The block then initialises its memories and accepts neither
samples nor link items before cycle A0 = t_r + 130. Reset also restores the
registers above and clears the flags.

A sample pair is accepted in every cycle from A0 on with ``br_valid`` high.
Accepted samples are numbered from 0, and a sample accepted in cycle t can
be read from t + 2 on. Frame 0 starts 2 cycles after sample 47 is accepted.
Frame b reads samples base(b) + c in cycles F(b) + c, c = 0 .. 127, with
base(0) = 0 and base(b+1) = base(b) + 96, so its first 32 samples are the
last 32 of the frame before. The modem keeps ``br_valid`` high on at most 3
in any 4 cycles and on 96 a frame on average. The buffer level then stays
within one sample of 48, against 16 of margin on either side.

Sample n = 32 .. 127 of block b leaves in cycle F(b) + 310 + n with
``out_valid`` high. ``out_first`` marks sample 32, in cycle
O(b) = F(b) + 342. So ``out_first`` comes every 128 cycles, each followed by
96 cycles of ``out_valid``, starting with ``out_first``'s cycle, and 32 idle
cycles, in which ``out_valid``, ``out_first``, ``out_i`` and ``out_q`` are 0.
Every block from block 0 is sent. A sample leaves at least 312 cycles after
it was accepted, and about 364 cycles after at the nominal buffer level,
against a requirement of at most 560.

The demapper returns the error of the sample sent in cycle t in cycle
t + L, with L fixed between 72 and 199. The error of a block's first sample
carries the marker tag, the other 95 the error tag, in output order. A
marker is taken for block b only when it arrives in O(b) + 72 .. O(b) + 199,
the window of that block (Faults, below).

=============  ==============================================================
Latency L      Outcome
=============  ==============================================================
72 .. 199      every block is matched to its own marker and updates the
               statistics
below 72       the first marker with such a latency falls in the window of
               the block before its own, which has had its marker, and is
               dropped with flag 1, and both blocks are lost; from then on
               each marker falls in the window of the block before, so the
               errors are matched one block early and no further flag is
               raised
200 .. 327     the first block with such a latency misses its slots (flag 1),
               and from then on each marker falls in the next block's
               window, so the errors are matched one block late and no
               further flag is raised
328 and above  as L - 128 m for the m-th block after, once m blocks have
               missed their slots
=============  ==============================================================

The marker carries no block number, so a latency of 200 to 327 is
indistinguishable from one of L - 128 for the next block, and one below 72
from one of L + 128 for the block before. Flag 1 therefore
marks the moment the latency left its range, and the link must be brought
back into range (or the block reset) before the statistics can be trusted
again. When L comes back into range, one more block is lost with flag 1,
and from then on every block is matched to its own marker again. Coming
from above 199, the first marker with the new latency finds its block
already taken by the marker before it and is dropped. Coming from below
72, the block whose marker the block before took gets none and misses its
slots.

Faults
------

Each branch buffer holds 64 samples. Frame b has an input fault when one of
these happens in a cycle F(b) + c:

* Underrun: sample base(b) + c cannot be read yet.
* Overrun: sample n is accepted while n - 64 >= base(b) + min(c, 96).
  Samples accepted before F(0) never overrun.

Flag 0 is then set in F(b+1), and frame b + 1 starts again at the nominal
level with base(b+1) = A - 48, where A is the number of samples accepted up
to cycle F(b+1) - 2. Block b is still sent, but its spectra are not kept,
so it updates no statistics. Its 96 samples leave with ``out_valid`` as
usual, and their values are free.

Block b is awaited for its marker in cycles O(b) + 72 .. O(b) + 199
(F(b+4) + 29), until its marker is accepted. The windows of successive
blocks follow each other, so at most one block is awaited at a time. A
marker is taken for the awaited block, and the 96 items from it on are
that block's errors. The error of sample n
must arrive by cycle F(b+4) + n - 3, which L <= 199 guarantees. A block
whose errors are not all valid updates no statistics. Flag 1 is set for the
link faults in the table below.

Where requests meet
-------------------

==========================================  ==================================================
Case                                        Outcome
==========================================  ==================================================
Configuration write during a block          takes effect at the next bin frame boundary as
                                            above, so a frame never mixes old and new values
Two packets to one register before it       the last one wins, and the bits of several
takes effect                                ``clear`` packets accumulate
Flag set and cleared in the same cycle      the flag reads 1
Header followed by an item other than       the packet is dropped and flag 3 set, and the
data, data without a header                 item that broke it is handled as itself
Marker while the open block has fewer       short block: flag 1, and the marker is taken for
than 96 errors                              the awaited block, if there is one, or else
                                            handled as a marker with no block awaited
Error after a block's 96th                  long block: dropped, flag 1
Marker of block b lost (missing, or sent    block b misses its slots, flag 1; its errors
with the error tag)                         are a long block of block b - 1, which is lost
                                            too when the first of them arrives before
                                            O(b) + 169
Error of block b sent with the marker tag   short block, flag 1; from O(b) + 200 on it is
                                            taken for block b + 1, whose own marker then
                                            ends it as a short block too, so blocks b and
                                            b + 1 are lost; before that it is dropped and
                                            block b alone is lost
Marker with no block awaited                dropped, and flag 1 set unless no marker has been
                                            accepted since reset. The marker is not counted,
                                            and an open block stays open
Error with no block open                    dropped, like a marker with no block awaited
Error for an entry still holding the        overflow: dropped, flag 1
previous block's error
Error missing or late when the transform    missed slot: 0 is used, later errors of the block
reads it                                    are dropped, flag 1
Error in the cycle its entry is read        allowed, the read takes the old error
Input underrun or overrun in frame b        flag 0, block b is sent but updates nothing,
                                            and frame b + 1 re-aligns, as above
A second fault in the frame after a         another re-alignment at the next frame
re-alignment
Read and write of one memory address in     never happens by schedule: every delay line reads
one cycle                                   ahead of its write, and the per-bin memories read
                                            and write different slots in any cycle
Sample or link item while ``rst_n`` is      ignored
low or before A0
==========================================  ==================================================

Items still returning from before a reset find no block awaited, and as no
marker has been accepted since the reset they are dropped without a flag.
Where a block updates nothing, the weights solved before stay in use.
