# Calpe-FDC revision A, flat
include = "signoff/calpe_fdc.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/synth/calpe_fdc.v"
odb = "build/final/calpe_fdc.odb"
gds = "build/final/calpe_fdc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan_ports.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and are stitched into 16 chains after placement"

# Register bits that synthesis removes. Each seed in the table lies between
# 2^15 and 2^16, so the seed's top bit is a constant one.
[[retimed]]
registers = [
  "u_efft.u_twiddle2.im_sum_1[0]",
  "u_efft.u_twiddle2.im_sum_1[1]",
  "u_efft.u_twiddle2.im_sum_1[2]",
  "u_efft.u_twiddle2.re_sum_1[0]",
  "u_efft.u_twiddle2.re_sum_1[1]",
  "u_efft.u_twiddle2.re_sum_1[2]",
  "u_efft.u_twiddle4.im_sum_1[0]",
  "u_efft.u_twiddle4.im_sum_1[1]",
  "u_efft.u_twiddle4.im_sum_1[2]",
  "u_efft.u_twiddle4.re_sum_1[0]",
  "u_efft.u_twiddle4.re_sum_1[1]",
  "u_efft.u_twiddle4.re_sum_1[2]",
  "u_efft.u_twiddle6.im_sum_1[1]",
  "u_efft.u_twiddle6.re_sum_1[1]",
  "u_fft_a.u_twiddle2.im_sum_1[0]",
  "u_fft_a.u_twiddle2.im_sum_1[1]",
  "u_fft_a.u_twiddle2.im_sum_1[2]",
  "u_fft_a.u_twiddle2.re_sum_1[0]",
  "u_fft_a.u_twiddle2.re_sum_1[1]",
  "u_fft_a.u_twiddle2.re_sum_1[2]",
  "u_fft_a.u_twiddle4.im_sum_1[0]",
  "u_fft_a.u_twiddle4.im_sum_1[1]",
  "u_fft_a.u_twiddle4.im_sum_1[2]",
  "u_fft_a.u_twiddle4.re_sum_1[0]",
  "u_fft_a.u_twiddle4.re_sum_1[1]",
  "u_fft_a.u_twiddle4.re_sum_1[2]",
  "u_fft_a.u_twiddle6.im_sum_1[1]",
  "u_fft_a.u_twiddle6.re_sum_1[1]",
  "u_fft_b.u_twiddle2.im_sum_1[0]",
  "u_fft_b.u_twiddle2.im_sum_1[1]",
  "u_fft_b.u_twiddle2.im_sum_1[2]",
  "u_fft_b.u_twiddle2.re_sum_1[0]",
  "u_fft_b.u_twiddle2.re_sum_1[1]",
  "u_fft_b.u_twiddle2.re_sum_1[2]",
  "u_fft_b.u_twiddle4.im_sum_1[0]",
  "u_fft_b.u_twiddle4.im_sum_1[1]",
  "u_fft_b.u_twiddle4.im_sum_1[2]",
  "u_fft_b.u_twiddle4.re_sum_1[0]",
  "u_fft_b.u_twiddle4.re_sum_1[1]",
  "u_fft_b.u_twiddle4.re_sum_1[2]",
  "u_fft_b.u_twiddle6.im_sum_1[1]",
  "u_fft_b.u_twiddle6.re_sum_1[1]",
  "u_ifft.u_twiddle2.im_sum_1[0]",
  "u_ifft.u_twiddle2.im_sum_1[1]",
  "u_ifft.u_twiddle2.im_sum_1[2]",
  "u_ifft.u_twiddle2.re_sum_1[0]",
  "u_ifft.u_twiddle2.re_sum_1[1]",
  "u_ifft.u_twiddle2.re_sum_1[2]",
  "u_ifft.u_twiddle4.im_sum_1[0]",
  "u_ifft.u_twiddle4.im_sum_1[1]",
  "u_ifft.u_twiddle4.im_sum_1[2]",
  "u_ifft.u_twiddle4.re_sum_1[0]",
  "u_ifft.u_twiddle4.re_sum_1[1]",
  "u_ifft.u_twiddle4.re_sum_1[2]",
  "u_ifft.u_twiddle6.im_sum_1[1]",
  "u_ifft.u_twiddle6.re_from_im[0]",
  "u_ifft.u_twiddle6.re_from_im[1]",
  "u_ifft.u_twiddle6.re_sum_1[1]",
  "u_solver.g_lane[0].u_lane.seed[15]",
  "u_stats.sum_2[0][0]",
  "u_stats.sum_2[0][1]",
  "u_stats.sum_2[1][0]",
  "u_stats.sum_2[1][1]",
  "u_stats.sum_2[2][0]",
  "u_stats.sum_2[2][1]",
  "u_stats.sum_2[3][0]",
  "u_stats.sum_2[3][1]",
  "u_stats.sum_2[4][0]",
  "u_stats.sum_2[4][1]",
  "u_stats.sum_2[5][0]",
  "u_stats.sum_2[5][1]",
  "u_stats.sum_2[6][0]",
  "u_stats.sum_2[6][1]",
  "u_stats.sum_2[7][0]",
  "u_stats.sum_2[7][1]",
]
reason = "synthesis removes these register bits: low bits of the twiddle multipliers' sum registers, two low bits of each product sum in the statistics unit, and the top bit of each solver seed, which the seed table holds at one"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, released through the two-flop reset_sync"

[power]
workload = "test=workload"

# Hold margin for a top that times the block flat with its own extraction and drivers
# (specification, Timing): at least 6 ps at every corner in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.006
