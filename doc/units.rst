Unit boundaries
===============

This page fixes the signals between the units of ``calpe_fdc`` and the
cycle in which each is valid, in the terms of the specification's frame
schedule: F(b) + c is cycle c of frame b, B(b) + j is slot j of bin frame
b, and B(b) = F(b) + 152. A signal "in cycle t" is valid during t and is
sampled by the edge that ends t. ``rst`` is the synchronised reset (active
high) from ``reset_sync``. Widths are in brackets, and complex values are
carried as separate ``_re`` and ``_im`` (or ``_i`` and ``_q``) vectors.

Top level
---------

``calpe_fdc`` holds the port flops of ``br_*`` and ``err_*`` (one flop per
bit, no logic in front, no reset) and instantiates the units. The value of a
port in cycle t is in its flop in cycle t + 1. The ``out_*`` flops sit in
``output_stage``. ``scan_en`` goes to every ``clock_gate``.

Shared timing from u_seq (frame_sequencer)
------------------------------------------

All outputs are registered.

=====================  ====  ===================================================
Signal                 Bits  Meaning
=====================  ====  ===================================================
``init_busy``          1     high in cycles t_r + 2 .. t_r + 129 (after reset)
``init_address``       7     0 .. 127 during ``init_busy``
``port_accept``        1     high from A0 + 1 = t_r + 131: the port flops hold an
                             acceptable item
``frame_valid``        1     high from F(0)
``frame_cycle``        7     c in cycle F(b) + c
``frame_number``       4     b mod 16 in frame b
``bin_valid``          1     high from B(0)
``bin_start_next``     1     pulse in every cycle B(b) - 1, b >= 0
``bin_slot``           7     j in cycle B(b) + j
``bin_frame``          4     b mod 16 in bin frame b
=====================  ====  ===================================================

u_seq starts the frames from ``level_reached`` of u_inbuf_a, a pulse in
cycle F(0) - 1. From F(0) on, ``frame_cycle`` and ``bin_slot`` advance by
one in every cycle without a gap until the next reset, and the FFTs and the
solver rely on that. Before F(0) they hold their value.

Input buffers
-------------

``input_buffer`` (u_inbuf_a, u_inbuf_b), inputs: ``port_accept``,
``in_valid``, ``in_i[8]``, ``in_q[8]`` (port flops), ``frame_valid``,
``frame_cycle``, ``scan_en``. Outputs:

* ``level_reached``: pulse in F(0) - 1 (used from u_inbuf_a only).
* ``sample_i[8]``, ``sample_q[8]``: sample c of block b in cycle F(b) + c,
  straight from the entry multiplexer.
* ``block_fault``: pulse in cycle F(b+1) when block b had an overrun or
  underrun (used from u_inbuf_a only).

FFTs
----

=============  ======================================  ==========================================
Unit           Inputs                                  Outputs
=============  ======================================  ==========================================
fft_forward    ``in_i[8]``, ``in_q[8]``,               ``bin_re[10]``, ``bin_im[10]`` (clamped)
               ``frame_cycle``, F(b) + c               slot j in B(b) + j
fft_error      ``in_re[10]``, ``in_im[10]``,           ``bin_re[13]``, ``bin_im[13]``
               ``frame_cycle``, F(b) + n               slot j in B(b) + j
fft_inverse    ``in_re[10]``, ``in_im[10]``,           ``sample_re[16]``, ``sample_im[16]``
               ``slot``, B(b) + 4 + j                  sample n in B(b) + 156 + n = F(b) + 308 + n
=============  ======================================  ==========================================

Per-bin units
-------------

u_comb (combiner): ``x1_re/_im[10]``, ``x2_re/_im[10]`` and
``w1_re/_im[16]``, ``w2_re/_im[16]`` in B(b) + j; ``y_re/_im[10]`` in
B(b) + j + 4.

u_weights (weight_memory): reads slot ``frame_cycle`` - 22 (modulo 128) in
every cycle while ``frame_valid``, so the weights of slot j are out in
B(b) + j (the reads from F(0) to B(0) - 3 are harmless) (``w1_re`` .. ``w2_im``). Writes ``write_data[64]`` to
``write_slot[7]`` when ``write_enable`` (from u_solver) in the cycle it is
presented. During ``init_busy`` writes w1 = 4096, w2 = 0 to
``init_address``.

u_store (spectrum_store): takes X1, X2 in B(b) + j from the FFTs and Y in
B(b) + j + 4 from the combiner, and writes them with the block number
``bin_frame`` in B(b) + j + 5 to memory b mod 4, unless ``block_fault``
marked block b. Gives the stored ``sx1``, ``sx2``, ``sy`` (10 + 10 each)
and ``snumber[4]`` of block b - 4 in B(b) + j. During ``init_busy`` writes
block number 8 to every word.

u_stats (bin_statistics): stored block and ``e_re/_im[13]`` in B(b) + j.
``slot0_match`` in cycle B(b) + 1 (1 when slot 0's stored number equals
(b - 4) mod 16). Takes ``update_frame``, ``k_r_eff[4]``, ``k_p_eff[4]``
from u_adapt, valid from B(b) + 2 to B(b+1) + 1, and samples them for slot
j in B(b) + j + 2. Gives in B(b) + j + 6: ``r11``, ``r22``, ``r12_re``,
``r12_im``, ``p1_re``, ``p1_im``, ``p2_re``, ``p2_im`` (16 each, the new
values, or the old ones when the slot was not updated), ``slot_updated``
and ``slot[7]``. During ``init_busy`` writes zeros.

Control
-------

u_adapt (adapt_control): inputs ``slot0_match``, ``errors_valid``, the
configured ``k_r``, ``k_p``, ``delta``, the bin timing, and the u_stats
output stream (for the sums of R11 and R22). Outputs valid from
B(b) + 2 to B(b+1) + 1: ``update_frame``, ``k_r_eff``, ``k_p_eff``.
Outputs valid from B(b) + 6 to B(b+1) + 5, for the slots of bin frame b as
they reach the solver: ``solve_frame``, ``select_frame`` and
``solve_delta[16]``. ``select_branch`` (0 = A, 1 = B) follows two cycles
later, valid from B(b) + 8 to B(b+1) + 7, because the sum of R22 - R11 over
the choice frame is pipelined.

u_solver (weight_solver): the u_stats output stream (its ``slot``
advances by one every cycle) and the u_adapt solver
signals in B(b) + j + 6; ``bin_frame`` for the due rule. Gives
``write_enable``, ``write_slot[7]``, ``write_data[64]`` in B(b) + j + 70
(a solved weight, or the chosen branch's selection weight in a
``select_frame``), and ``clamp_event``, a pulse in B(b+1) + 80 when a slot
of bin frame b was kept because det < bound.

u_erx (error_receiver): the ``err_*`` port flops and ``port_accept``;
frame timing; ``block_sent`` (pulse in O(b)) with ``block_sent_number[4]``
from u_out. Gives ``efft_re/_im[10]`` in F(b) + n (block b - 4, zeros for
n < 32), ``errors_valid`` for block b - 4 from F(b) + 130 to
F(b+1) + 129, and ``link_event``, a pulse in the cycle that flag 1 is set.

u_cfg (config_registers): the ``err_*`` port flops, ``port_accept`` and
``bin_start_next``. Gives ``k_r[4]``, ``k_p[4]`` (clamped to 10),
``delta[16]`` (0 read as 1), changing in B(b) only; ``flag_clear[4]``, a
pulse in B(b); ``config_event``, a pulse in the cycle that flag 3 is set.

u_out (output_stage): ``sample_re/_im[16]`` from u_ifft, frame timing,
``block_fault`` (flag 0, set in the pulse's cycle), ``link_event``,
``clamp_event``, ``config_event``, ``flag_clear``. Drives the ``out_*``
ports and ``block_sent``.

Memory wrappers
---------------

``ram_64x64``, ``ram_32x46`` and ``ram_128x64`` have ``clk``,
``read_enable``, ``read_address``, ``read_data``, ``write_enable``,
``write_address``, ``write_data`` and ``write_mask``. A read issued in
cycle t gives its data in t + 2: the macro's synchronous read, then a
read-data register in the wrapper. A write presented in cycle t is stored
at its end. The macro instance inside is ``u_macro``.
