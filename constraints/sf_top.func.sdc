source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_mesh -period 1000 [get_ports clk_mesh]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs are low in functional operation, which keeps the scan muxes, the clock gates' test enable and the reset bypass out of the timed paths
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mesh ports
set mesh_inputs [get_ports {req*_valid req*_data* snp*_credit}]
set mesh_outputs [get_ports {req*_credit snp*_valid snp*_data*}]
set mesh [at_mean_arrival clk_mesh]
set_input_delay {*}$mesh -max 450 $mesh_inputs
set_input_delay {*}$mesh -min 0 $mesh_inputs
set_output_delay {*}$mesh -max 400 $mesh_outputs
set_output_delay {*}$mesh -min 0 $mesh_outputs

# ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# asynchronous resets
# rst_mesh_n and rst_ring_n only clear their reset synchronizers, so the path is bounded to one mesh cycle and has no hold check
set_input_delay {*}$mesh 0 [get_ports rst_mesh_n]
set_input_delay {*}$ring 0 [get_ports rst_ring_n]
set reset_ports [get_ports {rst_mesh_n rst_ring_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ring to mesh crossing
# the request and the ring reset enter two-flop synchronizers, and the access fields are held while the request is high
set ring_to_mesh [get_pins {u_registers/u_request_sync/first_stage*/D u_registers/address*/D u_registers/write*/D u_registers/data*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_mesh
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_mesh

# mesh to ring crossing
# the acknowledge and the mesh reset enter two-flop synchronizers, and the read data is held while the acknowledge is high
set mesh_to_ring [get_pins {u_ring_node/u_acknowledge_sync/first_stage*/D u_ring_node/response_data*/D u_ring_node/response_error*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mesh] -to $mesh_to_ring
set_false_path -hold -from [get_clocks clk_mesh] -to $mesh_to_ring

# scan chains
# The flop's SI arc has a default with no condition, so scan_en held low still times scan_in into each
# chain's first flop. The scan ports take their domain's port budgets here, so no exception is needed.
set mesh_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set mesh_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$mesh -max 450 $mesh_scan_inputs
set_input_delay {*}$mesh -min 0 $mesh_scan_inputs
set_output_delay {*}$mesh -max 400 $mesh_scan_outputs
set_output_delay {*}$mesh -min 0 $mesh_scan_outputs
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
