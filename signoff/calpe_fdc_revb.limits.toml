# Calpe-FDC revision B, the specification's budgets that differ from revision A (statement of work, late change)
# The configuration reads this file ahead of the revision A limits, so its port entries bind first.
kind = "block"
kit = "asap7"

# Branch samples, 52% of the cycle
[[timing.port]]
name = ["br_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_L"

# Error-return link, unchanged on the south edge
[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_L"

# Combined samples and status, 50% of the cycle
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.472]
load_ff = 5.0

# ECO size: at most 3% of the instances added, resized or moved
[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 3.0
