# CORE CLOCK
create_clock -name core_clk -period 13.3333 [get_ports core_clk]

# CFG CLOCK
# The block divides core_clk by two and sends it out on cfg_clk_out, and the model gives only the arc from core_clk
# to that pin, so the clock is generated on the instance's pin. The source is the chip's core_clk port: with the
# instance's core_clk pin as source, the timer did not finish.
create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -edges {1 2 5} [get_pins u_mstb/cfg_clk_out]
set_propagated_clock [all_clocks]

# UNCERTAINTY
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The model's arcs already carry the block's own derates.
set_timing_derate -early 1.0 -cell_delay [get_cells u_mstb]
set_timing_derate -late 1.0 -cell_delay [get_cells u_mstb]

# AXI
set block_axi_inputs [get_pins u_mstb/axi_* -filter "direction == input"]
set block_axi_outputs [get_pins u_mstb/axi_* -filter "direction == output"]
set_input_delay -clock cfg_clk_out -max 13.3 [get_ports axi_* -filter "direction == input"]
set_input_delay -clock cfg_clk_out -min 0.0 [get_ports axi_* -filter "direction == input"]
set_output_delay -clock cfg_clk_out -max 13.3 [get_ports axi_* -filter "direction == output"]
set_output_delay -clock cfg_clk_out -min 0.0 [get_ports axi_* -filter "direction == output"]
# The model times the AXI pins from core_clk, and the block's cfg registers take only the core_clk edges on which
# cfg_clk_out rises. Setup is therefore one cfg_clk_out period, and hold stays on the launching edge.
set_multicycle_path -setup -end 2 -from [get_clocks cfg_clk_out] -to $block_axi_inputs
set_multicycle_path -hold -end 1 -from [get_clocks cfg_clk_out] -to $block_axi_inputs
set_multicycle_path -setup -start 2 -through $block_axi_outputs -to [get_clocks cfg_clk_out]
set_multicycle_path -hold -start 1 -through $block_axi_outputs -to [get_clocks cfg_clk_out]

# CONTAINER
# The serializer's own timing is not modelled here. Only the required time at the block's pin is compared, and that
# does not depend on these delays.
set_input_delay -clock core_clk -max 6.0 [get_ports container_ready]
set_input_delay -clock core_clk -min 0.5 [get_ports container_ready]
set_output_delay -clock core_clk -max 6.0 [get_ports container_data*]
set_output_delay -clock core_clk -min 0.5 [get_ports container_data*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {axi_* cfg_clk_out}]
set_load 0.010 [get_ports container_*]
