Placement runs P1 and P2
========================

Both runs are ``make place`` on 105,594 synthesised cells with the box at
264 x 203 um, the L at 51.6% utilisation, 13 macros placed by
``scripts/macros.py``, scan flops swapped in and 16 chains of 1,215 or
1,216 flops stitched by placement order.

P1 did electrical repair only. Its worst paths were all in the combiner's
first stage and in the statistics unit's first stage::

    worst setup slack -137.3 ps at u_comb.im_rows[13]$_DFF_P_/D
    total negative slack -7780.1 ps

    u_fft_a.bin_im[7] (SDFHx1) -> INVx1 (4 loads, 285 ps slew)
      -> BUFx2 -> BUFx2 -> BUFx2 (10 loads each) -> 13 logic levels
      -> u_comb.im_rows[13]   arrival 1015.5 ps, required 878.2 ps

174 endpoints failed: 147 in the combiner, 21 in the statistics unit
(D = clamp(Y + E), fed from the store and the error FFT), 5 in the solver.
The cause is the distance between the forward FFTs in the west quadrants
and the combiner at the inner corner: the FFT output register drives the
Booth rows of the combiner through a long, weakly buffered net, and the
combiner was given no input register so as to keep its latency at 4.

P2 adds ``repair_timing -setup`` after detailed placement. It resized 52
cells and added one buffer in 28 s::

    worst setup slack -0.2 ps at u_comb.im_rows[63]$_DFF_P_/D
    total negative slack -0.2 ps
    branch inputs (br_*) worst setup slack 456.4 ps, needs 113
    error inputs (err_*) worst setup slack 421.7 ps, needs 0
    combined outputs (out_*) worst setup slack 316.2 ps, needs 95

===================  =========  =========
Figure               P1         P2
===================  =========  =========
WNS (ps)             -137.3     -0.2
TNS (ps)             -7,780     -0.2
failing endpoints    174        1
placed cells         n/a        106,878
SLVT cells           0          0
===================  =========  =========

P1's placed cell count was not recorded.

The port paths keep the margins that revision B needs (113 ps on ``br_``,
95 ps on ``out_``) several times over. Hold, the fast corner, the shift
mode and clock skew are not judged before the clock tree. The combiner's
input nets stay the tightest paths and are the first to watch after the
tree; a consumer-side register at the FFT outputs is the fix if they fail
there.
