lassign $argv out_dir sram_lib sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# DESIGN
read_rtl -top mstb {*}$sources
set_design_rules -same_polarity
# Registers keep their names and are never merged or dropped as constant, so the RTL check can pair them.
set_register_policy keep
set_keep_registers

# The root muxes with their inverters and every clock gate stay as instantiated, the balance gate with its enable tied high among them.
set_dont_touch [get_cells {u_clocks.*u_cell u_clocks.*u_inv}]

# The reset outputs of the clock unit keep their own drivers. Merged into the logic that reads them, the scan bypass
# of cfg_rst_n no longer stood behind a gate that the scan_mode case analysis cuts.
set_dont_touch [get_nets {cfg_clear core_rst_sync_n front_rst_n link_side_rst_n}]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
report_estimate > $out_dir/estimate.txt

write_netlist $out_dir/mstb.v
