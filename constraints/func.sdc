# CORE CLOCK
create_clock -name core_clk -period 13.3333 [get_ports core_clk]

# CFG CLOCK
# The divider gate passes every second core_clk pulse, so cfg_clk rises with core_clk edges 1, 5, 9 and stays high
# for half a core period. It is timed synchronously with core_clk in both directions. The layout clones the divider
# gate like every other gate, so the clock is defined on the output of each copy.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clocks.u_cfg_gate.u_cell*/GCLK]
create_generated_clock -name cfg_clk_out -source [get_pins u_clocks.u_cfg_gate.u_cell/GCLK] -divide_by 1 \
  [get_ports cfg_clk_out]

# LINK CLOCK
create_clock -name link_clk -period 14.8148 [get_ports link_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# scan_mode is low in functional use, so the root muxes pass core_clk and link_clk and the resets go through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional use, so every clock gate follows its registered enable and the gate checks are timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Link input
set link_edge [at_mean_arrival link_clk]
set_input_delay {*}$link_edge -max 5.9 [get_ports {phy_data[*] phy_k[*]}]
set_input_delay {*}$link_edge -min 1.0 [get_ports {phy_data[*] phy_k[*]}]

# Container output
set core_edge [at_mean_arrival core_clk]
set_output_delay {*}$core_edge -max 6.0 [get_ports {container_data[*] container_valid}]
set_output_delay {*}$core_edge -min 0.5 [get_ports {container_data[*] container_valid}]
set_input_delay {*}$core_edge -max 6.0 [get_ports container_ready]
set_input_delay {*}$core_edge -min 0.5 [get_ports container_ready]

# AXI
# The fabric launches and samples the AXI pins on cfg_clk_out as it leaves the block, so the budgets count from
# that port. The config registers and the port are fed from the same divider gate, and the flow keeps the port
# within the registers' arrival spread, so that both setup and hold hold against it.
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay -clock cfg_clk_out -max 13.3 $axi_inputs
set_input_delay -clock cfg_clk_out -min 0.0 $axi_inputs
set_output_delay -clock cfg_clk_out -max 13.3 $axi_outputs
set_output_delay -clock cfg_clk_out -min 0.0 $axi_outputs

# RESETS
# The three resets are asynchronous and reach only the reset synchronizers and the cfg clear synchronizer. They get
# an input delay of 0 on the domain that each mainly clears, so that the timer starts their paths, and the bound
# below replaces the clock relation. It keeps their skew into the first stages well inside a core period, and it ends
# at registers, since the scan bypass also leads the resets to outputs and synthesis times that bypass as if
# scan_mode were free. The delay is set on the clock itself, not at the mean register arrival, because the bound
# ignores clock latency and counts from the pin.
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n cfg_rst_n}]
set_input_delay 0.0 -clock link_clk [get_ports link_rst_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n cfg_rst_n}] -to [all_registers]
# Hold is not defined for an asynchronous input, and the synchronizers resolve any timing.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n cfg_rst_n}] -to [all_registers]

# LINK TO CORE
# The Gray write pointer changes one bit at a time and is taken by three-flop synchronizers on the core side. The bound
# keeps the skew between its bits below one link period.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks link_clk] \
  -to [get_pins u_ingress.g_pointer_sync*u_write_to_core.meta*/D]
# Hold is not defined between the asynchronous clocks.
set_false_path -hold -from [get_clocks link_clk] \
  -to [get_pins u_ingress.g_pointer_sync*u_write_to_core.meta*/D]

# Lane alignment is a level, taken by a two-flop synchronizer on the core side.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_pins u_ingress.u_aligned_sync.meta*/D]
# Hold is not defined between the asynchronous clocks.
set_false_path -hold -from [get_clocks link_clk] -to [get_pins u_ingress.u_aligned_sync.meta*/D]

# A FIFO word is read only after its write pointer has passed the three synchronizer stages, more than a core period
# after the write. The bound keeps the word's path shorter than that.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_pins {u_ingress.in_data*/D u_ingress.in_k*/D}]
# Hold is not defined between the asynchronous clocks, and the word is stable while it is read.
set_false_path -hold -from [get_clocks link_clk] -to [get_pins {u_ingress.in_data*/D u_ingress.in_k*/D}]

# CORE TO LINK
# The Gray read pointer changes one bit at a time and is taken by two-flop synchronizers on the link side. The bound
# keeps the skew between its bits below one core period.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins u_ingress.g_pointer_sync*u_read_to_link.meta*/D]
# Hold is not defined between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins u_ingress.g_pointer_sync*u_read_to_link.meta*/D]

# SCAN CHAIN ENDS
# The chains are stitched in the layout. Until then scan_in drives nothing and scan_out is tied low, so the
# commands below apply only to ports that already have paths.
set chain_starts {}
foreach port [get_ports {scan_in[*]}] {
  foreach end [get_fanout -from $port -endpoints_only] {
    if {![get_property $end is_port]} {
      lappend chain_starts $port
      break
    }
  }
}
if {[llength $chain_starts]} {
  # scan_in is held low in functional use, so the first flop of each chain takes nothing from it.
  set_case_analysis 0 $chain_starts
}

# Nothing samples scan_out in functional use. Each chain end is timed against the clock of its own chain with
# most of a period, so that the chains add no crossing.
set cfg_edge [at_mean_arrival cfg_clk]
set chain_edges [dict create core_clk $core_edge cfg_clk $cfg_edge link_clk $link_edge]
foreach port [get_ports {scan_out[*]}] {
  set chain_clock ""
  foreach start [get_fanin -to $port -startpoints_only] {
    foreach clock [get_property $start clocks] {
      set chain_clock [get_name $clock]
    }
  }
  if {[dict exists $chain_edges $chain_clock]} {
    set_output_delay {*}[dict get $chain_edges $chain_clock] -max 1.0 $port
    set_output_delay {*}[dict get $chain_edges $chain_clock] -min 0.0 $port
  }
}
