# milkfish_tla scan shift mode
set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# OCV. The descriptor macros have only a typical view, so they get twice the
# derate. The partitions' views are written at each corner and take the plain one.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# scan enable
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  # Shift mode holds scan enable high on the scan flops, so every register
  # loads from its chain. The port stays free, because OpenSTA passes no
  # rising clock edge through an ICG whose SE is held at 1, and every
  # register behind a clock gate would then go untimed. The synthesized
  # netlist has no scan flops yet, and there nothing is held.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# drivers and loads at the edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# linear port, north edge
set core_outside [at_mean_arrival core_clk]
set linear_inputs [get_ports -filter "direction == input" s_axi_*]
set linear_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core_outside -max 400 $linear_inputs
set_input_delay {*}$core_outside -min 0 $linear_inputs
set_output_delay {*}$core_outside -max 400 $linear_outputs
set_output_delay {*}$core_outside -min 0 $linear_outputs

# memory port, south edge
set memory_inputs [get_ports -filter "direction == input" m_axi_*]
set memory_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 550 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 550 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs


# register ring
# The node number is tied at integration and read only in the ring domain,
# so it takes the ring budget and needs no exception.
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains
# Chains 0 to 7 shift on the core clock and chain 8 on the ring clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Scan enable is static while the chains shift and takes their budget. It
# still reaches the clock gates' SE pins, which are timed against it.
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# asynchronous resets
# Each reset asserts through the asynchronous pins of its synchronizer only.
# The bound keeps the assertion within one core cycle across the band, and
# release is timed by the synchronizer's own stages, so hold is not checked.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring to core crossing
# The request enters a three-stage synchronizer. One core cycle bounds the
# wire to its first stage, and the stages resolve metastability, so hold
# has no meaning there.
set request_sync [get_pins {u_ring_regs.u_request_sync.stage\[0\]_reg/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# The request fields are held by the ring node from before the request rises
# until the acknowledge returns, at least two core cycles after they settle,
# so one core cycle bounds them and hold is not checked.
set request_fields [get_cells {u_ring_regs.request_write_reg u_ring_regs.request_addr*_reg u_ring_regs.request_data*_reg}]
set_max_delay 1000 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# core to ring crossing
# The acknowledge enters a two-stage synchronizer on the ring clock. One core
# cycle bounds the wire to its first stage.
set acknowledge_sync [get_pins {u_ring_regs.u_acknowledge_sync.stage\[0\]_reg/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# The response fields are held by the register block from before the
# acknowledge rises until the request falls, at least one ring cycle after
# they settle, so one core cycle bounds them and hold is not checked.
set response_fields [get_cells {u_ring_regs.response_error_reg u_ring_regs.response_data*_reg}]
set_max_delay 1000 -ignore_clock_latency -from $response_fields -to [get_clocks ring_clk]
set_false_path -hold -from $response_fields -to [get_clocks ring_clk]
