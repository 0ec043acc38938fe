# Rance-EGR scan shift mode

# Define both clocks at the shift rate
# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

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

# Port budgets from the mean register clock arrival, 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Core clock ports
set core_inputs [get_ports {bufret* tx*_ready desc*_valid desc*_data* link_rsp_next* wrprog_*}]
set core_outputs [get_ports {bufreq_* tx*_valid tx*_data* tx*_start tx*_end tx*_empty* tx*_error tx*_meta* desc*_ready link_req_valid link_req_cell*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Fabric clock ports
set fabric_inputs [get_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Scan ports
# Chains 0 to 14 shift on clk. Chain 15 holds the hclk flops, so its ports are
# timed on hclk and don't fall under the clock crossing bounds below.
set core_scan_inputs {}
set core_scan_outputs {}
for {set index 0} {$index < 15} {incr index} {
  lappend core_scan_inputs "scan_in\[$index\]"
  lappend core_scan_outputs "scan_out\[$index\]"
}
set_input_delay {*}$outside -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$outside -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable
# It is not held by case analysis, so its own setup and hold are timed at
# every scan flop and clock gate test enable. It gets an arrival on each
# clock, so that the chain 15 flops and the hclk gates see it on their own
# clock and not only through the clock crossing bounds below.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# Core reset
# OpenSTA times no path from a port without an arrival, so rst_n gets the
# usual port delay and the bound below then applies to it.
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The core reset is asynchronous to every clock and enters through its own
# two-flop synchronizer, so only its wire delay is bounded.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]

# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# The functional handshakes between clk and hclk stay asynchronous in shift,
# and every scan chain keeps to one clock, so the crossing is only bounded.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks clk]

# Hold has no meaning across the asynchronous crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
