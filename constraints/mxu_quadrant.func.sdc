# mxu_quadrant functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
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
# Sign-off holds scan inactive in this mode. The flow leaves both controls
# free, so that the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Give the scan controls ten core cycles in the flow, and keep their hold
  # check. The path is safe because neither control changes in operation:
  # sign-off holds both at 0 by case analysis in this mode, and times them
  # at the 10 ns shift period in the shift mode.
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
}

# Drivers and loads
# The clock pin has no driving cell, so that the timing views do not count one into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# Stager interface: one cycle a hop, 300 ps inside each partition
set from_stager [get_ports {bc_* wb_* pl_* sl_rd_valid sl_rd_addr* sl_rd_half sl_wr_*}]
set_input_delay {*}$outside -max 670 $from_stager
set_input_delay {*}$outside -min 0 $from_stager
set to_stager [get_ports {sl_rd_valid_out sl_rd_data*}]
set_output_delay {*}$outside -max 670 $to_stager
set_output_delay {*}$outside -min -30 $to_stager

# Top interface: partition reset, clock gate override and scan
set from_top [get_ports {rst_n cg_override scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 670 $from_top
set_input_delay {*}$outside -min 0 $from_top
set to_top [get_ports scan_out*]
set_output_delay {*}$outside -max 670 $to_top
set_output_delay {*}$outside -min -30 $to_top
