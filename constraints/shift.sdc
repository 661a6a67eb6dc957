# calpe_fdc scan shift mode (ps, fF)

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift held on
set_case_analysis 1 [get_ports scan_en]

# OCV
# The fakeregfile macros have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port electrical environment
set inputs [get_ports {clk rst_n scan_en br_* err_*}]
set outputs [get_ports out_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 5 $outputs

# Every port at 40% of the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports {rst_n scan_en br_* err_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en br_* err_*}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Budget of the scan ports that the scan stage adds (scan_ports.sdc)
set test_port_delay 4000
