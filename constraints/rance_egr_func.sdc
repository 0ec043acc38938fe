# Rance-EGR functional mode

# Define the core clock
# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
create_clock -name clk -period 943 [get_ports clk]

# Define the fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Scan enable is held low in functional operation, so the scan muxes and the
# test enables of the clock gates stay out of the timed paths.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory views are typical only, so their delays get twice the margin of
# the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Buffer request and return
set_output_delay {*}$outside -max 425 [get_ports bufreq_*]
set_output_delay {*}$outside -min 0 [get_ports bufreq_*]
set_input_delay {*}$outside -max 425 [get_ports bufret*]
set_input_delay {*}$outside -min 0 [get_ports bufret*]

# Port buses
set_output_delay {*}$outside -max 375 [get_ports {tx*_valid tx*_data* tx*_start tx*_end tx*_empty* tx*_error tx*_meta*}]
set_output_delay {*}$outside -min 0 [get_ports {tx*_valid tx*_data* tx*_start tx*_end tx*_empty* tx*_error tx*_meta*}]
set_input_delay {*}$outside -max 375 [get_ports tx*_ready]
set_input_delay {*}$outside -min 0 [get_ports tx*_ready]

# Descriptors
set_input_delay {*}$outside -max 470 [get_ports {desc*_valid desc*_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc*_valid desc*_data*}]
set_output_delay {*}$outside -max 470 [get_ports desc*_ready]
set_output_delay {*}$outside -min 0 [get_ports desc*_ready]

# Link reads and write progress
set_output_delay {*}$outside -max 470 [get_ports {link_req_valid link_req_cell*}]
set_output_delay {*}$outside -min 0 [get_ports {link_req_valid link_req_cell*}]
set_input_delay {*}$outside -max 470 [get_ports {link_rsp_next* wrprog_*}]
set_input_delay {*}$outside -min 0 [get_ports {link_rsp_next* wrprog_*}]

# Scan ports, at half the period of their chain's clock
# Chains 0 to 14 shift on clk. Chain 15 holds the hclk flops, so its ports are
# timed on hclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set index 0} {$index < 15} {incr index} {
  lappend core_scan_inputs "scan_in\[$index\]"
  lappend core_scan_outputs "scan_out\[$index\]"
}
set_input_delay {*}$outside -max 471.5 [get_ports [concat scan_en $core_scan_inputs]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $core_scan_inputs]]
set_output_delay {*}$outside -max 471.5 [get_ports $core_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Give scan enable an arrival on hclk too
# The case analysis above stops its paths in this mode. The repairs after
# placement lift it and time its hold, which then reaches the hclk flops and
# gates on their own clock and not through the crossing bounds below.
set_input_delay {*}$fabric_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# AHB-Lite and its reset, at half the fabric period
set_input_delay {*}$fabric_outside -max 2000 [get_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$fabric_outside -max 2000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Core reset
# OpenSTA times no path from a port without an arrival, so rst_n gets the
# usual port delay and the bound below then applies to it.
set_input_delay {*}$outside -max 471.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The core reset is asynchronous to every clock and enters through its own
# two-flop synchronizer, so its delay is only bounded, to one period after its
# port budget. The budget counts from the mean register clock, so the bound
# keeps the clock latencies.
set_max_delay 943 -from [get_ports rst_n]

# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# Only the configuration and counter handshakes cross between clk and hclk.
# Their held data is sampled at least two synchronizer stages after it is
# stable, so the crossing is bounded by one core period and not timed as a
# synchronous path.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks hclk] -to [get_clocks clk]

# Hold has no meaning across the asynchronous crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
