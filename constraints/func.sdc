# Store queue functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan enable low, so clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]

# Load search ports
set load_inputs [get_ports {ld0_* ld1_*}]
set_input_delay {*}$outside -max 530 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs

# Store address and store data ports
set store_inputs [get_ports {st_valid st_addr* st_mask* st_age* sd_valid sd_age* sd_data*}]
set store_outputs [get_ports {st_ready sd_ready}]
set_input_delay {*}$outside -max 470 $store_inputs
set_input_delay {*}$outside -min 0 $store_inputs
set_output_delay {*}$outside -max 470 $store_outputs
set_output_delay {*}$outside -min 0 $store_outputs

# Retire and squash
set rob_inputs [get_ports {rob_*}]
set_input_delay {*}$outside -max 640 $rob_inputs
set_input_delay {*}$outside -min 0 $rob_inputs

# Forward results
set forward_outputs [get_ports {fw0_* fw1_*}]
set_output_delay {*}$outside -max 590 $forward_outputs
set_output_delay {*}$outside -min 0 $forward_outputs

# Drain to the data cache
set drain_inputs [get_ports {dc_ready}]
set drain_outputs [get_ports {dc_valid dc_addr* dc_mask* dc_data*}]
set_input_delay {*}$outside -max 470 $drain_inputs
set_input_delay {*}$outside -min 0 $drain_inputs
set_output_delay {*}$outside -max 470 $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# Core reset and scan pins, half the core period
# The last chain shifts on reg_clk, so its ports are timed with the register port.
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 588 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 588 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Register port, half the register clock period
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay {*}$outside_reg -max 5000 $register_inputs
set_input_delay {*}$outside_reg -min 0 $register_inputs
set_output_delay {*}$outside_reg -max 5000 $register_outputs
set_output_delay {*}$outside_reg -min 0 $register_outputs

# Register port crossings
# Each path into a synchronizer's first stage or a qualified capture register is bounded by
# one clk period, without clock latency, and has no hold check, because the two clocks are
# asynchronous. A capture is enabled by a synchronized level that trails its own first stage
# by at least one full clk cycle, so held fields that arrive within one clk period have settled
# before they are used. The same bound limits the wire delay in front of each first stage.
set crossing_bound 1176

# Request level and held request fields into clk
set into_core [get_pins {
    u_reg_port.request_synchronizer.first_stage*/D
    u_reg_port.hold_rdata*/D
    u_reg_port.watermark*/D
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $into_core
set_false_path -hold -from [get_clocks reg_clk] -to $into_core

# Acknowledge level, core reset state and read data into reg_clk
set into_register_port [get_pins {
    u_reg_port.acknowledge_synchronizer.first_stage*/D
    u_reg_port.core_ready_synchronizer.first_stage*/D
    u_reg_port.reg_rdata*/D
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $into_register_port
set_false_path -hold -from [get_clocks clk] -to $into_register_port
