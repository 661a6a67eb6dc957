# Scan chain ports, read after the mode's SDC once the chains are stitched

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_in*]
set_load 5 [get_ports scan_out*]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $test_port_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $test_port_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
