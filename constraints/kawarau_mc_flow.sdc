source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# The tree and its repair work to the 60 ps clock-pin target, far under the cells' 320 ps.
set_max_transition 60 -clock_path [get_clocks clk]

# Scan and memory-test controls stay free here, so that repair sees the shift paths too.
# The sign-off modes hold them by case analysis.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so they take twice the derate.
set fakerams [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $fakerams
set_timing_derate -late 1.10 -cell_delay $fakerams

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# WEST: PIXEL INPUT
set west_in [get_ports {in_valid in_data[*] in_config in_sof}]
set_input_delay {*}$outside -max 400 $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max 500 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# EAST: DEPTH OUTPUT
set east_out [get_ports {out_valid out_data[*] out_sof}]
set_output_delay {*}$outside -max 500 $east_out
set_output_delay {*}$outside -min 0 $east_out
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# NORTH: RESET
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SOUTH: SCAN AND MEMORY TEST
set south_in [get_ports {scan_en scan_mode scan_in[*] mbist_start}]
set_input_delay {*}$outside -max 400 $south_in
set_input_delay {*}$outside -min 0 $south_in
set south_out [get_ports {scan_out[*] mbist_done mbist_fail mbist_fail_id[*]}]
set_output_delay {*}$outside -max 500 $south_out
set_output_delay {*}$outside -min 0 $south_out

# SCAN CONTROL BUDGET
# scan_en and scan_mode are static in functional and memory-test traffic and change only at the
# 100 MHz shift rate, so their trees get ten functional cycles, as in the shift mode.
set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
# Hold stays on the launch edge.
set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
