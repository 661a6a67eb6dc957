# Calpe-FDC revision A, the specification's limits (statement of work, targets revision A)
kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells, as a ceiling for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeregfile_32x46 = 1.5
fakeregfile_128x64 = 1.5

# Core clock, 1.06 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift clock, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Branch samples
[[timing.port]]
name = ["br_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"

# Error-return link
[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_L"

# Combined samples and status
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.377]
load_ff = 5.0

# Clock, reset and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput, from the workload run's 'FIGURE output_msps'
[[goal]]
figure = "bench_output_msps"
min = 795.0

# Latency from sample in to combined sample out, from 'FIGURE latency_cycles'
[[goal]]
figure = "bench_latency_cycles"
max = 560

# Outline at 52% utilisation of the L (statement of work, targets revision A): the frozen
# design places about 19,800 um2 of cells and macros, which need a core L of 38,100 um2 and
# a 1.3:1 die box of about 53,500 um2; 2% is allowed for row and track rounding
[[goal]]
figure = "die_area_um2"
max = 54600
