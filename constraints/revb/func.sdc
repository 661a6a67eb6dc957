# calpe_fdc revision B functional mode (ps, fF)
source [file join [file dirname [info script]] .. func.sdc]

# Revision B budgets
# Only the ADC-side budgets move. Each command below replaces the revision A -max delay of the same ports
# and clock reference, and leaves the -min delays and every other constraint as revision A set them.
set outside [at_mean_arrival clk]

# Branch samples, 52% of the cycle
set_input_delay {*}$outside -max 490 [get_ports br_*]

# Combined samples and status, 50% of the cycle
set_output_delay {*}$outside -max 472 [get_ports out_*]
