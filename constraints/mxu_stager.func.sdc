# mxu_stager functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
# The top's tree reaches the clock pin 220 ps after its root, the budget of the Integration notes,
# Budgets (the root is 40 ps after the core_clk port)
set_clock_latency -source 220 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The operand SRAMs have a typical view only, so they take a 10% derate.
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

# Quadrant interfaces: one cycle a hop, 300 ps inside each partition
set to_quadrants [get_ports {q*_bc_* q*_wb_* q*_pl_* q*_sl_rd_valid q*_sl_rd_addr* q*_sl_rd_half q*_sl_wr_*}]
set_output_delay {*}$outside -max 670 $to_quadrants
set_output_delay {*}$outside -min -30 $to_quadrants
set from_quadrants [get_ports {q*_sl_rd_valid_out q*_sl_rd_data*}]
set_input_delay {*}$outside -max 670 $from_quadrants
set_input_delay {*}$outside -min 0 $from_quadrants

# Sequencer interface: a hop to the top's issue and event registers in the
# west column beside this edge. Of the 1000 ps cycle, 30 ps is uncertainty
# and 300 ps stays inside the stager, which leaves 670 ps for the top's
# register, the column's wires and the capture.
set from_sequencer [get_ports {cfg_rd_limit* ld_* mma_* st_*}]
set_input_delay {*}$outside -max 670 $from_sequencer
set_input_delay {*}$outside -min 0 $from_sequencer
set to_sequencer [get_ports ev_*]
set_output_delay {*}$outside -max 670 $to_sequencer
set_output_delay {*}$outside -min -30 $to_sequencer

# L2 ports: the top passes them between its pins and the stager through a pin
# buffer (about 20 ps at SS) and up to 150 um of M7 with one repeater (about
# 50 ps). Inputs arrive 550 ps after the edge at the top's pins, so 620 ps
# here. Outputs must reach the pins 500 ps before the edge, and the top's pin
# gate (about 20 ps) adds to the route, so they leave here 590 ps before it.
set from_l2 [get_ports {l2r_req_ready l2r_rsp_valid l2r_rsp_data* l2w_ready}]
set_input_delay {*}$outside -max 620 $from_l2
set_input_delay {*}$outside -min 0 $from_l2
set to_l2 [get_ports {l2r_req_valid l2r_req_addr* l2r_req_mask* l2r_rsp_ready l2w_valid l2w_addr* l2w_slice*}]
set_output_delay {*}$outside -max 590 $to_l2
set_output_delay {*}$outside -min -30 $to_l2

# Top interface: partition reset and scan
set from_top [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 670 $from_top
set_input_delay {*}$outside -min 0 $from_top
set to_top [get_ports scan_out*]
set_output_delay {*}$outside -max 670 $to_top
set_output_delay {*}$outside -min -30 $to_top
