# mxu_quadrant scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
# The top's tree reaches the clock pin 290 ps after its root, the budget of the Integration notes,
# Budgets (the root is 40 ps after the core_clk port)
set_clock_latency -source 290 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Scan controls
# Shift mode holds scan enable and scan mode high: flops take their scan
# input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
# The clock pin has no driving cell, so that the timing views do not count one into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# Scan chains: 3 ns each way at the shift rate
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min -30 [get_ports scan_out*]

# Stager and top interfaces keep the same share of the shift period
set inputs [get_ports {bc_* wb_* pl_* sl_rd_valid sl_rd_addr* sl_rd_half sl_wr_* rst_n cg_override}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {sl_rd_valid_out sl_rd_data*}]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min -30 $outputs
